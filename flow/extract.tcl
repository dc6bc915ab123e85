# Parasitics of the routed database for the timing ECO, one SPEF a corner
# Extraction drops the router's patches from the database in memory, so it runs in a session of its own and the
# ECO reads the database afresh.
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/8_route.odb
source flow/open.tcl

# The kit's calibrated rules for maximum and minimum RC serve the slow and fast corners, as in sign-off.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach corner $flow_corners {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$corner_rc($corner).calibre
  write_spef $build/eco_$corner.spef
}
