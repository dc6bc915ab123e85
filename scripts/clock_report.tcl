# Clock skew and insertion delay at every register and SRAM clock pin, at each corner
# Usage: openroad -exit scripts/clock_report.tcl, with BUILD_DIR (or CHECK_DB), and optionally MODE, CORNERS,
# TARGET_PS (skew allowed at ss, 250 by default) and GLOBAL_ROUTING=1 (parasitics from the database's global
# routes, for a database of the global route stage).
set ::clock_tree_built 1
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) {ss tt ff}
}
set stage_input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/6_cts.odb"}]
source flow/open.tcl
set target_ps [expr {[info exists ::env(TARGET_PS)] ? $::env(TARGET_PS) : 250}]
set clock [lindex [all_clocks] 0]
set clock_name [get_name $clock]

# parasitics
# The flow's SPEF beside the database is nominal, and serves every corner.
set spef [file rootname $stage_input].spef
set extracted [file exists $spef]
if {$extracted} {
  foreach corner $flow_corners {
    read_spef -corner $corner $spef
  }
} elseif {[info exists ::env(GLOBAL_ROUTING)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set parasitics [expr {$extracted ? "from SPEF" : [info exists ::env(GLOBAL_ROUTING)] ? "from global routes" : "estimated"}]

# sinks
set block [ord::get_db_block]
# Clock gates are part of the tree, not its sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match *dlclkp* [get_property [$pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    lappend sinks [get_pins [$inst getName]/$pin]
  }
}
set sinks [lsort -unique $sinks]

# late arrival of the rising edge at each sink, by corner
# The arrivals include the SDC's 5% late derate, as setup checks see them. Arrivals exist once timing is updated.
report_worst_slack -max -digits 3
foreach corner $flow_corners {
  set scene [sta::find_scene $corner]
  puts [format "slack at %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
foreach pin $sinks {
  set name [get_full_name $pin]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner source_clock]} continue
    if {$source_clock ne $clock_name} continue
    set time [expr {[$path arrival] * 1e12}]
    if {![info exists arrival($name,$corner)] || $time > $arrival($name,$corner)} {
      set arrival($name,$corner) $time
    }
  }
  $paths finish
}

set table [open $build/reports/clock_pins_$mode.txt w]
puts $table [format "%-60s %s" pin [join [lmap corner $flow_corners {format %8s ${corner}_ps}]]]
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set row [format "%-60s" $name]
  foreach corner $flow_corners {
    if {[info exists arrival($name,$corner)]} {
      append row [format " %8.1f" $arrival($name,$corner)]
      lappend times($corner) $arrival($name,$corner)
    } else {
      append row [format " %8s" -]
      lappend unclocked "$name at $corner"
    }
  }
  puts $table $row
}
close $table

# summary
set failures 0
puts "clock $clock_name in $mode, [llength $sinks] sinks, parasitics $parasitics"
puts [format "%-8s %10s %10s %10s %10s" corner min_ps mean_ps max_ps skew_ps]
foreach corner $flow_corners {
  if {![info exists times($corner)]} {
    puts "FAIL  no clock arrival at $corner"
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$times($corner)]
  set high [tcl::mathfunc::max {*}$times($corner)]
  set mean [expr {[tcl::mathop::+ {*}$times($corner)] / [llength $times($corner)]}]
  set skew($corner) [expr {$high - $low}]
  puts [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner $low $mean $high $skew($corner)]
}
if {[llength $unclocked]} {
  puts "FAIL  [llength $unclocked] sink arrivals missing, e.g. [lrange $unclocked 0 2]"
  incr failures
}
if {[info exists skew(ss)]} {
  if {$skew(ss) > $target_ps} {
    puts [format "FAIL  skew at ss %.1f ps, target %s ps" $skew(ss) $target_ps]
    incr failures
  } else {
    puts [format "pass  skew at ss %.1f ps, target %s ps" $skew(ss) $target_ps]
  }
} else {
  puts "FAIL  the ss corner is not loaded"
  incr failures
}

if {$failures} {
  puts "clock report: $failures failed"
  exit 1
}
puts "clock report: passed"
