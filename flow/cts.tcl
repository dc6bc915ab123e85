# Clock tree from the south clock pins, then setup and hold repair on the built tree
set stage_input $::env(BUILD_DIR)/5_place.odb
source flow/open.tcl
source flow/mirror.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [concat $dont_use_cells $repair_dont_use]
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

proc microns {point} {
  lmap value $point {expr {double($value) / $::dbu}}
}

proc db_inst {instance} {
  $::block findInst [get_full_name $instance]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a tree of their own, clocked apart from the registers they talk to. Their
# clock pins are taken off here and joined to the register tree's leaves once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend macro_pins [list $inst $pin [$iterm getNet]]
    $iterm disconnect
  }
}

# clock mux and port buffers
# They stay fixed at the south pins, or repair pulls them towards their loads.
set mux [$block findInst u_clock_mux.u_mux]
foreach inst [concat [list $mux [$block findInst u_clock_mux.u_select]] \
    [lmap port {clk test_clk} {[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst}]] {
  $inst setPlacementStatus FIRM
}

# floorplan landmarks
# The band lies between the two macro rows, and the centre gap between the west and east macro pairs.
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
set gap_left [$core xMin]
set gap_right [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $core_y} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
  if {[$box xMax] < $core_x} {
    set gap_left [expr {max($gap_left, [$box xMax])}]
  } else {
    set gap_right [expr {min($gap_right, [$box xMin])}]
  }
}
set centre [list [expr {($gap_left + $gap_right) / 2}] [expr {($band_bottom + $band_top) / 2}]]

proc region {x y} {
  set row [expr {$y < $::band_bottom ? "south" : $y > $::band_top ? "north" : "band"}]
  set column [expr {$x < $::gap_left ? "west" : $x > $::gap_right ? "east" : "centre"}]
  return ${row}_$column
}

# trunk
# A strong buffer beside the clock mux drives the trunk north through the centre gap, so the mux itself sees one
# short load.
set trunk_buffer [db_inst [insert_buffer -buffer_cell $clock_trunk_buffer -net [get_nets [[[$mux findITerm X] getNet] getName]] \
  -location [microns [$mux getLocation]] -buffer_name clock_trunk -net_name clock_mux]]
set trunk [output_net $trunk_buffer]

# tree below the trunk
# Loads are lists of a pin and its location. A group of loads is halved across the longer side of its box until
# it is small enough for one buffer at its centre. Registers always get a tap beside them, and a clock gate
# drives its own registers when they fit on one tap. A clock gate is a weak driver, so more than two branch
# buffers get a strong buffer beside the gate.
proc split_group {loads limit extent} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width + $height <= $extent * $::dbu} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_group [lrange $sorted 0 $half-1] $limit $extent] [split_group [lrange $sorted $half end] $limit $extent]
}

proc buffer_groups {loads limit extent name always} {
  set groups [split_group $loads $limit $extent]
  if {[llength $groups] == 1 && !$always} {
    return $loads
  }
  set inputs {}
  foreach group $groups {
    set location [centroid [lmap load $group {lrange $load 1 2}]]
    set buffer [db_inst [insert_buffer -buffer_cell $::clock_tree_buffer -load_pins [lmap load $group {lindex $load 0}] \
      -location [microns $location] -buffer_name $name -net_name ${name}_net]]
    lappend inputs [list [get_pins [$buffer getName]/A] {*}$location]
  }
  return $inputs
}

proc build_tree {loads always} {
  set loads [buffer_groups $loads $::clock_tap_sinks $::clock_tap_extent clock_tap $always]
  while {[llength $loads] > $::clock_branch_loads} {
    set loads [buffer_groups $loads $::clock_branch_loads $::clock_branch_extent clock_split 0]
  }
  return $loads
}

proc sink_load {iterm} {
  set inst [$iterm getInst]
  list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] {*}[$inst getLocation]
}

set free {}
set gates {}
foreach iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free [sink_load $iterm]
  }
}

# branches
# Every clock gate and every group of free-running registers hangs on one of the branches that start at the
# centre of the band: west, east and centre in the band, the same three into each macro row and strip, and the
# clock gates' own branches.
set branches [dict create]
foreach gate $gates {
  set gated {}
  foreach iterm [[output_net $gate] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gated [sink_load $iterm]
    }
  }
  set loads [build_tree $gated 0]
  if {[llength $loads] > 2 && [llength $loads] < [llength $gated]} {
    insert_buffer -buffer_cell $clock_tree_buffer -load_pins [lmap load $loads {lindex $load 0}] \
      -location [microns [$gate getLocation]] -buffer_name clock_gate_buffer -net_name clock_gate_net
  }
  lassign [$gate getLocation] x y
  dict lappend branches gates_[lindex [split [region $x $y] _] 1] [sink_load [$gate findITerm CLK]]
}
set groups [dict create]
foreach sink $free {
  dict lappend groups [region {*}[lrange $sink 1 2]] $sink
}
dict for {name sinks} $groups {
  dict lappend branches $name {*}[build_tree $sinks 1]
}
# A group of several loads far from the centre gets a repeater at its own centre, so that the branch buffer drives
# one long wire and the repeater the group's short ones.
dict for {name loads} $branches {
  foreach group [split_group $loads $clock_branch_loads $clock_branch_extent] {
    set pins [lmap load $group {lindex $load 0}]
    set middle [centroid [lmap load $group {lrange $load 1 2}]]
    set reach [expr {(abs([lindex $middle 0] - [lindex $centre 0]) + abs([lindex $middle 1] - [lindex $centre 1])) / $dbu}]
    if {[llength $pins] > 1 && $reach > $clock_branch_reach} {
      set repeater [db_inst [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $pins \
        -location [microns $middle] -buffer_name clock_repeater_$name -net_name clock_repeater_${name}_net]]
      set pins [list [get_pins [$repeater getName]/A]]
    }
    insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $pins \
      -location [microns $centre] -buffer_name clock_branch_$name -net_name clock_branch_${name}_net
    puts [format "branch %s: %d loads, %.0f um from the centre%s" $name [llength $group] $reach \
      [expr {[llength $group] > 1 && $reach > $clock_branch_reach ? ", repeated" : ""}]]
  }
}
puts "[llength $free] free-running registers, [llength $gates] clock gates"

# leaves of the free-running tree, traced from the clock mux through the tree's buffers
proc is_register {inst} {
  string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]
}
set root [[$mux findITerm X] getNet]
set pending [list $root]
set leaves {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set registers 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|buf|clkinv|inv)_\d+$} [[$inst getMaster] getName]]} {
      incr buffers
      if {[output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    } elseif {[is_register $inst]} {
      incr registers
    }
  }
  if {$registers && !$buffers} {
    lappend leaves $net
  }
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
}

proc nearest_leaf {leaves point} {
  lassign $point x y
  set best ""
  foreach net $leaves {
    lassign [driver_location $net] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance
        || $distance == $best_distance && [string compare [$net getName] [$best getName]] < 0} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# registers beside each macro port
# clk1 goes with the registers that capture dout1, and clk0 with the registers that drive the write pins, both
# found through any repair buffers. The capture registers sit behind a clock gate, so clk1 takes the
# free-running leaf nearest to them.
proc is_buffer {inst} {
  regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]
}

proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      lappend found {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc driver_through_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return [list $inst]
    } elseif {[is_buffer $inst]} {
      return [driver_through_buffers [[$inst findITerm A] getNet]]
    }
  }
  return {}
}

proc port_registers {macro port} {
  set found {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    if {$port eq "read" && [string match dout1* $pin]} {
      lappend found {*}[loads_through_buffers $net]
    } elseif {$port eq "write" && [regexp {^(din0|addr0|wmask0|csb0)} $pin]} {
      lappend found {*}[driver_through_buffers $net]
    }
  }
  # Sorted by name: a list of database handles sorts by their memory addresses, which differ from run to run.
  set names [lsort -unique [lmap inst $found {$inst getName}]]
  lmap name $names {$::block findInst $name}
}

set report [open $build/reports/macro_clocks.txt w]
foreach entry $macro_pins {
  lassign $entry macro pin original
  set registers [port_registers $macro [expr {$pin eq "clk1" ? "read" : "write"}]]
  if {![llength $registers]} {
    error "no registers found at [$macro getName] for $pin"
  }
  set counts [dict create]
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    if {$net in $leaves} {
      dict incr counts $net
    }
  }
  # The leaf that clocks most of the registers; between leaves that clock as many, the one nearest to them. Runs
  # r4 and r6 took one leaf and runs r8 and r9 another here, because the tie went by the order of the registers'
  # database handles, which are memory addresses.
  set middle [centroid [lmap inst $registers {$inst getLocation}]]
  if {[dict size $counts]} {
    set most [tcl::mathfunc::max {*}[dict values $counts]]
    set leaf [nearest_leaf [dict keys [dict filter $counts value $most]] $middle]
  } else {
    set leaf [nearest_leaf $leaves $middle]
  }
  # The pin gets a buffer of its own just outside the macro's edge, fed from the net that feeds the leaf's tap, so
  # that the tap's wires stay among its registers.
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  set feed [[$tap findITerm A] getNet]
  set iterm [$macro findITerm $pin]
  $iterm connect $feed
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] -> x y
  set offset [expr {round(($macro_halo + $sram_clock_offset) * $dbu)}]
  set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east [expr {$y - [$box yMin]}] south \
    [expr {[$box yMax] - $y}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
    west {set x [expr {[$box xMin] - $offset}]}
    east {set x [expr {[$box xMax] + $offset}]}
    south {set y [expr {[$box yMin] - $offset}]}
    north {set y [expr {[$box yMax] + $offset}]}
  }
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$macro getName]/$pin] \
    -location [microns [list $x $y]] -buffer_name clock_sram -net_name clock_sram_net]
  puts $report "[$macro getName] $pin [get_full_name $buffer] beside [$tap getName] of [$leaf getName],\
    [llength $registers] registers"
}
close $report

# skew
# Cells that were put at one spot drive real wire once they are legalized, and a weak delay cell then slows by
# 0.1 ns or more. So the tree is legalized before every measurement.
# The branches differ in depth and length. Each branch, and then each tap, that arrives early is delayed by a cell
# in front of it, the longest that fits its shortfall against the latest sink. A cell that overshoots is taken out
# again, and a shorter one tried.
set_propagated_clock [all_clocks]

proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[output_net $inst] ne "NULL"} {
      lappend sinks {*}[sinks_below [output_net $inst]]
    }
  }
  return $sinks
}

# clock nets
# The placement estimate times a net with the clock wires only if the net is marked as a clock net, and the nets
# that insert_buffer makes are not. Unmarked, the tree was estimated with the signal wires' met2 resistance, and
# run r4's far branches arrived up to 0.35 ns early once routed (222 ps of skew after the tree, 565 ps at global
# route; run c2). Every net from the clock mux down to the registers and macro pins is marked before each
# measurement.
proc mark_clock_nets {} {
  set pending [list [[$::mux findITerm X] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
      if {[output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
}

proc clock_input {inst} {
  get_pins [$inst getName]/[expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc latest_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
}

foreach {cell delay} $clock_delay_cells {
  set cell_delay($cell) $delay
}

# points are the instances in front of which delay goes
proc balance {level points} {
  global cell_delay clock_delay_cells skew_tolerance skew_rounds target
  set sinks [lmap inst $points {sinks_below [output_net $inst]}]
  set inserted {}
  array unset ceiling
  for {set round 1} {$round <= $skew_rounds} {incr round} {
    detailed_placement
    mark_clock_nets
    estimate_parasitics -placement
    set arrivals [lmap pins $sinks {latest_arrival $pins}]
    if {![info exists target]} {
      set target [tcl::mathfunc::max {*}$arrivals]
    }
    foreach entry $inserted {
      lassign $entry index buffer cell before
      set after [lindex $arrivals $index]
      set cell_delay($cell) [expr {($cell_delay($cell) + $after - $before) / 2}]
      if {$after > $target + $skew_tolerance} {
        # remove_buffers with nothing named would take out every buffer, the tree's too.
        remove_buffers [get_cells $buffer]
        lset arrivals $index $before
        set ceiling($index) $cell_delay($cell)
      }
    }
    puts [format "skew %s round %d: %d points, %.3f to %.3f ns, target %.3f ns" $level $round [llength $points] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
    if {$round == $skew_rounds} break

    set inserted {}
    foreach inst $points time $arrivals index [lsearch -all $points *] {
      set shortfall [expr {$target - $time}]
      if {$shortfall <= $skew_tolerance} continue
      set chosen ""
      foreach {cell delay} $clock_delay_cells {
        if {[info exists ceiling($index)] && $cell_delay($cell) >= $ceiling($index)} continue
        if {$cell_delay($cell) <= $shortfall + $skew_tolerance && ($chosen eq "" || $cell_delay($cell) > $cell_delay($chosen))} {
          set chosen $cell
        }
      }
      if {$chosen eq ""} continue
      set buffer [insert_buffer -buffer_cell $chosen -load_pins [clock_input $inst] \
        -location [microns [$inst getLocation]] -buffer_name clock_delay -net_name clock_delay_net]
      lappend inserted [list $index [get_full_name $buffer] $chosen $time]
    }
    if {![llength $inserted]} break
  }
}

# branches first, then the nets that drive registers and macros
set branch_points {}
foreach iterm [$trunk getITerms] {
  if {[$iterm isInputSignal]} {
    lappend branch_points [$iterm getInst]
  }
}
balance branches $branch_points
set leaf_points {}
set pending $branch_points
while {[llength $pending]} {
  set pending [lassign $pending inst]
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [is_register $load]} {
      if {$inst ni $leaf_points} {
        lappend leaf_points $inst
      }
    } else {
      lappend pending $load
    }
  }
}
balance taps $leaf_points

# timing on the built tree
# Port budgets now count from the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
mark_clock_nets
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
# cells mirrored where it shortens their nets, ties broken by net name (flow/mirror.tcl), in place of
# optimize_mirroring, whose ties follow the heap's layout
mirror_cells
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
write_db $build/6_cts.odb
