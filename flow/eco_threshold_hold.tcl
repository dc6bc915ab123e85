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

# placement, clock and scan
# Each copy of the threshold takes a leaf of the configuration gate of its own and sits at that leaf's register
# nearest to what it serves: the shadow copy towards the input word's threshold field, the active copy towards the
# magnitude that it is compared with. A leaf qualifies if its driver is the tree's own tap buffer: the post-route
# skew step makes some taps smaller to delay them, and run r11's revision B, whose shadow copy took the leaf of the
# scale register nearest to the threshold field, a clkbuf_4 tap with 8 registers, failed sign-off on 216 ps of
# clock-pin slew at tt (limit 150 ps) at that leaf's 18 registers. Among the qualifying leaves a copy takes the one
# with the fewest registers, and between those the one whose register lies nearest to what it serves. Placed at
# the mean of their connections instead, both copies landed 1,000 um from the comparison, and the wires across
# took 99 buffers in the placement estimate (trial on run r6's layout). The other new cells are then placed at the
# mean of their connections, and only the new cells are sized and buffered, to a margin that covers the placement
# estimate.
proc centre {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc nearest {insts point} {
  lassign $point x y
  set best {}
  foreach inst $insts {
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return [lindex $best 1]
}
set served [dict create \
  shadow [lmap bit [lsort -integer [dict keys $data]] {if {$bit >= 32 && $bit < 42} {dict get $data $bit} else continue}] \
  active [lmap bit [lsort -integer [dict keys $magnitude]] {if {$bit >= 6} {dict get $magnitude $bit} else continue}]]
set chains [eco::read_chains $::env(ECO_CHAINS)]
set flops {}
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
# Each copy's ten flops go into one chain as a run, right after the chain's flop nearest to the copy's leaf
# register, and the two copies into different chains, so that the longest chain grows by ten. Put one at a time
# into the shortest chains, as eco::join_chain does, the flops of revision B in run r11 had chain neighbours up to
# 1.3 mm away, and the scan wires between took buffers and antenna diodes.
proc chain_neighbour {chains register taken} {
  set block [ord::get_db_block]
  lassign [$register getLocation] x y
  set best {}
  set index 0
  foreach chain $chains {
    if {$index ni $taken} {
      foreach name $chain {
        set inst [$block findInst $name]
        set data [[$inst findITerm D] getNet]
        set tied [expr {$data ne "NULL" && [llength [lmap iterm [$data getITerms] {
          if {[$iterm isOutputSignal] && [eco::kind [[[$iterm getInst] getMaster] getName]] eq "tie"} {set iterm} else continue
        }]]}]
        lassign [$inst getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {!$tied && ($best eq {} || $distance < [lindex $best 0])} {
          set best [list $distance $index $name]
        }
      }
    }
    incr index
  }
  return [lrange $best 1 2]
}

# Puts a new scan flop into a chain right after the named flop, ahead of the pin that took that flop's output.
# Hold buffers on the way stay ahead of the new flop.
proc join_chain_after {chains flop previous} {
  set block [ord::get_db_block]
  set index [lsearch -exact [lmap chain $chains {expr {$previous in $chain}}] 1]
  set chain [lindex $chains $index]
  set position [lsearch -exact $chain $previous]
  set before [$block findInst $previous]
  if {$position + 1 < [llength $chain]} {
    set after [[$block findInst [lindex $chain $position+1]] findITerm SCD]
  } else {
    set after [[$block findInst scan_out_gate_$index] findITerm A]
  }
  set link [$after getNet]
  set source [eco::driver_iterm $link]
  while {$source ne {} && [eco::kind [[[$source getInst] getMaster] getName]] eq "buffer"} {
    set source [eco::driver_iterm [[[$source getInst] findITerm A] getNet]]
  }
  if {$source eq {} || [$source getInst] ne $before} {
    error "eco: chain $index does not run from $previous to [[$after getInst] getName]"
  }
  [$flop findITerm SCD] connect $link
  $after disconnect
  $after connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCE] connect [[$before findITerm SCE] getNet]
  lset chains $index [linsert $chain $position+1 [$flop getName]]
  return $chains
}

set taken {}
set joined {}
foreach register {shadow active} {
  lassign [centre [dict get $served $register]] x y
  set best {}
  foreach name [lsort [dict keys $leaves]] {
    if {$name in $taken} continue
    set driver [[eco::driver_iterm [$block findNet $name]] getInst]
    if {[[$driver getMaster] getName] ne $clock_tree_buffer} continue
    set registers [dict get $leaves $name]
    set inst [nearest $registers [list $x $y]]
    lassign [$inst getLocation] other_x other_y
    set key [list [llength $registers] [expr {abs($other_x - $x) + abs($other_y - $y)}]]
    if {$best eq {} || [lindex $key 0] < [lindex $best 0 0] ||
        [lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1]} {
      set best [list $key $name $inst $driver]
    }
  }
  if {$best eq {}} {
    error "eco: no leaf of [$config_gate getName] driven by $clock_tree_buffer for the $register threshold"
  }
  lassign $best key name leaf driver
  lappend taken $name
  puts "eco: $register threshold beside [$leaf getName], on the leaf of [$driver getName] ([lindex $key 0] registers)"
  set previous [chain_neighbour $chains $leaf $joined]
  lappend joined [lindex $previous 0]
  puts "eco: $register threshold in chain [lindex $previous 0] after [lindex $previous 1]"
  foreach flop [dict values [dict get $threshold $register]] {
    $flop setLocation {*}[$leaf getLocation]
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect [eco::pin_net $leaf CLK]
    set chains [join_chain_after $chains $flop [lindex $previous 1]]
    set previous [list [lindex $previous 0] [$flop getName]]
    lappend flops $flop
  }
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
set buffered 0
foreach name [lsort -unique $wired] {
  set net [$block findNet $name]
  set driver [eco::driver_iterm $net]
  if {$driver eq {}} continue
  set sinks [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {![llength $sinks] || [llength $sinks] > 50} continue
  set middle [centre [lmap iterm $sinks {$iterm getInst}]]
  set spread 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set spread [expr {max($spread, abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1]))}]
  }
  set start [[$driver getInst] getLocation]
  set length [expr {(abs([lindex $middle 0] - [lindex $start 0]) + abs([lindex $middle 1] - [lindex $start 1])) / $dbu}]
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
