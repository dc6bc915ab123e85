# Global placement, then scan chains stitched by location
set stage_input $::env(BUILD_DIR)/3_pdn.odb
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [concat $dont_use_cells $repair_dont_use]

# input and output registers at the pins
# The specification (section Timing budgets) puts the input register at the west pins with no logic ahead of it,
# and the output register at the east pins, driving them through a buffer. Placement alone drew them towards the
# rest of their logic: in run r9, 58 of the 99 input flops lay more than 200 um from their pins, up to 3.1 mm, so
# the input budget carried a wire across the block, and 23 of the 65 output flops up to 289 um. Each flop that a
# west pin drives, and each that drives an east pin, is put beside its pin on the pin's row and held there while
# global placement runs; legalization then moves it to the nearest free sites (at most 14 and 28 um from the pins
# in trial t1).
proc pin_register {bterm} {
  set net [$bterm getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]
        && ([$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "D"
          || [$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      lappend flops $inst
    }
  }
  return $flops
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(in|out)_(data\[\d+\]|valid)$} $name -> side]} continue
  set flops [pin_register $bterm]
  if {[llength $flops] == 0 && $side eq "in"} continue
  if {[llength $flops] != 1} {
    error "port $name: expected one register at the pin, found [llength $flops]"
  }
  set flop [lindex $flops 0]
  lassign [$bterm getFirstPinLocation] -> x y
  set y [expr {[$core yMin] + $row_height * int(($y - [$core yMin]) / $row_height)}]
  set x [expr {$side eq "in" ? [$core xMin] + 2 * $dbu : [$core xMax] - 2 * $dbu - [[$flop getMaster] getWidth]}]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  lappend pin_registers $flop
}
puts "[llength $pin_registers] registers at the pins"

global_placement -timing_driven -density $place_density

foreach flop $pin_registers {
  $flop setPlacementStatus PLACED
}

source flow/scan_chains.tcl

# supplies of the buffers that placement added
global_connect

write_db $build/4_place_global.odb
