# Text dump of a layout database for comparing two runs of the same stage
# Usage: CHECK_DB=X.odb DUMP=PREFIX openroad -exit -no_splash scripts/db_dump.tcl
# Writes PREFIX.def (write_def: instances, placement, nets and their wires, special nets), PREFIX.guides (every
# net's global-route guides, in the database's order) and PREFIX.access (every pin's preferred access points by
# layer and location). Database ids are left out: two runs may number the same objects differently.
foreach name {CHECK_DB DUMP} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
if {[catch {read_db $::env(CHECK_DB)} message] || [ord::get_db_block] eq "NULL"} {
  puts "FAIL  no database $::env(CHECK_DB): $message"
  exit 1
}
set block [ord::get_db_block]
set dump $::env(DUMP)
write_def $dump.def

set out [open $dump.guides w]
set guides 0
foreach net [$block getNets] {
  puts $out "net [$net getName] [$net getSigType] [$net getWireType]"
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $out "  [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}]\
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] jumper=[$guide isJumper] term=[$guide isConnectedToTerm]\
      congested=[$guide isCongested]"
    incr guides
  }
}
close $out

set out [open $dump.access w]
set points 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    foreach ap [$iterm getPrefAccessPoints] {
      puts $out "[$inst getName]/[[$iterm getMTerm] getName] [[$ap getLayer] getName] [$ap getPoint]"
      incr points
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach ap [$bpin getAccessPoints] {
      puts $out "[$bterm getName] [[$ap getLayer] getName] [$ap getPoint]"
      incr points
    }
  }
}
close $out
puts "dump of $::env(CHECK_DB): [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
  $guides guides, $points access points"
