# Clock skew on extracted parasitics, sourced by each ECO round before its timing repair
# The routed tree's leaves are grouped by the net that drives them, and every SRAM clock pin stands alone. An early
# group gets a chain of delay cells in front of its leaf driver (or its SRAM pin), placed beside it. In a later
# round, a group that an earlier round's cells made late has one of them swapped for a faster cell.
# On run r3's routed database, a first round's groups came out within 0.05 ns of what the step expected from its
# own cells, but the nets above them, routed again, moved their arrivals by -0.10 to +0.12 ns. So every skew round
# but the last aims skew_early below the target, and leaves the rest to the next round's fresh extraction.
set skew_dbu [$block getDbUnitsPerMicron]
set skew_last [expr {$round >= $skew_eco_rounds}]
set skew_early [expr {$skew_last ? 0.0 : 0.10}]
# nets whose wires the ECO must route again besides those of new and changed cells
set skew_reroute {}

proc skew_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc skew_latest {sinks} {
  tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]
}

# groups
set register_groups [dict create]
set macro_groups [dict create]
# all_registers counts the SRAMs' clock pins too; they are groups of their own below, and counted twice they got
# two delay cells each (run r4: the SRAM pins arrived 0.2 to 0.45 ns after the registers).
foreach pin [all_registers -clock_pins] {
  if {[string match *dlclkp* [get_property [$pin instance] ref_name]]} continue
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  dict lappend register_groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    dict set macro_groups [$inst getName]/$pin [get_pins [$inst getName]/$pin]
  }
}

proc skew_point {net_name} {
  set net [$::block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} break
    return [$inst getName]/$input
  }
  error "no buffer or clock gate drives clock net $net_name"
}

proc skew_head {name} {
  lassign $::skew_state($name) origin point chain
  expr {[llength $chain] ? "[lindex $chain 0]/A" : $point}
}

# A new cell's input joins an extracted net whose parasitics don't know the pin, so its arrival there reads
# early. Every group's arrival is therefore taken relative to the arrival, before any change, at the input of its
# chain's first cell (or at its point when it has no chain).
proc skew_measure {groups} {
  set arrivals {}
  dict for {name sinks} $groups {
    set late [skew_latest $sinks]
    lappend arrivals [expr {$late - [skew_arrival [skew_head $name]] + [lindex $::skew_state($name) 0]}]
  }
  return $arrivals
}

# replace_cell drops the parasitics of the nets on the cell, which then read as if they had no wires, so after a
# resize the extracted parasitics are read again (a resized cell keeps its pins and nets).
proc skew_parasitics {} {
  foreach corner $::flow_corners {
    read_spef -corner $corner $::build/eco_${corner}_$::round.spef
  }
}

# delay cells
# Each has a first guess of what it adds at ss in front of a tap, which every round refines. The guesses are the
# means measured on extracted wires after a first round on run r3's routed database: 73 clkbuf_16 0.228 ns, 31
# clkbuf_8 0.198, 46 clkbuf_4 0.217, 28 clkdlybuf4s15 0.422 and 26 clkdlybuf4s25 0.559 (within 0.07 ns of each
# mean). Even the fastest adds 0.2 ns, so a group less early than that is left to the trim below. The delay cells
# are the variants with the stronger output (_2), as in the tree stage: the weak ones slow most when their short
# net to the tap is routed up to met3.
set skew_cells {
  sky130_fd_sc_hd__clkbuf_8 0.20 sky130_fd_sc_hd__clkbuf_4 0.22 sky130_fd_sc_hd__clkbuf_16 0.23
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.42 sky130_fd_sc_hd__clkdlybuf4s25_2 0.56 sky130_fd_sc_hd__clkdlybuf4s50_2 0.90
}
foreach {cell delay} $skew_cells {
  set skew_cell_delay($cell) $delay
}

proc skew_balance {level groups} {
  global skew_state skew_cell_delay skew_cells skew_tolerance skew_rounds skew_target skew_early skew_dbu block
  global skew_added
  array unset ceiling
  set names [dict keys $groups]
  set inserted {}
  for {set round 1} {$round <= $skew_rounds} {incr round} {
    set arrivals [skew_measure $groups]
    foreach entry $inserted {
      lassign $entry index cell before
      set name [lindex $names $index]
      set after [lindex $arrivals $index]
      set skew_cell_delay($cell) [expr {($skew_cell_delay($cell) + $after - $before) / 2}]
      if {$after > $skew_target + $skew_tolerance} {
        lassign $skew_state($name) origin point chain
        # remove_buffers with nothing named would take out every buffer, the tree's too.
        remove_buffers [get_cells [lindex $chain 0]]
        incr skew_added -1
        set skew_state($name) [list $origin $point [lrange $chain 1 end]]
        lset arrivals $index $before
        set ceiling($index) $skew_cell_delay($cell)
      }
    }
    puts [format "skew %s round %d: %d groups, %.3f to %.3f ns, target %.3f ns" $level $round [llength $names] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $skew_target]
    if {$round == $skew_rounds} break

    set inserted {}
    foreach name $names time $arrivals index [lsearch -all $names *] {
      set shortfall [expr {$skew_target - $skew_early - $time}]
      if {$shortfall <= $skew_tolerance} continue
      set chosen ""
      foreach {cell delay} $skew_cells {
        if {[info exists ceiling($index)] && $skew_cell_delay($cell) >= $ceiling($index)} continue
        if {$skew_cell_delay($cell) <= $shortfall + $skew_tolerance &&
            ($chosen eq "" || $skew_cell_delay($cell) > $skew_cell_delay($chosen))} {
          set chosen $cell
        }
      }
      if {$chosen eq ""} continue
      lassign $skew_state($name) origin point chain
      set head [skew_head $name]
      # beside the cell whose input it feeds, or at the SRAM's clock pin (a macro's origin is its corner)
      set inst [$block findInst [file dirname $head]]
      set xy [expr {[[$inst getMaster] isBlock] ? [lrange [[$inst findITerm [file tail $head]] getAvgXY] 1 2] :
        [$inst getLocation]}]
      set location [lmap value $xy {expr {double($value) / $skew_dbu}}]
      set buffer [get_full_name [insert_buffer -buffer_cell $chosen -load_pins [get_pins $head] \
        -location $location -buffer_name clock_skew -net_name clock_skew_net]]
      incr skew_added
      set skew_state($name) [list $origin $point [linsert $chain 0 $buffer]]
      lappend inserted [list $index $chosen $time]
    }
    if {![llength $inserted]} break
  }
}

# chains
# Each group's point, and the delay cells that earlier rounds put in front of it, first cell first.
proc skew_driver_of {pin} {
  foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc skew_init {name point} {
  set chain {}
  set head $point
  while 1 {
    set driver [skew_driver_of $head]
    if {$driver eq "NULL" || ![string match clock_skew* [$driver getName]]} break
    set chain [linsert $chain 0 [$driver getName]]
    set head [$driver getName]/A
  }
  # arrival before any change at the chain's input, the point, the cells in front of it
  set ::skew_state($name) [list [skew_arrival $head] $point $chain]
}

set all_groups [dict merge $register_groups $macro_groups]
dict for {name sinks} $register_groups {
  skew_init $name [skew_point $name]
}
dict for {name sinks} $macro_groups {
  skew_init $name $name
}

# what a group's chain could give back if each cell were swapped for the fastest one
proc skew_chain_delay {name} {
  set delay 0
  set fastest [tcl::mathfunc::min {*}[dict values $::skew_cells]]
  foreach cell [lindex $::skew_state($name) 2] {
    set delay [expr {$delay + $::skew_cell_delay([get_property [get_cells $cell] ref_name]) - $fastest}]
  }
  return $delay
}

# target
# No group can be made earlier than with its chain's cells at their fastest, so the latest of those sets the
# target.
set skew_added 0
set skew_reduced 0
set arrivals [skew_measure $all_groups]
set floors [lmap name [dict keys $all_groups] time $arrivals {expr {$time - [skew_chain_delay $name]}}]
set skew_target [tcl::mathfunc::max {*}$floors]
puts [format "skew: %d register groups, %d SRAM clock pins, %.3f to %.3f ns at ss, target %.3f ns" \
  [dict size $register_groups] [dict size $macro_groups] [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals] $skew_target]

# late groups
# A group later than the target has the chain cell nearest its point swapped for the faster cell that brings it
# nearest the target, one cell a round. Taking a routed cell out is not done: with the global router's incremental
# mode on, remove_buffers stopped on such a cell with GRT-0703.
proc skew_reduce {groups} {
  global skew_state skew_cell_delay skew_cells skew_tolerance skew_rounds skew_target skew_reroute skew_reduced
  set names [dict keys $groups]
  for {set round 1} {$round <= $skew_rounds} {incr round} {
    if {$round > 1} {
      skew_parasitics
    }
    set arrivals [skew_measure $groups]
    set changed 0
    foreach name $names time $arrivals {
      set excess [expr {$time - $skew_target}]
      if {$excess <= $skew_tolerance} continue
      lassign $skew_state($name) origin point chain
      if {![llength $chain]} continue
      set cell [lindex $chain end]
      set master [get_property [get_cells $cell] ref_name]
      set delay $skew_cell_delay($master)
      # options: the saving of each faster cell, and of none
      set best ""
      set best_error ""
      foreach {option guess} $skew_cells {
        if {$guess >= $delay} continue
        set error [expr {abs($excess - ($delay - $guess))}]
        if {$best_error eq "" || $error < $best_error} {
          set best $option
          set best_error $error
        }
      }
      if {$best eq ""} continue
      replace_cell $cell $best
      incr skew_reduced
      incr changed
    }
    puts [format "skew late round %d: %d cells made faster" $round $changed]
    if {!$changed} break
  }
}
skew_reduce $all_groups
puts "skew: $skew_reduced cells made faster"
if {$skew_reduced} {
  skew_parasitics
}

# trim
# The fastest delay cell adds about 0.2 ns, so a group early by less than skew_trim_below gets no cell. Its leaf
# driver is then made one size smaller at a time, which slows it by tens of picoseconds, as long as the group
# stays within the target and its sinks' slew at ss within skew_trim_slew. A driver that breaks either goes back.
# The extracted parasitics are read again before each measurement. This runs before any delay cell is added,
# whose new nets the extraction does not know.
set skew_trim_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set skew_trim_slew 0.19
set skew_trim_below 0.15
set skew_trimmed 0

proc skew_driver {sink} {
  foreach iterm [[[sta::sta_to_db_pin $sink] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A driver that also drives buffers would move the groups below them too.
proc skew_leaf_driver {driver} {
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match sky130_fd_sc_hd__*df* [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc skew_trim {groups} {
  global skew_target skew_tolerance skew_trim_sizes skew_trim_slew skew_trim_below skew_rounds skew_trimmed
  set names [dict keys $groups]
  set done {}
  for {set round 1} {$round <= $skew_rounds} {incr round} {
    skew_parasitics
    set arrivals [skew_measure $groups]
    set changed {}
    foreach name $names time $arrivals {
      set shortfall [expr {$skew_target - $time}]
      if {$name in $done || $shortfall <= $skew_tolerance || $shortfall >= $skew_trim_below} continue
      set driver [skew_driver [lindex [dict get $groups $name] 0]]
      set size [expr {$driver eq "NULL" ? -1 : [lsearch $skew_trim_sizes [[$driver getMaster] getName]]}]
      if {$size < 0 || $size == [llength $skew_trim_sizes] - 1 || ![skew_leaf_driver $driver]} {
        lappend done $name
        continue
      }
      replace_cell [$driver getName] [lindex $skew_trim_sizes $size+1]
      lappend changed [list $name $driver [lindex $skew_trim_sizes $size]]
    }
    if {![llength $changed]} break
    skew_parasitics
    set arrivals [skew_measure $groups]
    foreach entry $changed {
      lassign $entry name driver before
      set time [lindex $arrivals [lsearch $names $name]]
      set slew [tcl::mathfunc::max {*}[lmap pin [dict get $groups $name] {get_property $pin slew_max}]]
      if {$time > $skew_target + $skew_tolerance || $slew > $skew_trim_slew} {
        replace_cell [$driver getName] $before
        lappend done $name
      } else {
        incr skew_trimmed
      }
    }
    puts [format "skew trim round %d: %d drivers tried" $round [llength $changed]]
  }
  skew_parasitics
  set arrivals [skew_measure $groups]
  puts [format "skew trim: %d groups, %.3f to %.3f ns, target %.3f ns" [llength $names] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $skew_target]
}

# Only the last round trims, since a smaller driver moves its siblings too once their net is routed again.
if {$skew_last} {
  skew_trim $all_groups
  puts "skew: $skew_trimmed drivers made smaller"
}

skew_balance taps $register_groups
skew_balance macros $macro_groups
puts "skew: $skew_added delay cells added"
