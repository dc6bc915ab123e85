# Feed points at the west and east ends of each met5 strap, printed as the [power] sources of signoff/dse.toml
# Usage: openroad -exit scripts/power_sources.tcl, with CHECK_DB (default build/dse/3_pdn.odb)
source flow/platform.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/dse/3_pdn.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach net {VPWR VGND} {
  set ends [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set west [$box xMin]
      set east [$box xMax]
      if {[dict exists $ends $y]} {
        lassign [dict get $ends $y] old_west old_east
        set west [expr {min($west, $old_west)}]
        set east [expr {max($east, $old_east)}]
      }
      dict set ends $y [list $west $east]
    }
  }
  if {![dict size $ends]} {
    error "no met5 straps on $net"
  }
  # Points sit 1 um inside each end that reaches the die edge. Short straps over the strips end at macros and are
  # fed through met4 only.
  set points {}
  set die [$block getDieArea]
  foreach y [lsort -integer [dict keys $ends]] {
    lassign [dict get $ends $y] west east
    if {$west <= [$die xMin] + $dbu} {
      lappend points [format {["met5", %.2f, %.2f]} [expr {double($west + $dbu) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {$east >= [$die xMax] - $dbu} {
      lappend points [format {["met5", %.2f, %.2f]} [expr {double($east - $dbu) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
