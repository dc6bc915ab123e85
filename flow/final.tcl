# Fill, final database, DEF, netlist and parasitics
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/9_eco.odb
source flow/open.tcl
set block [ord::get_db_block]

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build/final.v

# Nominal parasitics from the kit's extraction rules, which hold one corner.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef

set report $build/reports/final_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_design_area >> $report
puts [read [set file [open $report]] 400][close $file]
