# Port buffers, electrical repair and detailed placement
set stage_input $::env(BUILD_DIR)/4_place_global.odb
source flow/open.tcl
source flow/mirror.tcl
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells $repair_dont_use]

# port buffers
# buffer_ports would take a clock delay cell, so it is given the port buffer. It leaves out scan_mode, which the
# SDC holds constant, so that one gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]
insert_buffer -buffer_cell [lindex $port_buffer 0] -net [get_nets [[[$block findBTerm scan_mode] getNet] getName]] \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered
# scan_out is constant in the functional mode, where scan_mode is held low, so its buffers are added by hand too.
for {set index 0} {$index < $scan_chains} {incr index} {
  insert_buffer -buffer_cell [lindex $port_buffer 0] -net [get_nets [[[$block findBTerm "scan_out\[$index\]"] getNet] getName]] \
    -buffer_name scan_out_buffer_$index -net_name scan_out_buffered_$index
}

# electrical repair
# The margins cover the small moves of legalisation, which otherwise leave scan enable pins 20 ps over the limit.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# legalisation
# conb_1 beside some cells breaks npc.2, so it keeps a site free on either side.
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
# cells mirrored where it shortens their nets, ties broken by net name (flow/mirror.tcl), in place of
# optimize_mirroring, whose ties follow the heap's layout
mirror_cells
check_placement -verbose
global_connect

write_db $build/5_place.odb
