# Scan chains stitched by location, sourced after global placement
# Chains start and end at their own pins on the south edge. The flops are cut into equal sectors around the pins,
# west to east, and each chain runs out through one half of its sector and back through the other.
set core [$block getCoreArea]
set origin_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set origin_y [expr {[$core yMin] / double($dbu)}]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__sdf* $master]} continue
  if {[regexp {sdf(rt|bb)n_} $master]} {
    error "[$inst getName] is a falling-edge flop, which the chains don't order yet"
  }
  lappend flops $inst
}

# A synchroniser's first stage has a constant D and feeds only the next stage, which must follow it in the chain
# so that its output still reaches one flop alone.
set follower [dict create]
foreach inst $flops {
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$data eq "NULL" || $output eq "NULL"} continue
  set constant 0
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq [lindex $tie_cell 0]} {
      set constant 1
    }
  }
  set loads [lmap iterm [$output getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {$constant && [llength $loads] == 1 && [llength [$output getBTerms]] == 0
      && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    dict set follower $inst [[lindex $loads 0] getInst]
  }
}
set followers [dict values $follower]

# units of one flop, or a first stage with its follower, by angle and distance from the pins
set units {}
foreach inst $flops {
  if {$inst in $followers} continue
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $origin_x}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $origin_y}]
  lappend units [list [expr {atan2($y, $x)}] [expr {hypot($x, $y)}] $members]
}
set units [lsort -real -decreasing -index 0 $units]

set total [llength $flops]
set chains {}
set chain {}
set count 0
foreach unit $units {
  lappend chain $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= round(double([llength $chains] + 1) * $total / $scan_chains) && [llength $chains] < $scan_chains - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

set db [ord::get_db]
set scan_mode [[$block findBTerm scan_mode] getNet]
set band 30.0
set lengths {}
set report [open $build/reports/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [lindex $chains $index]
  set half [expr {[llength $chain] / 2}]
  set order {}
  foreach part [list [lrange $chain 0 [expr {$half - 1}]] [lrange $chain $half end]] direction {increasing decreasing} {
    set rings [dict create]
    foreach unit $part {
      dict lappend rings [expr {int([lindex $unit 1] / $band)}] $unit
    }
    set turn 0
    foreach ring [lsort -integer -$direction [dict keys $rings]] {
      set sweep [expr {$turn % 2 ? "-increasing" : "-decreasing"}]
      foreach unit [lsort -real $sweep -index 0 [dict get $rings $ring]] {
        lappend order {*}[lindex $unit 2]
      }
      incr turn
    }
  }

  # stitch
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
      [$inst findITerm Q] connect $previous
    }
    incr position
  }

  # chain end to scan_out through a gate that scan_mode opens
  # The RTL ties scan_out low through a buffer on a net of the port's own name. That net and its buffer are
  # removed, or the written netlist would join the net to the port as a second driver.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [lsort -unique [list [$scan_out getNet] [$block findNet "scan_out\[$index\]"]]]
  $scan_out disconnect
  foreach net $tied {
    if {$net eq "NULL"} continue
    set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {$iterm getInst} else continue}]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] || [llength $drivers] != 1
        || ![regexp {__(buf|and2)_\d+$} [[[lindex $drivers 0] getMaster] getName]]} continue
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $net
  }
  set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_2] scan_out_gate_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  set output [odb::dbNet_create $block "scan_out\[$index\]"]
  [$gate findITerm X] connect $output
  $scan_out connect $output
  set pin [$scan_out getBBox]
  $gate setLocation [$pin xMin] [expr {[$core yMin] + 2 * [[$gate getMaster] getHeight]}]
  $gate setPlacementStatus PLACED
  puts $report "chain $index [llength $order] [join [lmap inst $order {$inst getName}]]"
  lappend lengths [llength $order]
}
close $report
puts "scan chain lengths: $lengths"

# tie cells left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $tie_cell 0]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isSpecial] || $net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
}

