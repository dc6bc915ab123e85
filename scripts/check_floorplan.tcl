# Floorplan and scan targets, checked on a placed database and the flow's settings
# Usage: openroad -exit scripts/check_floorplan.tcl, with BUILD_DIR (or CHECK_DB) and optionally SETTINGS.
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/4_place_global.odb"}]
source $settings
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# settings
check {$min_routing_layer eq "met1" && $max_routing_layer eq "met4"} \
  "signal routing on $min_routing_layer to $max_routing_layer (met1 to met4)"
check {$side_pin_layer in {met1 met2 met3 met4} && $south_pin_layer in {met1 met2 met3 met4}} \
  "pins on $side_pin_layer and $south_pin_layer, under met5"
check {abs($start_utilization - 0.44) < 1e-6 && abs($aspect_ratio - 1.6) < 1e-6 && $scan_chains == 8} \
  "settings: utilization $start_utilization, aspect $aspect_ratio, $scan_chains chains"

# outline
# The starting utilization is recorded by the floorplan step, since placement adds buffers afterwards.
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set property [odb::dbDoubleProperty_find $block start_utilization]
set utilization [expr {$property eq "NULL" ? 0 : [$property getValue]}]
check {abs($utilization - 0.44) <= 0.005} [format "starting utilization %.2f%% (44%% within 0.5)" [expr {100 * $utilization}]]
check {abs($width / $height - 1.6) <= 0.02} [format "core %.1f x %.1f um, aspect %.3f (1.6 within 0.02)" $width $height [expr {$width / $height}]]

# macros
# Expected from the plan: quadrants 0 and 1 north, 2 and 3 south, 1 and 3 east; north row mirrored about x and
# east half about y; pre macros outside, post macros beside the centre gap.
set expected_orient {0 MX 1 R180 2 R0 3 MY}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {quad\\?\[(\d)\\?\]\.u_(pre|post)} [$inst getName] -> quadrant kind
  set macro($quadrant,$kind) $inst
  set box($quadrant,$kind) [microns [$inst getBBox]]
}
check {[array size macro] == 8} "eight macros found by quadrant and kind"
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
foreach name [lsort [array names macro]] {
  lassign [split $name ,] quadrant kind
  set inst $macro($name)
  lassign $box($name) x0 y0 x1 y1
  check {[$inst getOrient] eq [dict get $expected_orient $quadrant]} "[$inst getName] orientation [$inst getOrient]"
  set on_grid [expr {abs(fmod($x0 - $core_x0 + 1e-6, $site_width)) < 2e-6 && abs(fmod($y0 - $core_y0 + 1e-6, $row_height)) < 2e-6}]
  check {$on_grid} "[$inst getName] on the placement grid"

  # pin edges: dout1 toward the band, din0 toward the strip, addr1 side group toward the centre
  foreach bus {dout1 din0 csb1} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![string match $bus* [[$iterm getMTerm] getName]]} continue
      lassign [microns [$iterm getBBox]] px0 py0 px1 py1
      set sum_x [expr {$sum_x + ($px0 + $px1) / 2}]
      set sum_y [expr {$sum_y + ($py0 + $py1) / 2}]
      incr count
    }
    set pin($bus) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set north [expr {$quadrant < 2}]
  set east [expr {$quadrant % 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set centre_x [expr {($x0 + $x1) / 2}]
  check {($north ? [lindex $pin(dout1) 1] < $centre_y : [lindex $pin(dout1) 1] > $centre_y)
      && ($north ? [lindex $pin(din0) 1] > $centre_y : [lindex $pin(din0) 1] < $centre_y)
      && ($east ? [lindex $pin(csb1) 0] < $centre_x : [lindex $pin(csb1) 0] > $centre_x)} \
    "[$inst getName] dout1 faces the band, din0 the strip, csb1 the centre"
  # The strip may grow by up to 40 um where the read-data edge moves onto the routing tiles.
  set strip [expr {$north ? $core_y1 - $y1 : $y0 - $core_y0}]
  check {$strip >= $strip_height - 1e-6 && $strip <= $strip_height + 40} [format "[$inst getName] strip %.1f um (60 to 100)" $strip]
}

# rows, channels and gap, west to east
foreach row {north south} quadrants {{0 1} {2 3}} {
  lassign $quadrants west east
  set order [list $box($west,pre) $box($west,post) $box($east,post) $box($east,pre)]
  set gaps {}
  foreach left [lrange $order 0 2] right [lrange $order 1 3] {
    lappend gaps [expr {[lindex $right 0] - [lindex $left 2]}]
  }
  lassign $gaps channel_west gap channel_east
  check {abs($channel_west - $pair_channel) <= 1 && abs($channel_east - $pair_channel) <= 1} \
    [format "$row pair channels %.2f and %.2f um" $channel_west $channel_east]
  check {abs($gap - $centre_gap) <= 1} [format "$row centre gap %.2f um" $gap]
  set gap_x($row) [list [lindex $box($west,post) 2] [lindex $box($east,post) 0]]

  # keep-outs: soft blockages over both channels and the gap's mouths, and no rows in the macro halos
  foreach {x0 x1 what} [list [lindex $box($west,pre) 2] [lindex $box($west,post) 0] "west channel" \
      [lindex $box($east,post) 2] [lindex $box($east,pre) 0] "east channel" \
      [lindex $box($west,post) 2] [lindex $box($east,post) 0] "centre gap"] {
    set blocked 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} continue
      lassign [microns [$blockage getBBox]] bx0 by0 bx1 by1
      set y_low [expr {min([lindex $box($west,pre) 1], [lindex $box($west,post) 1])}]
      set y_high [expr {max([lindex $box($west,pre) 3], [lindex $box($west,post) 3])}]
      if {$bx0 >= $x0 - 1e-6 && $bx1 <= $x1 + 1e-6 && $by1 > $y_low && $by0 < $y_high} {
        set blocked [expr {$blocked + ($bx1 - $bx0) * ($by1 - $by0)}]
      }
    }
    check {$blocked > 0} [format "$row $what has %.0f um2 of soft keep-out" $blocked]
  }
}
set halo_rows 0
foreach row [$block getRows] {
  lassign [microns [$row getBBox]] rx0 ry0 rx1 ry1
  foreach name [array names box] {
    lassign $box($name) x0 y0 x1 y1
    if {$rx0 < $x1 + $macro_halo - 0.01 && $rx1 > $x0 - $macro_halo + 0.01 && $ry0 < $y1 + $macro_halo - 0.01 && $ry1 > $y0 - $macro_halo + 0.01} {
      incr halo_rows
    }
  }
}
check {$halo_rows == 0} "no placement rows inside the $macro_halo um macro halos ($halo_rows found)"

# pin sides
set band_y0 [expr {max([lindex $box(2,pre) 3], [lindex $box(2,post) 3])}]
set band_y1 [expr {min([lindex $box(0,pre) 1], [lindex $box(0,post) 1])}]
lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  lassign [microns [lindex [[lindex $pins 0] getBoxes] 0]] px0 py0 px1 py1
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[string match in_* $name]} {
    set good [expr {$px0 <= $die_x0 + 0.01 && $py0 >= $band_y0 && $py1 <= $band_y1 && $layer eq $side_pin_layer}]
  } elseif {[string match out_* $name]} {
    set good [expr {$px1 >= $die_x1 - 0.01 && $py0 >= $band_y0 && $py1 <= $band_y1 && $layer eq $side_pin_layer}]
  } else {
    set good [expr {$py0 <= $die_y0 + 0.01 && $px0 >= [lindex $gap_x(south) 0] && $px1 <= [lindex $gap_x(south) 1]
                    && $layer eq $south_pin_layer}]
  }
  if {!$good} {
    lappend misplaced $name
  }
}
check {![llength $misplaced]} "pins: in_ west and out_ east on the band, the rest south in the centre gap ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# scan chains, traced from each scan_in through buffers to its scan_out
# The last flop reaches scan_out through an AND gate whose other input comes from scan_mode.
proc driven_by_port {net port} {
  while {$net ne "NULL"} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return 1
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {__(buf|clkbuf)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

proc next_loads {net {gated 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst 0]
    } elseif {[regexp {__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv)_\d+$} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_loads [$output getNet] $gated]
        }
      }
    } elseif {[regexp {__and2_\d+$} $master] && [[$iterm getMTerm] getName] eq "A"
        && [driven_by_port [[$inst findITerm B] getNet] scan_mode]} {
      lappend found {*}[next_loads [[$inst findITerm X] getNet] 1]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $gated]
    }
  }
  return $found
}

set scan_flops [lmap inst [$block getInsts] {if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {set inst} else continue}]
set lengths {}
set seen 0
set broken {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      lappend broken "chain $index after $length flops"
      break
    }
    lassign [lindex $loads 0] kind item gated
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        lappend broken "chain $index ends at $item"
      } elseif {!$gated} {
        lappend broken "chain $index reaches $item without the scan_mode gate"
      }
      break
    }
    set last $item
    incr length
    set net [[$item findITerm Q] getNet]
  }
  lappend lengths $length
  incr seen $length
  # a chain must not end on a synchroniser's first stage, whose D is tied
  if {$last ne ""} {
    set data [[$last findITerm D] getNet]
    foreach iterm [expr {$data eq "NULL" ? {} : [$data getITerms]}] {
      if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
        lappend broken "chain $index ends on a synchroniser's first stage [$last getName]"
      }
    }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check {![llength $broken]} "chains traced from scan_in to scan_out through the scan_mode gate ([join $broken {; }])"
check {[llength $lengths] == 8 && $seen == [llength $scan_flops]} "8 chains hold all [llength $scan_flops] scan flops ($seen traced)"
check {$longest - $shortest <= 2} "chain lengths $lengths (within 2)"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
