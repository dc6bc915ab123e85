# Mirroring of placed cells about their vertical axis where it shortens their nets, in a fixed order
#
# OpenROAD's optimize_mirroring (installed build 26Q2) sorts the nets by half-perimeter wire length and takes them
# greedily, but nets of equal length keep the order of a table keyed by their memory address, so a tie falls one way
# or the other with the heap's layout, which a loaded machine changes (run r10's loaded repeat: one flip-flop of the
# tree stage turned S in one run and FS in the other, and every later stage followed). This procedure does the same
# greedy pass with the ties broken by net name:
#   1. each signal net with at most 100 instance pins gets the bounding box of its pins (dbNet getTermBBox); supply,
#      special and larger nets are left out, as clock nets gain nothing from mirroring;
#   2. the nets are taken longest first, equal lengths in the order of their names;
#   3. each movable core cell with a pin on the edge of such a net's box is a candidate, in the order first met;
#   4. each candidate in turn is mirrored and kept so unless the summed length of the nets on its pins grows.
# The result depends only on the database, not on the host, the thread count or the load. Trial m1 (runs/runs.rst)
# ran both on the same databases of run r10: on the placement stage's legalized cells they wrote the same database
# byte for byte (29,860 cells mirrored, 1,826,085.4 um to 1,795,860.0 um); on the tree stage's, this procedure gave
# the result that the tool gives on a loaded machine (30,119 cells, 1,894,067.9 um to 1,862,710.1 um), again byte
# for byte with the tool's run of that moment.
#
# mirror_cells returns the number of cells mirrored and logs the total half-perimeter length before and after.

namespace eval mirror {
  variable box
  variable ignore
  variable max_iterms 100
}

proc mirror::term_box {net} {
  set rect [$net getTermBBox]
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc mirror::box_length {b} {
  expr {[lindex $b 2] - [lindex $b 0] + [lindex $b 3] - [lindex $b 1]}
}

# summed length of the counted nets on a cell's pins, each pin counted once, as the tool does
proc mirror::cell_length {inst} {
  variable box
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {[info exists box($name)]} {
      set total [expr {$total + [box_length $box($name)]}]
    }
  }
  return $total
}

proc mirror::cell_nets {inst} {
  variable box
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[info exists box([$net getName])] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc mirror::flipped {orient} {
  switch -- $orient {
    R0 { return MY }
    MY { return R0 }
    MX { return R180 }
    R180 { return MX }
    R90 { return MXR90 }
    MXR90 { return R90 }
    R270 { return MYR90 }
    MYR90 { return R270 }
  }
  error "mirror: unknown orientation $orient"
}

proc mirror::total_length {block} {
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set total [expr {$total + [box_length [term_box $net]]}]
  }
  return $total
}

proc mirror_cells {} {
  array unset ::mirror::box
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # 1. boxes of the counted nets
  set entries {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] > $mirror::max_iterms} continue
    set b [mirror::term_box $net]
    set ::mirror::box([$net getName]) $b
    lappend entries [list [::mirror::box_length $b] [$net getName] $net]
  }
  # 2. longest first; lsort is stable, so the first sort by name decides ties
  set entries [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $entries]]

  # 3. candidates
  set candidates {}
  foreach entry $entries {
    lassign $entry length name net
    lassign $::mirror::box($name) x0 y0 x1 y1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isCore] || [$inst isFixed]} continue
      set avg [$iterm getAvgXY]
      if {![lindex $avg 0]} continue
      lassign $avg ok x y
      if {$x == $x0 || $x == $x1 || $y == $y0 || $y == $y1} {
        set inst_name [$inst getName]
        if {![info exists seen($inst_name)]} {
          set seen($inst_name) 1
          lappend candidates $inst
        }
      }
    }
  }

  # 4. greedy mirroring
  set before [mirror::total_length $block]
  set count 0
  foreach inst $candidates {
    set length_before [mirror::cell_length $inst]
    set nets [mirror::cell_nets $inst]
    set saved {}
    foreach net $nets {
      lappend saved [$net getName] $::mirror::box([$net getName])
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [mirror::flipped $orient]
    foreach net $nets {
      set ::mirror::box([$net getName]) [mirror::term_box $net]
    }
    if {[mirror::cell_length $inst] > $length_before} {
      $inst setLocationOrient $orient
      array set ::mirror::box $saved
    } else {
      incr count
    }
  }
  set after [mirror::total_length $block]
  puts [format "mirror: %d of %d candidates mirrored, half-perimeter length %.1f um before, %.1f um after" \
    $count [llength $candidates] [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
  return $count
}
