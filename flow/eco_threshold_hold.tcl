# ECO 2, low-correlation hold: the threshold registers and eco/eco2/patch.v inserted into ECO 1's routed database
# ECO_START is ECO 1's routed database and ECO_CHAINS its chain report. BUILD_DIR receives the ECO's database and
# chain report.
set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/open.tcl
source flow/eco_netlist.tcl
set_thread_count 4
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells $repair_dont_use]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set eco::prefix eco2
set eco::added {}

# registers at the taps
set kind [eco::registers_by_index {u_input\.word_kind\[(\d+)\]_reg}]
set data [eco::registers_by_index {u_input\.word_data\[(\d+)\]_reg}]
set magnitude [eco::registers_by_index {u_refine\.magnitude\[(\d+)\]_reg}]
set seed [eco::registers_by_index {u_tracker\.seed\[(\d+)\]_reg}]
set scale [dict values [eco::registers_by_index {(?:u_input\.shadow|active)_scale\[(\d+)\]_reg}]]
foreach {name count} {kind 2 magnitude 16 seed 16} {
  if {[dict size [set $name]] != $count} {
    error "eco: [dict size [set $name]] registers of $name, expected $count"
  }
}
set single [dict create]
foreach {key name} {valid u_input.word_valid_reg accept kernel_accept_reg load result_load_reg line_start active_line_start_reg
    quality result_tag[0]_reg} {
  set inst [$block findInst [eco::db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  dict set single $key $inst
}

# the configuration gate's leaves: each net below its output that clocks registers, with those registers
set config_gate [$block findInst u_input.u_config_gate.u_gate]
if {$config_gate eq "NULL"} {
  error "eco: no configuration clock gate"
}
set leaves [dict create]
set pending [list [eco::pin_net $config_gate GCLK]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
      dict lappend leaves [$net getName] $inst
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Leaves by arrival
# The twenty threshold flops join the configuration gate's leaves one at a time, on ECO 1's extracted timing at
# ss (the flow's nominal extraction, written with its final database): each flop goes to the leaf whose registers
# then arrive earliest, so long as the leaf's clock-pin slew at ss stays within eco_leaf_slew. A leaf qualifies if
# its driver is the tree's own tap buffer: the post-route skew step makes some taps smaller to delay them, and run
# r11's revision B, whose shadow copy took a clkbuf_4 tap with 8 registers, failed sign-off on 216 ps of clock-pin
# slew at tt (limit 150 ps) at that leaf's 18 registers. Chosen by register count and distance instead, each copy
# took a leaf of one register that arrived within 25 ps of the tree's latest sink, and with its ten flops the
# active copy's leaf came out latest: revision B's skew at ss was 393.7 ps against revision A's 275.5 ps (run
# r12).
# The flops that a leaf has taken are eco_flop_load each on its net (ten put 79 fF on clock_tap15512 in run r13).
# set_load on a net replaces its extracted parasitics with its pins and that load, so a leaf's figure with its
# flops is its extracted one plus the difference that the load makes in that lumped model. Read directly, the
# lumped model put run r13's ten active flops on clock_tap15512 at 0.194 ns of clock-pin slew at ss and 0.129 ns at
# tt, and the routed leaf read 0.241 and 0.163 ns, over sign-off's 150 ps at tt; with the difference it reads 0.230
# and 0.154 ns. eco_leaf_slew at ss keeps such a leaf about 15 ps under the limit at tt once routed.
set eco_flop_load 0.0073
set eco_leaf_slew 0.190
read_spef -corner ss [file rootname $stage_input].spef
proc leaf_timing {registers} {
  set arrival 0.0
  set slew 0.0
  foreach inst $registers {
    set pin [get_pins [$inst getName]/CLK]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return [list $arrival $slew]
}
set candidates {}
foreach name [lsort [dict keys $leaves]] {
  set driver [[eco::driver_iterm [$block findNet $name]] getInst]
  if {[[$driver getMaster] getName] eq $clock_tree_buffer} {
    lappend candidates $name
    dict set taken_flops $name 0
    set registers [dict get $leaves $name]
    set extracted [leaf_timing $registers]
    set_load 0 [get_nets $name]
    set lumped [leaf_timing $registers]
    dict set offset $name [lmap value $extracted base $lumped {expr {$value - $base}}]
    puts [format "eco: leaf %s of %s, %d registers, arrival %.3f ns, slew %.3f ns at ss" $name [$driver getName] \
      [llength $registers] {*}$extracted]
  }
}
set places {}
for {set count 0} {$count < 20} {incr count} {
  set best {}
  foreach name $candidates {
    set load [expr {([dict get $taken_flops $name] + 1) * $eco_flop_load}]
    set_load $load [get_nets $name]
    lassign [lmap value [leaf_timing [dict get $leaves $name]] shift [dict get $offset $name] {
      expr {$value + $shift}
    }] arrival slew
    set_load [expr {$load - $eco_flop_load}] [get_nets $name]
    if {$slew <= $eco_leaf_slew && ($best eq {} || $arrival < [lindex $best 0])} {
      set best [list $arrival $slew $name]
    }
  }
  if {$best eq {}} {
    error "eco: no leaf of [$config_gate getName] has the slew for another threshold flop"
  }
  lassign $best arrival slew name
  dict incr taken_flops $name
  lappend places $name
  puts [format "eco: threshold flop %d on %s, arrival %.3f ns, slew %.3f ns at ss" $count $name $arrival $slew]
}
foreach name $candidates {
  set_load 0 [get_nets $name]
}

# Every cell that was placed before stays where it is.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# threshold registers
# They reset to zero like the scale registers, and take the scale registers' configuration clock and reset.
set reset [eco::pin_net [lindex $scale 0] RESET_B]
set threshold [dict create]
foreach {register prefix} {shadow u_input.shadow_threshold active active_threshold} {
  for {set bit 0} {$bit < 10} {incr bit} {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster [eco::scan_master sky130_fd_sc_hd__dfrtp_1]] \
      [eco::db_name "$prefix\[$bit\]_reg"]]
    [$flop findITerm Q] connect [odb::dbNet_create $block [eco::db_name "$prefix\[$bit\]"]]
    [$flop findITerm RESET_B] connect $reset
    dict set threshold $register $bit $flop
    lappend eco::added $flop
  }
}

# patch
set inputs [list word_valid [eco::pin_net [dict get $single valid] Q] \
  kernel_accept [eco::pin_net [dict get $single accept] Q] \
  result_load [eco::pin_net [dict get $single load] Q] \
  line_start [eco::pin_net [dict get $single line_start] Q] \
  quality_d [eco::pin_net [dict get $single quality] D]]
foreach bit {0 1} {
  lappend inputs word_kind\[$bit\] [eco::pin_net [dict get $kind $bit] Q]
}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend inputs word_threshold\[$bit\] [eco::pin_net [dict get $data [expr {32 + $bit}]] Q]
  lappend inputs magnitude_top\[$bit\] [eco::pin_net [dict get $magnitude [expr {6 + $bit}]] Q]
  lappend inputs shadow_threshold\[$bit\] [eco::pin_net [dict get $threshold shadow $bit] Q]
  lappend inputs active_threshold\[$bit\] [eco::pin_net [dict get $threshold active $bit] Q]
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend inputs seed\[$bit\] [eco::pin_net [dict get $seed $bit] Q]
  lappend inputs seed_d\[$bit\] [eco::pin_net [dict get $seed $bit] D]
}
# The patch is mapped for area, because its paths span the block and the placed repair buffers them anyway.
set outputs [eco::insert_patch eco/eco2/patch.v eco2_patch {} $inputs $build area]

set targets [list [[dict get $single quality] findITerm D] quality_next]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend targets [[dict get $seed $bit] findITerm D] seed_next\[$bit\]
}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend targets [[dict get $threshold shadow $bit] findITerm D] shadow_threshold_next\[$bit\]
  lappend targets [[dict get $threshold active $bit] findITerm D] active_threshold_next\[$bit\]
}
foreach {iterm port} $targets {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [dict get $outputs $port]
}

# placement and clock
# The active copy takes the places on the leaves nearest to the magnitude that it is compared with, and the shadow
# copy the rest, on the side of the input word's threshold field. Each flop sits at its leaf's register nearest to
# what its copy serves. Placed at the mean of their connections instead, both copies landed 1,000 um from the
# comparison, and the wires across took 99 buffers in the placement estimate (trial on run r6's layout). The other
# new cells are then placed at the mean of their connections, and only the new cells are sized and buffered, to a
# margin that covers the placement estimate.
proc centre {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc nearest {insts point} {
  set best {}
  foreach inst $insts {
    set far [distance [$inst getLocation] $point]
    if {$best eq {} || $far < [lindex $best 0]} {
      set best [list $far $inst]
    }
  }
  return [lindex $best 1]
}
set served [dict create \
  shadow [lmap bit [lsort -integer [dict keys $data]] {if {$bit >= 32 && $bit < 42} {dict get $data $bit} else continue}] \
  active [lmap bit [lsort -integer [dict keys $magnitude]] {if {$bit >= 6} {dict get $magnitude $bit} else continue}]]
set point [centre [dict get $served active]]
set by_distance [lsort -integer -index 0 [lmap name [lsort -unique $places] {
  list [distance [[nearest [dict get $leaves $name] $point] getLocation] $point] $name
}]]
set slots {}
foreach entry $by_distance {
  lappend slots {*}[lrepeat [dict get $taken_flops [lindex $entry 1]] [lindex $entry 1]]
}
set flops {}
set groups [dict create]
foreach register {active shadow} share [list [lrange $slots 0 9] [lrange $slots 10 19]] {
  set point [centre [dict get $served $register]]
  for {set bit 0} {$bit < 10} {incr bit} {
    set name [lindex $share $bit]
    set leaf [nearest [dict get $leaves $name] $point]
    set flop [dict get $threshold $register $bit]
    $flop setLocation {*}[$leaf getLocation]
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect [$block findNet $name]
    lappend flops $flop
    dict lappend groups [list $register $name [$leaf getLocation]] $flop
  }
}
dict for {key members} $groups {
  lassign $key register name location
  set driver [[eco::driver_iterm [$block findNet $name]] getInst]
  puts "eco: [llength $members] flops of the $register threshold on the leaf of [$driver getName], at\
    [[nearest [dict get $leaves $name] $location] getName]"
}
# A new cell that drives only a register's data pin is that register's next-state logic and sits at the register,
# so that only the data and the shared enables cross to it. Placed at the mean of its connections instead, each
# threshold register's select landed 330 um from its register, with buffers on both wires (same trial).
set others [lmap inst $eco::added {if {$inst in $flops} continue else {set inst}}]
eco::place_near $others
set at_register {}
foreach inst $others {
  set outputs [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue}]
  if {[llength $outputs] != 1} continue
  set sinks [lmap iterm [[[lindex $outputs 0] getNet] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $sinks] != 1 || [[[lindex $sinks 0] getMTerm] getName] ne "D"} continue
  $inst setLocation {*}[[[lindex $sinks 0] getInst] getLocation]
  lappend at_register $inst
}
puts "eco: [llength $at_register] next-state cells placed at their registers"
eco::place_near [lmap inst $others {if {$inst in $at_register} continue else {set inst}}]


# scan
# The new flops are shared out so that the chains end within one flop of each other, the plan's chains of nearly
# equal length. Each chain takes its share as one run of one copy's flops, where the run adds the least wire:
# between two of the chain's flops, or next to its scan_in pin or its scan_out gate, but never after a
# synchroniser's first stage. With each copy's ten flops in one run in a chain of its own (commit bb68d7f), the
# chains held 360 to 370 flops and failed the floorplan check (run r12); put one at a time after the nearest flop
# of any chain at most one flop longer than the shortest, the flops had chain neighbours up to 1,434 um away (trial
# e12). The chains are joined once the other new cells are placed, so that the scan links don't draw them.
proc first_stage {inst} {
  set data [[$inst findITerm D] getNet]
  return [expr {$data ne "NULL" && [llength [lmap iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [eco::kind [[[$iterm getInst] getMaster] getName]] eq "tie"} {set iterm} else continue
  }]]}]
}
# the chain's items as {x y open}: its scan_in pin, its flops and its scan_out gate, open where a run may follow
proc chain_items {chains index} {
  set block [ord::get_db_block]
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set items [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 1]]
  foreach name [lindex $chains $index] {
    set inst [$block findInst $name]
    lappend items [concat [$inst getLocation] [expr {![first_stage $inst]}]]
  }
  lappend items [concat [[$block findInst scan_out_gate_$index] getLocation] 0]
  return $items
}
# the least wire that a run at the point adds to the chain, and the number of the chain's flops ahead of it there
proc insertion {items point} {
  set best {}
  for {set position 0} {$position < [llength $items] - 1} {incr position} {
    set before [lindex $items $position]
    if {![lindex $before 2]} continue
    set after [lindex $items $position+1]
    set cost [expr {[distance $before $point] + [distance $point $after] - [distance $before $after]}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $position]
    }
  }
  return $best
}
# Puts a new scan flop into a chain behind the given number of its flops, ahead of the pin that took the output
# of the item before: the next flop's scan input, or the scan_out gate. Hold buffers on the way stay ahead of the
# new flop.
proc join_chain_at {chains index position flop} {
  set block [ord::get_db_block]
  set chain [lindex $chains $index]
  if {$position < [llength $chain]} {
    set after [[$block findInst [lindex $chain $position]] findITerm SCD]
  } else {
    set after [[$block findInst scan_out_gate_$index] findITerm A]
  }
  set link [$after getNet]
  set net $link
  set source [eco::driver_iterm $net]
  while {$source ne {} && [eco::kind [[[$source getInst] getMaster] getName]] eq "buffer"} {
    set net [[[$source getInst] findITerm A] getNet]
    set source [eco::driver_iterm $net]
  }
  if {$position > 0} {
    set before [$block findInst [lindex $chain $position-1]]
    set found [expr {$source ne {} && [$source getInst] eq $before}]
    set enable [[$before findITerm SCE] getNet]
  } else {
    set before "scan_in\[$index\]"
    set found [expr {$source eq {} && "scan_in\[$index\]" in [lmap bterm [$net getBTerms] {$bterm getName}]}]
    set enable [[[$after getInst] findITerm SCE] getNet]
  }
  if {!$found} {
    error "eco: chain $index does not run from $before to [[$after getInst] getName]"
  }
  [$flop findITerm SCD] connect $link
  $after disconnect
  $after connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCE] connect $enable
  lset chains $index [linsert $chain $position [$flop getName]]
  return $chains
}

proc combinations {items count} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  for {set index 0} {$index <= [llength $items] - $count} {incr index} {
    foreach rest [combinations [lrange $items $index+1 end] [expr {$count - 1}]] {
      lappend result [concat [list [lindex $items $index]] $rest]
    }
  }
  return $result
}

set chains [eco::read_chains $::env(ECO_CHAINS)]
set lengths [lmap chain $chains {llength $chain}]
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $flops]}]
set base [expr {$total / [llength $chains]}]
set indices [lsearch -all [lrepeat [llength $chains] x] x]
# each copy's flops, and the cheapest run of that copy in each chain, at any of the copy's leaves
set members [dict create]
set costs [dict create]
dict for {key group} $groups {
  dict lappend members [lindex $key 0] {*}$group
}
foreach index $indices {
  set items [chain_items $chains $index]
  foreach register {shadow active} {
    set best {}
    dict for {key group} $groups {
      if {[lindex $key 0] ne $register} continue
      lassign [insertion $items [lindex $key 2]] cost position
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $position [lindex $key 2]]
      }
    }
    dict set costs $index $register $best
  }
}
# Each chain takes its share from one copy. Of the ways to choose the chains that end one flop longer and the
# copy that each chain takes from, with each copy's flops all used, the one with the least added wire is taken.
set best {}
foreach longer [combinations $indices [expr {$total % [llength $chains]}]] {
  set need [lmap index $indices {expr {$base + ($index in $longer) - [lindex $lengths $index]}}]
  if {[tcl::mathfunc::min {*}$need] < 0} continue
  for {set mask 0} {$mask < (1 << [llength $chains])} {incr mask} {
    set cost 0
    set counts {shadow 0 active 0}
    foreach index $indices {
      set register [expr {$mask >> $index & 1 ? "active" : "shadow"}]
      dict incr counts $register [lindex $need $index]
      incr cost [lindex [dict get $costs $index $register] 0]
    }
    if {[dict get $counts shadow] != [llength [dict get $members shadow]] ||
        [dict get $counts active] != [llength [dict get $members active]]} continue
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $mask $need]
    }
  }
}
if {$best eq {}} {
  error "eco: no share of the threshold flops gives chains within one flop of each other"
}
lassign $best cost mask need
set dbu [$block getDbUnitsPerMicron]
puts [format "eco: the runs add %.0f um of scan wire" [expr {double($cost) / $dbu}]]
# A chain's run takes the copy's flops nearest to its place, from the leaf there first.
foreach index $indices {
  set register [expr {$mask >> $index & 1 ? "active" : "shadow"}]
  lassign [dict get $costs $index $register] cost position location
  set left [dict get $members $register]
  set order [lsort -integer -index 0 [lmap flop $left {list [distance [$flop getLocation] $location] $flop}]]
  set run [lmap entry [lrange $order 0 [lindex $need $index]-1] {lindex $entry 1}]
  dict set members $register [lmap flop $left {if {$flop in $run} continue else {set flop}}]
  set ahead [expr {$position ? [lindex $chains $index $position-1] : "scan_in\[$index\]"}]
  puts [format "eco: %d flops of the %s threshold into chain %d after %s, %.0f um more wire" [llength $run] \
    $register $index $ahead [expr {double($cost) / $dbu}]]
  foreach flop $run {
    set chains [join_chain_at $chains $index $position $flop]
    incr position
  }
}
puts "eco: chains of [join [lmap chain $chains {llength $chain}] {, }] flops"

# long wires
# The change's nets that cross the block are buffered here, where the sinks lie close together: a buffer beside
# the driver, and one every eco_wire_reach of the way to the middle of the sinks. Left to the repair below, a wire
# of 1.4 mm from a small gate got a buf_6 every 170 to 220 um: the shadow threshold's 12 such wires took 72 of the
# first round's 134 buffers (trial on run r11's layout), and with them revision B's own count of ECO cells came to
# 320, over the 300 of the specification. With one buf_8 half way, the repair still put three buf_6 between the
# gate and it, and none after it.
set eco_wire_buffer sky130_fd_sc_hd__buf_8
set eco_wire_reach 700.0
set eco_wire_spread 300.0
set dbu [$block getDbUnitsPerMicron]
set wired {}
foreach inst $eco::added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    lappend wired [$net getName]
  }
}
proc sink_spread {sinks} {
  set middle [centre [lmap iterm $sinks {$iterm getInst}]]
  set spread 0
  foreach iterm $sinks {
    set spread [expr {max($spread, [distance [[$iterm getInst] getLocation] $middle])}]
  }
  return [list $middle $spread]
}
set buffered 0
foreach name [lsort -unique $wired] {
  set net [$block findNet $name]
  set driver [eco::driver_iterm $net]
  if {$driver eq {}} continue
  set sinks [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {![llength $sinks] || [llength $sinks] > 50} continue
  set start [[$driver getInst] getLocation]
  lassign [sink_spread $sinks] middle spread
  # A net whose other sinks lie within reach of its driver, such as a new flop's output that also takes a scan
  # link to a far chain, is buffered to its far sinks alone.
  if {$spread > $eco_wire_spread * $dbu} {
    set far [lmap iterm $sinks {
      if {[distance [[$iterm getInst] getLocation] $start] > $eco_wire_reach * $dbu} {set iterm} else continue
    }]
    if {![llength $far] || [llength $far] == [llength $sinks]} continue
    set sinks $far
    lassign [sink_spread $sinks] middle spread
  }
  set length [expr {[distance $middle $start] / $dbu}]
  if {$spread > $eco_wire_spread * $dbu || $length <= $eco_wire_reach} continue
  set stages [expr {int(ceil($length / $eco_wire_reach))}]
  set loads [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set at [lmap a $start b $middle {expr {double(round($a + ($b - $a) * double($stage) / $stages)) / $dbu}}]
    set buffer [insert_buffer -buffer_cell $eco_wire_buffer -load_pins $loads -location $at \
      -buffer_name ${eco::prefix}_wire -net_name ${eco::prefix}_wire_net]
    set loads [list [get_pins [get_full_name $buffer]/A]]
    incr buffered
  }
}
puts "eco: $buffered buffers on the change's long wires"
eco::repair_patch 0.3

set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco: [llength $changed] cells added or resized"
write_db $build/9_eco_placed.odb

# routing
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend rerouted [$net getName]
    }
  }
}
foreach name [lsort -unique $rerouted] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
set open [eco::open_nets]
if {[llength $open]} {
  error "[llength $open] nets have no global route ([join [lrange [lmap net $open {$net getName}] 0 9] {, }])"
}
set_thread_count 8
detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/eco_drc.rpt -verbose 1

# Antenna repair runs until the design is clean, since one net left over failed sign-off before.
set pass 0
while {[check_antennas]} {
  if {[incr pass] > 6} {
    error "antenna violations remain after 6 repairs"
  }
  repair_antennas $antenna_diode -iterations 1
  detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/antenna_eco.txt
if {![design_is_routed -verbose]} {
  error "nets are left unrouted"
}
if {[file size $build/reports/eco_drc.rpt] > 0} {
  error "detailed routing left violations, see $build/reports/eco_drc.rpt"
}
global_connect

# The timing round of flow/eco.tcl follows on this database, with its own extraction.
write_db $build/9_eco_1.odb
eco::write_chains $build/reports/scan_chains.txt $chains
