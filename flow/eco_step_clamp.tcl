# ECO 1, step clamp: eco/eco1/patch.v synthesized on its own and inserted at taps of revision A's routed database
# ECO_START is the routed database. BUILD_DIR receives the ECO's database and chain report.
set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/open.tcl
source flow/eco_netlist.tcl
set_thread_count 4
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells $repair_dont_use]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set eco::prefix eco1
set eco::added {}
eco::read_functions $corner_lib(ss)

# registers at the taps
set steer [eco::registers_by_index {steer_step\[(\d+)\]_reg}]
set axial_sum [eco::registers_by_index {u_refine\.axial_sum\[(\d+)\]_reg}]
set angle [eco::registers_by_index {final_angle\[(\d+)\]_reg}]
set fraction [eco::registers_by_index {read_fraction\[(\d+)\]_reg}]
set shift [dict merge $fraction [eco::registers_by_index {u_refine\.shift\[(\d+)\]_reg}]]
set result [eco::registers_by_index {result_axial\[(\d+)\]_reg}]
set seed [eco::registers_by_index {u_tracker\.seed\[(\d+)\]_reg}]
set zero [$block findInst final_zero_reg]
set load [$block findInst result_load_reg]
foreach {name count} {steer 14 axial_sum 24 angle 22 shift 12 result 16 seed 16} {
  if {[dict size [set $name]] != $count} {
    error "eco: [dict size [set $name]] registers of $name, expected $count"
  }
}
if {$zero eq "NULL" || $load eq "NULL"} {
  error "eco: final_zero_reg or result_load_reg is missing"
}

# mean term taps
# The axial sum's next value (bits 10 to 23) is taken from the gates that already compute it. Each tap is found
# by simulation and then proved.
set mask [expr {(1 << $eco::width) - 1}]
set zero_word [eco::register_value $zero]
set sum_words {}
set angle_words {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend sum_words [eco::register_value [dict get $axial_sum $bit]]
  set angle_bit [eco::register_value [dict get $angle [expr {min($bit, 21)}]]]
  lappend angle_words [expr {$bit == 7 ? $zero_word | ($angle_bit & ~$zero_word & $mask) : $angle_bit & ~$zero_word & $mask}]
}
set next_words [eco::add_words $sum_words $angle_words]

set sum_wires [lmap bit [lsort -integer -decreasing [dict keys $axial_sum]] {eco::wire [eco::pin_net [dict get $axial_sum $bit] Q]}]
set angle_wires [lmap bit [lsort -integer -decreasing [dict keys $angle]] {eco::wire [eco::pin_net [dict get $angle $bit] Q]}]
set sign [lindex $angle_wires 0]
set next_expression "{[join $sum_wires {, }]} + ([eco::wire [eco::pin_net $zero Q]] ? 24'd128 : {$sign, $sign, [join $angle_wires {, }]})"

set ends {}
foreach registers [list $axial_sum $result $seed] {
  foreach inst [dict values $registers] {
    lappend ends [eco::pin_net $inst D]
  }
}
set candidates [eco::cone_nets $ends]
set taps {}
set mean_inverted 0
for {set bit 10} {$bit < 24} {incr bit} {
  set tap [eco::find_tap $candidates [lindex $next_words $bit]]
  if {$tap eq {}} {
    error "eco: no net carries bit $bit of the axial sum's next value"
  }
  lassign $tap net inverted
  puts "eco: axial sum bit $bit taken from [$net getName][expr {$inverted ? " (inverted)" : ""}]"
  lappend taps [list $net $inverted "(($next_expression) >> $bit) & 24'd1"]
  set mean_inverted [expr {$mean_inverted | ($inverted << ($bit - 10))}]
}
eco::prove_taps $taps $build/reports/eco_taps.v

# Every cell that was placed before stays where it is.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# patch
set inputs {}
foreach bit [dict keys $steer] {
  lappend inputs steer_step\[$bit\] [eco::pin_net [dict get $steer $bit] Q]
}
for {set bit 10} {$bit < 24} {incr bit} {
  lappend inputs axial_mean_tap\[[expr {$bit - 10}]\] [lindex $taps $bit-10 0]
}
foreach bit [dict keys $shift] {
  lappend inputs shift\[$bit\] [eco::pin_net [dict get $shift $bit] Q]
}
lappend inputs result_load [eco::pin_net $load Q]
foreach bit [dict keys $result] {
  lappend inputs result_axial_d\[$bit\] [eco::pin_net [dict get $result $bit] D]
  lappend inputs seed_d\[$bit\] [eco::pin_net [dict get $seed $bit] D]
}
set loads [dict create]
foreach bit [dict keys $steer] {
  set net [eco::pin_net [dict get $steer $bit] Q]
  dict set loads $bit [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
}
set outputs [eco::insert_patch eco/eco1/patch.v eco1_patch [list MEAN_INVERTED $mean_inverted] $inputs $build]

# The limited step replaces z12 wherever the shift update reads it. The CORDIC keeps the register outputs.
set moved {}
foreach bit [dict keys $steer] {
  set net [eco::pin_net [dict get $steer $bit] Q]
  set limited [dict get $outputs step_limited\[$bit\]]
  if {$limited eq $net} continue
  lappend moved {*}[eco::move_loads $net $limited {^(u_refine\.|read_fraction|u_warp\.)} [dict get $loads $bit]]
}
puts "eco: the limited step drives [llength $moved] pins ([join $moved {, }])"
foreach bit [dict keys $result] {
  foreach {registers port} [list $result result_axial_next $seed seed_next] {
    set iterm [[dict get $registers $bit] findITerm D]
    $iterm disconnect
    $iterm connect [dict get $outputs $port\[$bit\]]
  }
}

# placement and timing
# Only the new cells are sized and buffered, to a margin that covers the placement estimate.
eco::place_near $eco::added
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
file copy -force $::env(ECO_CHAINS) $build/reports/scan_chains.txt
