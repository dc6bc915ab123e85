# Timing at placement: setup at ss, hold at ff, in the mode given by MODE
set stage_input $::env(BUILD_DIR)/5_place.odb
source flow/open.tcl
estimate_parasitics -placement

set report $build/reports/place_timing_$mode.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes ss -group_path_count 30 -format end >> $report
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 3 >> $report
report_design_area >> $report
