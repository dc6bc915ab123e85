Run r2: first routed layout
===========================

Run r2 took the RTL of commit eb3cccf (three CORDIC iterations a cycle, a 13-cycle loop) from placement through
the clock tree, global and detailed routing to a GDS, and ran the timing, layout and deck checks of sign-off on it
(``signoff run --only timing,layout,decks``). The flow scripts were the first versions of ``flow/cts.tcl``,
``flow/route_global.tcl``, ``flow/route.tcl``, ``flow/final.tcl`` and ``flow/gds.py``, with the tree builder's
own tree and a skew step behind it. The function and logic checks were not run on it, because the RTL had already
moved on.

Clock tree
----------

The stock tree gave arrivals of 5.34 to 6.11 ns at ss, a skew of 765 ps against the 250 ps target. 1.77 ns of the
insertion came before the clock mux output, and the mux (``mux2_2``) drove about 1 mm of root wire with a slew of
1.9 ns. The gated branches were balanced only coarsely against the free-running ones.

Global route
------------

Global routing had no overflow, but setup fell from +0.003 ns after the tree to -2.81 ns on global-route
parasitics. The same CORDIC path grew from 11.4 to 14.1 ns, and over a sample of 693 nets the global routes
carried 1.7 times the wire capacitance of the placement estimate (met2's capacitance, median ratio 1.85). Repair
stopped at -0.493 ns (TNS -41.2 ns), all of it on the CORDIC stages of three iterations.

Detailed route and sign-off
---------------------------

Detailed routing took 30 minutes on 8 threads and three antenna rounds of about 3 minutes each, and ended with no
violations and no antenna violation. Sign-off's own extraction then read far better than the global-route
estimate:

============  ==========================================================================================
Check         Result
============  ==========================================================================================
slack         pass, 45 of 45 items: setup +0.068 ns, hold +0.030 ns
routing       pass
antenna       pass
drc           pass (37 minutes), density not checked
lvs           pass (20 minutes), the SRAMs as black boxes
grid          pass
placement     pass
macros        pass
parasitics    fail: 343 nets without parasitics, all clock delay stages
power, ir     error: the netlist held a cell and a net both named ``clock_delay12523``, which Yosys can't read
electrical    fail: 510 SRAM address and mask pins over their Liberty's 0.04 ns (worst 0.95 ns at
              ``quad[1].u_pre.u_macro/addr0[3]``), the clock mux output at 1.25 ns, antenna diodes at 0.98 ns,
              and the eight ``scan_out`` ports without a buffer
clocks        fail: clock-pin slew at tt up to 360 ps (limit 150 ps) on 65 pins
============  ==========================================================================================

Fixes carried into run r3
-------------------------

* The CORDIC runs two iterations a stage, with the quadrant correction and iteration 0 in the normalization
  cycle, so the loop is 14 cycles and the latency 354.
* Placement estimates use met2's resistance with 1.5 times its capacitance.
* The clock tree is the project's own: a clock buffer beside the mux drives a trunk north through the centre gap,
  branch drivers feed the band, the macro rows and the strips, taps serve at most 32 sinks within 200 um, and a
  skew step balances branches, then taps. Inserted nets get names of their own.
* ``scan_out`` gets a port buffer by hand, because ``buffer_ports`` skips an output that is constant in the
  functional mode.
* Repair before detailed routing keeps a 30% slew margin, and repeats after antenna repair.
* The SRAM address and mask pins are listed under ``[[timing.macro_pin]]``, held to the SDC's 0.75 ns.
* A timing ECO stage on the routed database (``flow/eco.tcl``) repairs on parasitics extracted with the kit's
  calibrated rules. On this layout it read +0.133 ns setup and +0.030 ns hold, within 0.07 ns of sign-off.
