# Layout pictures: cell density after placement (STAGE=place), or the routing layers once routed (STAGE=route)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $::env(BUILD_DIR)/[expr {$stage eq "route" ? "final.odb" : "5_place.odb"}]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Tracks/*" visible false
if {$stage eq "route"} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  foreach layer {met2 met3 met4} {
    gui::set_display_controls "Layers/$layer" visible true
  }
} else {
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 40
  gui::set_heatmap Placement GridY 40
}

# The offscreen renderer writes an image only for an explicit area.
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 560}] $::env(BUILD_DIR)/reports/$stage.png

# An ECO's layout gets a second picture, of the area around the cells that the change inserted (ECO_PREFIX names
# them), with those cells marked.
if {[info exists ::env(ECO_PREFIX)]} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match "$::env(ECO_PREFIX)_*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "image: no cell named $::env(ECO_PREFIX)_*"
  }
  set margin [expr {20 * $dbu}]
  set eco_area [list \
    [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($dbu)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($dbu)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / double($dbu)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / double($dbu)}]]
  # Cells only, without the wires, so that the marked ones stand out.
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  select -type Inst -name "$::env(ECO_PREFIX)_*" -highlight 0
  puts "image: [llength $boxes] cells of $::env(ECO_PREFIX) in [join $eco_area { }]"
  save_image -area $eco_area -resolution [expr {max(0.05, ([lindex $eco_area 2] - [lindex $eco_area 0]) / 560)}] \
    $::env(BUILD_DIR)/reports/eco.png
}
