# Power grid: met1 rails, met4 straps outside the macros, met5 straps across the block
set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/open.tcl

# supplies
# The SRAMs' vccd1 and vssd1 join the cells' supplies.
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

# core grid
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 4}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs, by via4 from the met5 straps to their met4 supply pins
define_pdn_grid -name sram -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo] -grid_over_pg_pins
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

foreach net {VPWR VGND} {
  check_power_grid -net $net -floorplanning
}
write_db $build/3_pdn.odb
