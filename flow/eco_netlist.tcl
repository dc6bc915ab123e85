# Patches for the functional ECOs, sourced by each ECO script after flow/open.tcl
# An ECO's changed logic is a small module of its own, synthesized alone and inserted where its inputs can be
# taken from the routed database: register outputs, or gate outputs that are first found by simulation and then
# proved by Yosys to carry the function. Its outputs re-drive chosen pins, and the old logic stays in place.

namespace eval eco {
  variable directions
  array set directions {}
  variable functions
  array set functions {}
  variable leaves
  array set leaves {}
  variable width 8192
  # a fixed seed, so that every run of the stage makes the same choices
  expr {srand(1)}
  variable db_values
  array set db_values {}
  variable wires [dict create]
}

proc eco::base {master} {
  regsub {_\d+$} [regsub {^sky130_fd_sc_hd__} $master {}] {} base
  return $base
}

proc eco::kind {master} {
  if {![string match sky130_fd_sc_hd__* $master]} {
    return sequential
  }
  set base [eco::base $master]
  if {[regexp {^(s?df|s?edf|s?dlclkp|dlx|dlr)} $base]} {
    return sequential
  }
  if {[regexp {^(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)$} $base]} {
    return buffer
  }
  if {$base eq "conb"} {
    return tie
  }
  return gate
}

proc eco::direction {master pin} {
  variable directions
  if {![info exists directions($master/$pin)]} {
    set mterm "NULL"
    set cell [[ord::get_db] findMaster $master]
    if {$cell ne "NULL"} {
      set mterm [$cell findMTerm $pin]
    }
    if {$mterm eq "NULL" && $cell ne "NULL"} {
      set mterm [$cell findMTerm [string map {[ \\[ ] \\]} $pin]]
    }
    if {$mterm eq "NULL"} {
      error "eco: no pin $pin on $master"
    }
    set directions($master/$pin) [$mterm getIoType]
  }
  return $directions($master/$pin)
}

proc eco::net_name {token} {
  return [string trimleft [string trim $token] "\\"]
}

# Database names escape the brackets of names that the netlist writes as escaped identifiers.
proc eco::db_name {name} {
  if {[regexp {^_\d+_$} $name]} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

# Reads a mapped netlist from Yosys into arrays of the namespace, under a tag
proc eco::read_netlist {tag file} {
  upvar #0 eco::${tag}_master master eco::${tag}_pins pins eco::${tag}_driver driver eco::${tag}_outputs outputs \
    eco::${tag}_loads loads
  array unset master
  array unset pins
  array unset driver
  array unset loads
  set outputs {}
  set in [open $file]
  set text [read $in]
  close $in

  foreach {- direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] {
    set bits [list $name]
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      set bits {}
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
    foreach bit $bits {
      if {$direction eq "input"} {
        set driver($bit) [list port $bit]
      } else {
        lappend outputs $bit
      }
    }
  }

  foreach chunk [split [string map [list ");\n" "\x01"] $text] "\x01"] {
    set last [string last ";\n" $chunk]
    if {$last >= 0} {
      set chunk [string range $chunk [expr {$last + 2}] end]
    }
    if {![regexp {^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)$} $chunk -> cell inst body]} continue
    if {$cell in {module endmodule wire input output assign}} continue
    set inst [eco::net_name $inst]
    set master($inst) $cell
    set connections {}
    foreach {- pin value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set value [string trim $value]
      if {[regexp {^\{(.*)\}$} $value -> items]} {
        set items [split $items ","]
        set width [llength $items]
        set bit $width
        foreach item $items {
          incr bit -1
          lappend connections "$pin\[$bit\]" [eco::net_name $item]
        }
      } elseif {$value ne ""} {
        lappend connections $pin [eco::net_name $value]
      }
    }
    set pins($inst) $connections
    foreach {pin net} $connections {
      if {[eco::direction $cell $pin] eq "OUTPUT"} {
        set driver($net) [list $inst $pin]
      } else {
        lappend loads($net) $inst $pin
      }
    }
  }
}

# Cell functions from the Liberty, as procedures on simulation words
proc eco::read_functions {liberty} {
  variable functions
  set in [open $liberty]
  set text [read $in]
  close $in
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
  set starts [lmap {whole name} $starts {list [lindex $whole 0] [string range $text {*}$name]}]
  lappend starts [list [string length $text] {}]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    lassign [lindex $starts $index] from cell
    set to [lindex $starts $index+1 0]
    set body [string range $text $from $to]
    foreach {- pin function} [regexp -all -inline {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"} $body] {
      set base [eco::base $cell]
      if {[info exists functions($base/$pin)]} continue
      set inputs [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $function]]
      set code [regsub -all {!\s*([A-Za-z_]\w*)} $function {($mask ^ $\1)}]
      set code [regsub -all {(^|[^$\w])([A-Za-z_]\w*)} $code {\1$\2}]
      set functions($base/$pin) $inputs
      proc ::eco::function_$base/$pin [concat $inputs mask] "expr {$code}"
    }
  }
}

# Random simulation words for a leaf, the same in every netlist. A quarter of the bits are even, and the rest
# come in groups that are mostly low or mostly high, down to one in 512, so that wide compares, zero tests and
# the boundaries of a clamp also take both values.
proc eco::leaf_value {key} {
  variable leaves
  variable width
  if {![info exists leaves($key)]} {
    set words {}
    foreach {operation depth} {and 1 and 1 and 3 or 3 and 6 or 6 and 9 or 9} {
      for {set word 0} {$word < $width / 256} {incr word} {
        set value [expr {int(rand() * 0x100000000)}]
        for {set step 1} {$step < $depth} {incr step} {
          if {$operation eq "and"} {
            set value [expr {$value & int(rand() * 0x100000000)}]
          } else {
            set value [expr {$value | int(rand() * 0x100000000)}]
          }
        }
        lappend words [format %08x $value]
      }
    }
    set leaves($key) [expr "0x[join $words {}]"]
  }
  return $leaves($key)
}

# Scan flop for a plain one, as the flow's scan replacement picks it
proc eco::scan_master {master} {
  if {![regexp {^sky130_fd_sc_hd__df(xtp|rtp|stp)_(\d)$} $master -> family drive]} {
    error "eco: no scan flop for $master"
  }
  return sky130_fd_sc_hd__sdf${family}_$drive
}

# Places each new cell at the mean of the cells and ports that it connects to, new cells by their last estimate.
# On nets of more than 20 pins (reset, scan enable) only the new cells count.
proc eco::place_near {insts} {
  set placed [dict create]
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wide [expr {[llength [$net getITerms]] > 20}]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ($wide && $neighbour ni $insts)} continue
          if {[dict exists $placed $neighbour]} {
            lassign [dict get $placed $neighbour] x y
          } elseif {$neighbour ni $insts && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
            lassign [$neighbour getLocation] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
      if {[llength $xs]} {
        dict set placed $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      }
    }
  }
  foreach inst $insts {
    if {![dict exists $placed $inst]} {
      error "eco: nothing to place [$inst getName] by"
    }
    $inst setLocation {*}[dict get $placed $inst]
    $inst setPlacementStatus PLACED
  }
}

# Scan chains as the flow's chain report lists them, chain by chain
proc eco::read_chains {file} {
  set chains {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^chain (\d+) (\d+) (.*)$} $line -> index length names]} {
      set names [split $names " "]
      if {[llength $names] != $length} {
        error "eco: chain $index lists [llength $names] flops for $length"
      }
      lappend chains $names
    }
  }
  close $in
  return $chains
}

proc eco::write_chains {file chains} {
  set out [open $file w]
  set index 0
  foreach chain $chains {
    puts $out "chain $index [llength $chain] [join $chain]"
    incr index
  }
  close $out
}

# Puts a new scan flop into the shortest chain right after that chain's nearest flop, so every flop that was
# already there keeps its order. A synchroniser's first stage keeps its follower, so the flop never goes after one.
proc eco::join_chain {chains flop} {
  set block [ord::get_db_block]
  set shortest [tcl::mathfunc::min {*}[lmap chain $chains {llength $chain}]]
  lassign [$flop getLocation] x y
  set best {}
  set index 0
  foreach chain $chains {
    if {[llength $chain] == $shortest} {
      set position 0
      foreach name $chain {
        set inst [$block findInst $name]
        lassign [$inst getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        set data [[$inst findITerm D] getNet]
        set tied [expr {$data ne "NULL" && [llength [lmap iterm [$data getITerms] {
          if {[$iterm isOutputSignal] && [eco::kind [[[$iterm getInst] getMaster] getName]] eq "tie"} {set iterm} else continue
        }]]}]
        if {!$tied && ($best eq {} || $distance < [lindex $best 0])} {
          set best [list $distance $index $position]
        }
        incr position
      }
    }
    incr index
  }
  lassign $best - index position
  set chain [lindex $chains $index]
  set before [$block findInst [lindex $chain $position]]

  # the pin that took the earlier flop's output in the chain: the next flop's scan input, or the scan_out gate
  # Hold buffers on the way stay ahead of the new flop.
  if {$position + 1 < [llength $chain]} {
    set after [[$block findInst [lindex $chain $position+1]] findITerm SCD]
  } else {
    set after [[$block findInst scan_out_gate_$index] findITerm A]
  }
  set link [$after getNet]
  set source [eco::driver_iterm $link]
  while {$source ne {} && [eco::kind [[[$source getInst] getMaster] getName]] eq "buffer"} {
    set source [eco::driver_iterm [[[$source getInst] findITerm A] getNet]]
  }
  if {$source eq {} || [$source getInst] ne $before} {
    error "eco: chain $index does not run from [$before getName] to [[$after getInst] getName]"
  }
  [$flop findITerm SCD] connect $link
  $after disconnect
  $after connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCE] connect [[$before findITerm SCE] getNet]
  lset chains $index [linsert $chain $position+1 [$flop getName]]
  return $chains
}

# Signal nets with two pins or more and neither wires nor global routes
proc eco::open_nets {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend result $net
    }
  }
  return $result
}

# taps
# Registers whose instance names match a pattern with one index group, as a dict from index to instance
proc eco::registers_by_index {pattern} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[regexp "^$pattern\$" $name -> index] && [eco::kind [[$inst getMaster] getName]] eq "sequential"} {
      dict set result $index $inst
    }
  }
  return $result
}

proc eco::pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco::driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Simulation word of a database net, with a fresh random word at every register, macro, port and undriven net
proc eco::db_value {net} {
  variable db_values
  variable functions
  variable width
  set mask [expr {(1 << $width) - 1}]
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set id [$current getId]
    if {[info exists db_values($id)]} {
      set stack [lreplace $stack[set stack {}] end end]
      continue
    }
    set source [eco::driver_iterm $current]
    set leaf {}
    if {$source eq {}} {
      set leaf "net [$current getName]"
    } else {
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      set pin [[$source getMTerm] getName]
      set kind [eco::kind $master]
      if {$kind eq "sequential"} {
        set leaf "leaf [$inst getName] $pin"
      } elseif {$kind eq "tie"} {
        set db_values($id) [expr {$pin eq "HI" ? $mask : 0}]
        set stack [lreplace $stack[set stack {}] end end]
        continue
      }
    }
    if {$leaf ne {}} {
      set db_values($id) [eco::leaf_value $leaf]
      set stack [lreplace $stack[set stack {}] end end]
      continue
    }
    set inputs [dict create]
    set missing {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set input [$iterm getNet]
      if {$input eq "NULL"} continue
      if {[info exists db_values([$input getId])]} {
        dict set inputs [[$iterm getMTerm] getName] $db_values([$input getId])
      } else {
        lappend missing $input
      }
    }
    if {[llength $missing]} {
      lappend stack {*}$missing
      continue
    }
    if {$kind eq "buffer"} {
      set db_values($id) [lindex [dict values $inputs] 0]
    } else {
      set base [eco::base $master]
      set arguments [lmap input $functions($base/$pin) {dict get $inputs $input}]
      set db_values($id) [eco::function_$base/$pin {*}$arguments $mask]
    }
    set stack [lreplace $stack[set stack {}] end end]
  }
  return $db_values([$net getId])
}

proc eco::register_value {inst {pin Q}} {
  return [eco::leaf_value "leaf [$inst getName] $pin"]
}

# Sum of two lists of words, least significant bit first
proc eco::add_words {a b} {
  set carry 0
  set sum {}
  foreach x $a y $b {
    lappend sum [expr {$x ^ $y ^ $carry}]
    set carry [expr {($x & $y) | ($x & $carry) | ($y & $carry)}]
  }
  return $sum
}

# Combinational nets of the fan-in cones of the given nets, up to registers, macros and ports
proc eco::cone_nets {nets} {
  set seen [dict create]
  set result {}
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lreplace $queue[set queue {}] end end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set source [eco::driver_iterm $net]
    if {$source eq {}} continue
    set inst [$source getInst]
    if {[eco::kind [[$inst getMaster] getName]] in {sequential tie}} continue
    lappend result $net
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $result
}

# A net among the candidates that carries the word or its inverse, a gate output before a buffer's, as
# {net inverted}
proc eco::find_tap {candidates word} {
  variable width
  set mask [expr {(1 << $width) - 1}]
  set best {}
  foreach net $candidates {
    set value [eco::db_value $net]
    if {$value == $word} {
      set inverted 0
    } elseif {$value == ($word ^ $mask)} {
      set inverted 1
    } else {
      continue
    }
    set rank [expr {[eco::kind [[[[eco::driver_iterm $net] getInst] getMaster] getName]] eq "buffer"}]
    if {$best eq {} || $rank < [lindex $best 0]} {
      set best [list $rank $net $inverted]
    }
  }
  if {$best eq {}} {
    return {}
  }
  return [lrange $best 1 2]
}

# Proves with Yosys that each tap carries its function. A tap is {net inverted expression}, the expression in
# Verilog over the wires that eco::wire names. The taps' fan-in cones are written out as gates, and a proof that
# fails or is not reached stops the stage.
proc eco::prove_taps {taps file} {
  global corner_lib
  variable wires
  set inner [dict create]
  set body [dict create]
  set checks {}
  set nets [lmap tap $taps {lindex $tap 0}]
  foreach net [eco::cone_nets $nets] {
    dict set inner [$net getId] 1
    set inst [[eco::driver_iterm $net] getInst]
    if {[dict exists $body [$inst getName]]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      lappend connections ".[[$iterm getMTerm] getName]\([eco::wire $other]\)"
    }
    dict set body [$inst getName] "  [[$inst getMaster] getName] g[$inst getId] ([join $connections {, }]);"
  }
  set index 0
  foreach tap $taps {
    lassign $tap net inverted expression
    set wire [eco::wire $net]
    lappend checks "  assign check\[$index\] = [expr {$inverted ? "{~$wire}" : $wire}] == ($expression);"
    incr index
  }
  set ports [lmap {id name} $wires {if {[dict exists $inner $id]} continue else {set name}}]
  set out [open $file w]
  puts $out "module taps ([join $ports {, }], check);"
  foreach port $ports {
    puts $out "  input $port;"
  }
  puts $out "  output \[[expr {$index - 1}]:0\] check;"
  foreach id [dict keys $inner] {
    puts $out "  wire n$id;"
  }
  puts $out [join [dict values $body] "\n"]
  puts $out [join $checks "\n"]
  puts $out "endmodule"
  close $out
  set log [file rootname $file].log
  catch {exec yosys -q -l $log -p "read_liberty -ignore_miss_func $corner_lib(ss); read_verilog $file; \
    hierarchy -top taps; flatten; sat -prove check [format %d [expr {(1 << $index) - 1}]] -set-def-inputs -timeout 600"}
  set in [open $log]
  set text [read $in]
  close $in
  if {![string match "*SAT proof finished - no model found: SUCCESS!*" $text] || [string match "*TIMEOUT*" $text]} {
    error "eco: the taps are not proved, see $log"
  }
  puts "eco: [llength $taps] taps proved over [dict size $body] gates"
}

# Verilog wire for a database net in a proof
proc eco::wire {net} {
  variable wires
  dict set wires [$net getId] n[$net getId]
  return n[$net getId]
}

# Synthesizes a patch module, for delay with the flow's mapping script or for area, and inserts its gates. Inputs
# maps each input bit (name[index]) to a database net, and the result maps each output bit to the net that now
# carries it.
proc eco::insert_patch {source top parameters inputs build {mapping delay}} {
  global corner_lib dont_use_cells tie_cell
  variable prefix
  variable added
  set block [ord::get_db_block]
  set netlist $build/${top}.v
  set dont_use [join [lmap cell $dont_use_cells {list -dont_use $cell}]]
  set settings {}
  foreach {name value} $parameters {
    append settings "chparam -set $name $value $top; "
  }
  # The flow's script maps for delay and buffers. Area mapping leaves the buffering to the placed repair, which
  # sees the wires.
  set abc "abc -script +strash\;dch\;amap\;topo -liberty $corner_lib(ss) $dont_use"
  if {$mapping eq "delay"} {
    set abc "abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $corner_lib(ss) $dont_use \
      -constr $build/${top}_abc.constr -D [expr {int([get_property [get_clocks clk] period] * 1000)}]"
  }
  set constraints [open $build/${top}_abc.constr w]
  puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
  puts $constraints "set_load 5"
  close $constraints
  if {[catch {exec yosys -q -l $build/${top}_synth.log -p "read_liberty -lib $corner_lib(ss); read_verilog -sv $source; \
      $settings hierarchy -check -top $top; synth -flatten -top $top -run :fine; opt -full; \
      techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v; opt -fast; \
      $abc; opt_clean -purge; \
      hilomap -singleton -hicell [lrange $tie_cell 0 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]; \
      check -assert -mapped; stat -liberty $corner_lib(ss); write_verilog -noattr -noexpr -nohex -nodec $netlist" \
      >@ stdout 2>@ stderr} message]} {
    error "eco: synthesis of $top failed ($message)"
  }
  eco::read_netlist patch $netlist
  upvar #0 eco::patch_master master eco::patch_pins pins eco::patch_driver driver eco::patch_outputs outputs

  # nets of the patch
  set in [open $netlist]
  set text [read $in]
  close $in
  set aliases [dict create]
  foreach {- left right} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
    dict set aliases [eco::net_name $left] [eco::net_name $right]
  }
  set nets [dict create]
  foreach {bit net} $inputs {
    dict set nets $bit $net
  }
  foreach inst [lsort [array names master]] {
    foreach {pin name} $pins($inst) {
      if {[dict exists $nets $name] || [regexp {^1'b[01]$} $name]} continue
      dict set nets $name [odb::dbNet_create $block "${prefix}_[string map {[ _ ] {}} $name]"]
    }
  }
  foreach {left right} $aliases {
    if {![dict exists $nets $right]} {
      error "eco: $top output $left follows $right, which has no net"
    }
    dict set nets $left [dict get $nets $right]
  }

  # gates
  foreach inst [lsort [array names master]] {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master($inst)] "${prefix}_[string map {[ _ ] {}} $inst]"]
    foreach {pin name} $pins($inst) {
      if {[regexp {^1'b[01]$} $name]} {
        error "eco: $top has a constant on $inst/$pin"
      }
      [$gate findITerm $pin] connect [dict get $nets $name]
    }
    lappend added $gate
  }
  set result [dict create]
  foreach bit $outputs {
    if {![dict exists $nets $bit]} {
      error "eco: $top output $bit is not driven"
    }
    dict set result $bit [dict get $nets $bit]
  }
  puts "eco: $top inserted, [llength [array names master]] gates"
  return $result
}

# Registers, macros and ports that a pin's signal reaches through logic, by instance name
proc eco::reached {net} {
  set seen [dict create]
  set result [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue end]
    set queue [lreplace $queue[set queue {}] end end]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      dict set result "port [$bterm getName]" 1
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[eco::kind [[$inst getMaster] getName]] eq "sequential"} {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          dict set result [$inst getName] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $result]
}

# Moves the loads of a net (or the given pins of it) that reach only registers matching the pattern to a new net.
# A buffer or inverter that also feeds other logic gets a copy on the new net for its share of the loads. Returns
# the moved pins.
proc eco::move_loads {net new_net pattern {iterms {}}} {
  variable prefix
  variable added
  set block [ord::get_db_block]
  set moved {}
  if {![llength $iterms]} {
    set iterms [$net getITerms]
  }
  foreach iterm $iterms {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set kind [eco::kind $master]
    if {$kind eq "sequential" || [string match *diode* $master]} continue
    set output {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output [$other getNet]
      }
    }
    if {$output eq {} || $output eq "NULL"} continue
    set reach [eco::reached $output]
    set inside [lsearch -all -inline -regexp $reach $pattern]
    if {[llength $inside] == 0} continue
    if {[llength $inside] == [llength $reach]} {
      $iterm disconnect
      $iterm connect $new_net
      lappend moved [$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    set base [eco::base $master]
    if {$kind ne "buffer" && ![regexp {^(inv|clkinv)$} $base]} {
      error "eco: [$inst getName] ($master) feeds both sides"
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "${prefix}_copy_[string map {\\[ _ \\] _ . _} [$inst getName]]"]
    lappend added $copy
    set copy_net [odb::dbNet_create $block "[$copy getName]_out"]
    foreach pin [$copy getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
        $pin connect $new_net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $copy_net
      }
    }
    lappend moved {*}[eco::move_loads $output $copy_net $pattern]
  }
  return $moved
}

# Sizes and buffers the new cells for slew and setup. The nets that they connect to are free too, with every cell
# on them, so a weak old driver of a net that now reaches a new cell can be sized up. Everything else is held,
# and so are the clock, reset and scan enable.
proc eco::repair_patch {margin} {
  variable added
  set block [ord::get_db_block]
  set free [dict create]
  foreach inst $added {
    dict set free $inst 1
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 50} {
        continue
      }
      dict set free $net 1
      foreach other [$net getITerms] {
        dict set free [$other getInst] 1
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $free $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $free $net] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [llength [$block getInsts]]
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 10
  # Sizing only: pin swaps, clones and load splits connect to the held nets around the change (ODB-0373 on run
  # r6's layout), and the timing round on the extraction that follows the change's routing does the rest.
  repair_timing -setup -setup_margin $margin -sequence sizeup -repair_tns 100
  foreach object $held {
    $object setDoNotTouch 0
  }
  puts "eco: timing repair added [expr {[llength [$block getInsts]] - $before}] cells"
}
