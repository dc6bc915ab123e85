# CI checks on the globally placed block, in the mode given by MODE
set stage_input $::env(BUILD_DIR)/4_place_global.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# constraints that match nothing
foreach line [split $sdc_messages \n] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    fail "constraints/$mode.sdc: $line"
  }
}

# unconstrained endpoints, clocks and loops
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup [string trim [utl::redirectStringEnd]]
if {$setup ne ""} {
  fail "check_setup in $mode:\n$setup"
}

# macros inside the core, on the manufacturing grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# legal placement once the cells are legalised in this session
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
utl::redirectStringBegin
catch {check_placement -verbose} result
set placement [string trim "[utl::redirectStringEnd] $result"]
if {[regexp {ERROR|violation} $placement]} {
  fail "check_placement:\n$placement"
}

# supplies
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net} result]} {
    fail "check_power_grid $net: $result"
  }
}

if {$failures} {
  puts "ci checks: $failures failed in $mode"
  exit 1
}
puts "ci checks: passed in $mode"
