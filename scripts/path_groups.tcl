# Worst path of each kind of path, in one mode at one corner, on a sign-off run's layout and parasitics
# Usage: openroad -exit scripts/path_groups.tcl, with SIGNOFF_DIR (a sign-off run's folder), MODE (func or
# shift), CORNER (ss, tt or ff) and CHECK (setup or hold).
# Sign-off's own reports give the worst paths of each clock group, which at ss setup are all scan enable and reset
# paths, so the core's own margin can't be read from them. This report splits the paths by where they start and
# end: the data input ports, the other input ports, registers, the SRAMs' clock pins (read data) and SRAM inputs,
# and the output ports. It reads sign-off's layout and its parasitics for the corner, the kit's Liberty for the
# corner and the SRAMs' typical views (so paths through an SRAM are estimates), one corner per session. A kind
# with no path is printed as such; a missing input file fails the script.
foreach name {SIGNOFF_DIR MODE CORNER CHECK} {
  if {![info exists ::env($name)]} {
    puts "path_groups: $name is not set"
    exit 1
  }
}
set dir $::env(SIGNOFF_DIR)
set mode $::env(MODE)
set check $::env(CHECK)
source flow/platform.tcl
set corner_name [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $::env(CORNER)]
set odb $dir/layout/final.odb
set spef $dir/parasitics/$corner_name.spef
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
foreach file [list $odb $spef $lib] {
  if {![file exists $file]} {
    puts "path_groups: missing $file"
    exit 1
  }
}
read_liberty $lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Every endpoint's worst paths from its four worst startpoints, each sorted by the kind of its two ends. A kind
# whose worst path to an endpoint lies behind four worse startpoints of other kinds is not seen there.
proc kind {pin} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    if {[string match in_* $name]} {
      return "data input"
    } elseif {[string match out_* $name] || [string match scan_out* $name]} {
      return "output"
    }
    return "other input"
  }
  set inst [$pin instance]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return SRAM
  }
  return register
}

set delay [expr {$check eq "setup" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint]
if {![llength $ends]} {
  puts "path_groups: no timing path found"
  exit 1
}
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set key "[kind $start] to [kind $finish]"
  set slack [get_property $end slack]
  if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
    set worst($key) [list $slack [get_full_name $start] [get_full_name $finish]]
  }
  dict incr count $key
}
puts "Worst $check path of each kind in $mode at $corner_name, from [llength $ends] paths of sign-off's layout\
  and parasitics (slack in ns; an SRAM end rests on its typical view)"
foreach key [lsort [array names worst]] {
  lassign $worst($key) slack start finish
  puts [format "%-28s %8.3f  %s -> %s (%d paths)" $key $slack $start $finish [dict get $count $key]]
}
