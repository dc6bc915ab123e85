# Setup slack at ss at the endpoints that the ECOs change, for the ECO records in runs/
# Usage: CORNERS=ss BUILD_DIR=scratch CHECK_DB=final.odb CHECK_SPEF=sign-off's ss SPEF \
#          openroad -exit -no_splash scripts/eco_slack.tcl
# The parasitics are sign-off's extraction of the same layout (its parasitics folder). For each group of
# registers it prints the worst and best setup slack over their D pins in the functional mode. A group with no
# register is printed as such, since revision A has no threshold registers.
set ::clock_tree_built 1
if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
  error "eco_slack: CHECK_SPEF names no file"
}
set stage_input $::env(CHECK_DB)
source flow/open.tcl
read_spef $::env(CHECK_SPEF)

proc group_report {label pattern} {
  set rows {}
  foreach inst [get_cells -quiet $pattern] {
    set pin [get_pins -quiet [get_full_name $inst]/D]
    if {![llength $pin]} continue
    set path [find_timing_paths -to $pin -path_delay max]
    if {[llength $path]} {
      lappend rows [list [get_property $path slack] [get_full_name $pin]]
    }
  }
  if {![llength $rows]} {
    puts [format "%-28s no register" $label]
    return
  }
  set rows [lsort -index 0 -real $rows]
  puts [format "%-28s worst %7.3f  best %7.3f  over %3d endpoints  (worst at %s)" $label [lindex $rows 0 0] \
    [lindex $rows end 0] [llength $rows] [lindex $rows 0 1]]
}

puts "eco_slack: setup slack in ns at ss, mode $mode, database $::env(CHECK_DB)"
group_report "step registers (L+7)" {steer_step*_reg}
group_report "shift fraction (L+8)" {read_fraction*_reg}
group_report "shift integer (L+8)" {u_refine.shift*_reg}
group_report "margin (L+8)" {u_refine.margin_reg}
group_report "post offset (L+8)" {u_warp.quad*.post_offset*_reg}
group_report "post band address (L+8)" {u_warp.quad*.post_band_address*_reg}
group_report "post centre address (L+8)" {u_warp.quad*.post_centre_address*_reg}
group_report "post strip address (L+8)" {u_warp.quad*.post_strip_address*_reg}
group_report "axial sum" {u_refine.axial_sum*_reg}
group_report "result axial" {result_axial*_reg}
group_report "result tag (quality bit 0)" {result_tag*_reg}
group_report "tracker seed" {u_tracker.seed*_reg}
group_report "shadow threshold" {u_input.shadow_threshold*_reg}
group_report "active threshold" {active_threshold*_reg}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
