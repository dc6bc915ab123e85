# Views, corners and constraints for every OpenROAD stage
source flow/platform.tcl
source flow/settings.tcl
set build $::env(BUILD_DIR)
if {[info exists ::env(CORNERS)]} {
  set flow_corners $::env(CORNERS)
}
set_thread_count $thread_count

# run-time SRAM views
# The kit's Liberty gives addr0, addr1 and wmask0 a 0.04 ns transition limit that no driver meets at ss, and repair
# stops on it. The flow reads a copy without it, and the SDC's own limit holds those pins.
# Each corner gets its own copy under its own library name, since one library can't be read into two corners.
file mkdir $build/views
foreach master $sram_masters {
  set in [open $sram_dir/lib/${master}_TT_1p8V_25C.lib]
  set text [read $in]
  close $in
  regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text {} text
  foreach corner $flow_corners {
    set out [open $build/views/${master}_$corner.lib w]
    puts -nonewline $out [regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)"]
    close $out
  }
}

# The SRAM LEFs give their inputs no gate area, so the antenna checker would pass any net into them. The flow
# reads copies that give each input pin 0.06 um2, which lets antenna repair protect those nets.
foreach master $sram_masters {
  set in [open $sram_dir/lef/$master.lef]
  set text [read $in]
  close $in
  regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text
  set out [open $build/views/$master.lef w]
  puts -nonewline $out $text
  close $out
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $build/views/$master.lef
}

define_corners {*}$flow_corners
foreach corner $flow_corners {
  read_liberty -corner $corner $corner_lib($corner)
  foreach master $sram_masters {
    read_liberty -corner $corner $build/views/${master}_$corner.lib
  }
}

if {[info exists stage_input] && [file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} elseif {[info exists stage_input]} {
  read_verilog $stage_input
  link_design $::env(TOP)
}

if {[info exists stage_input]} {
  # The SDC's messages are kept, so the CI check can fail on a name that matches nothing.
  if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
  }
  utl::teeStringBegin
  read_sdc constraints/$mode.sdc
  set sdc_messages [utl::teeStringEnd]
  # Without a fanout limit, slew repair strings the scan enable's loads into one chain of buffers 20 deep.
  set_max_fanout $max_fanout [current_design]
  source $kit_dir/setRC.tcl
  # Placement estimates use met2's resistance with 1.5 times its capacitance. On the last layout the global routes
  # carried 1.7 times the wire capacitance of the met2 estimate (median 1.85 over 693 nets), so repair before
  # routing aimed at delays that routing then missed.
  set_wire_rc -signal -resistance 8.929e-04 -capacitance 2.0e-04
  # Clock wires run across on met3 and up and down on met4, as the global router lays them. The estimate reads them
  # only on nets marked as clock nets, which the clock tree stage does for every net of its tree.
  set_wire_rc -clock -h_resistance 1.567e-04 -h_capacitance 2.14962e-04 \
    -v_resistance 1.567e-04 -v_capacitance 1.48128e-04
}
