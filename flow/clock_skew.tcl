# Clock skew on extracted parasitics, sourced by the ECO before its timing repair
# The routed tree's leaves are grouped by the net that drives them, and every SRAM clock pin stands alone. An early
# group gets a chain of delay cells in front of its leaf driver (or its SRAM pin), placed beside it.
set skew_dbu [$block getDbUnitsPerMicron]

proc skew_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc skew_latest {sinks} {
  tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]
}

# groups
set register_groups [dict create]
set macro_groups [dict create]
foreach pin [all_registers -clock_pins] {
  if {[string match *dlclkp* [get_property [$pin instance] ref_name]]} continue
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
# early. Every group's arrival is therefore taken relative to its point's arrival before any change.
proc skew_measure {groups} {
  set arrivals {}
  dict for {name sinks} $groups {
    set late [skew_latest $sinks]
    lappend arrivals [expr {$late - [skew_arrival [skew_head $name]] + [lindex $::skew_state($name) 0]}]
  }
  return $arrivals
}

# delay cells
# Each has a first guess of what it adds at ss in front of a tap, which every round refines. Even clkbuf_16 adds
# 0.24 ns there, so a group less than about 0.2 ns early stays as it is.
set skew_cells {
  sky130_fd_sc_hd__clkbuf_16 0.24 sky130_fd_sc_hd__clkbuf_8 0.30 sky130_fd_sc_hd__clkbuf_4 0.32
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.40 sky130_fd_sc_hd__clkdlybuf4s25_1 0.55 sky130_fd_sc_hd__clkdlybuf4s50_1 0.90
}
foreach {cell delay} $skew_cells {
  set skew_cell_delay($cell) $delay
}

proc skew_balance {level groups} {
  global skew_state skew_cell_delay skew_cells skew_tolerance skew_rounds skew_target skew_dbu block skew_added
  array unset ceiling
  set names [dict keys $groups]
  foreach name $names {
    set point [expr {$level eq "macros" ? $name : [skew_point $name]}]
    # arrival at the point before any change, the point, the cells in front of it
    set skew_state($name) [list [skew_arrival $point] $point {}]
  }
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
      set shortfall [expr {$skew_target - $time}]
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
      set inst [$block findInst [file dirname $head]]
      set location [lmap value [$inst getLocation] {expr {double($value) / $skew_dbu}}]
      set buffer [get_full_name [insert_buffer -buffer_cell $chosen -load_pins [get_pins $head] \
        -location $location -buffer_name clock_skew -net_name clock_skew_net]]
      incr skew_added
      set skew_state($name) [list $origin $point [linsert $chain 0 $buffer]]
      lappend inserted [list $index $chosen $time]
    }
    if {![llength $inserted]} break
  }
}

# target
# The latest group sets the target, since no group can be made earlier here.
set skew_added 0
set latest [lmap sinks [concat [dict values $register_groups] [dict values $macro_groups]] {
  skew_latest $sinks
}]
set skew_target [tcl::mathfunc::max {*}$latest]
puts [format "skew: %d register groups, %d SRAM clock pins, %.3f to %.3f ns at ss" [dict size $register_groups] \
  [dict size $macro_groups] [tcl::mathfunc::min {*}$latest] $skew_target]

skew_balance taps $register_groups
skew_balance macros $macro_groups
puts "skew: $skew_added delay cells added"
