Run r3: two CORDIC iterations a cycle, first full sign-off
=========================================================

Run r3 took the RTL of commit f5a9b3f (two CORDIC iterations a cycle, a 14-cycle loop, latency 354) through the
whole flow, from synthesis to the GDS, with the fixes of run r2, and then ran ``signoff run signoff/dse.toml`` in
full with ``--record``. The flow files are those of the commit that adds this record. The RTL is frozen on this
run.

Cause and fix
-------------

In run r2 the three-iteration CORDIC stages missed setup by 0.49 ns at global route. Each iteration is a 20-bit
carry-propagate add whose sign steers the next one, about 3.7 ns at ss, so the stage could not be repaired. The
RTL now does the quadrant correction and iteration 0 in the normalization cycle, runs two iterations a stage, and
forms z12 from four parallel sums and a 4:1 select. That spends the loop's spare cycle (14 of 14) and adds four
cycles of latency (354 of 356). Synthesis grew from 60,759 to 67,505 cells, because delay mapping tightened the
lanes and the warp along with the CORDIC.

The clock tree is now the project's own: a buffered trunk through the centre gap, branch drivers, taps of at most
32 sinks, and a skew step on branches and taps. Placement estimates use 1.5 times met2's wire capacitance. After
global route the worst setup path is now the shift update (``steer_zero_reg`` to the far warp address
registers) rather than the CORDIC.

A first pass of this run wrote the ECO stage's database after extraction, which drops the router's patches, and
sign-off's routing check found 474 met3 minimum-area violations. Extraction now runs in a session of its own
(``flow/extract.tcl``), and the ECO reads the routed database afresh. The ECO found nothing to repair.

Stages
------

===============  ==============  ==============  ===========  ==========================================
Stage            Setup ss (ns)   Hold ff (ns)    Cells        Parasitics
===============  ==============  ==============  ===========  ==========================================
synthesis                                        67,505       none
placement        +0.278          +0.051                       placement estimate, ideal clocks
clock tree       +0.040          +0.047                       placement estimate, propagated clocks
global route     -0.630          +0.033          76,235       global routes (-0.206 before repair)
ECO              +0.561          +0.024                       extracted, calibrated max and min rules
sign-off         +0.500          +0.020                       sign-off's extraction
===============  ==============  ==============  ===========  ==========================================

Global route repair made the worst path worse (-0.206 to -0.630 ns): repair_design put a clock delay cell
(``clkdlybuf4s15_1``, 0.92 ns) on a fanout net of the shift update. The cell should be kept out of repair. The
global-route estimate was again pessimistic, by about 1.1 ns against the extracted layout.

Sign-off
--------

The verdict was SIGNOFF FAIL: 26 checks passed, and rtl, electrical and clocks failed. Their items now stand in
``signoff/pending``. Sign-off took 44 minutes, most of it in drc (44 minutes in parallel with the rest) and lvs
(26 minutes).

* rtl: over random cycles, ``out_data[63]`` and 528 registers differ from the RTL. Flat synthesis merged 16
  registers into equal ones, which sign-off lists as having no partner: the multiply, accumulate and first strobes
  of lanes 1 to 3 (merged into lane 0's), ``result_axial[15]``, ``u_tracker.seed[15]`` and
  ``u_phase.table_triple[0]``. From a random state the RTL's copies disagree with the one flop. From reset the
  netlists behave as the RTL: equiv proves the final netlist equal to the synthesized one, and gatesim passes.
  The registers must be kept apart in synthesis.

* slack: setup +0.500 ns at ss (``scan_en`` into the tracker's clock gate, then the shift update at +0.611 ns),
  hold +0.024 ns at ff in ``func`` and +0.020 ns in ``shift``.
* electrical: one clock pin, ``clock_split15135/A``, at 0.810 ns against the SDC's 0.75 ns. The north-east branch
  driver drives two taps 1.3 mm away on one net.
* clocks: clock-pin slew at tt up to 204 ps on 116 of 2862 pins, against 150 ps. The taps are too large.
* ir: 11.0 mV on VPWR (0.61%) and 11.1 mV on VGND (0.62%) against 3%, at 106 mW, fed at the 36 west and east
  ends of each rail's met5 straps.
* gatesim: the bench passes on the synthesized and the final netlists, and measures a slot of 352 cycles and a
  latency of 354 cycles on both.
* coverage 100% of lines and branches, mutants 28 of 30 and 19 of 20.

Own checks on the final layout and netlist
------------------------------------------

==========================  ============================================  ============================================
Check                       Result on the final layout and netlist        Bad input, seen to fail
==========================  ============================================  ============================================
``tests/scan_shift.sh``     8 chains passed                               ``--bad`` cuts a link of chain 3: 7 passed,
                                                                          1 failed
``tests/xcheck.sh``         pass, no control output unknown after reset   ``--bad``, the RTL without the reset of
                                                                          ``out_valid``: fail
``scripts/clock_report``    fail: skew 762 ps at ss (target 250 ps)       a target of 1 ps fails (run r2); with a
                                                                          target of 1000 ps this layout passes
``scripts/check_floorplan`` pass, 8 chains of 357 to 358 flops traced     wrong layer settings: 1 failed
                            through the scan_mode gate
==========================  ============================================  ============================================

The clock report on the final database (nominal SPEF):

======  ========  =========  ========  ========
Corner  Min ps    Mean ps    Max ps    Skew ps
======  ========  =========  ========  ========
ss      3105.6    3636.5     3867.9    762.3
tt      1770.0    2044.6     2179.9    409.9
ff      1215.5    1387.5     1524.9    309.3
======  ========  =========  ========  ========

At the tree stage, on estimated parasitics, the same script read 235 ps at ss. After routing, the free-running
registers (tile writer, input word, ``out_valid``) arrive about 0.5 ns earlier than estimated, and the registers
behind the configuration and refinement clock gates only 0.1 ns earlier. The tree must be balanced again on
extracted parasitics, or its clock wires estimated closer to the routed ones.

Not done in this run: a skew step after routing, and the repair of the two clock slew misses. The flow's own
final timing report (``final_timing.txt``) reads nominal parasitics into both corners and is not used for any
figure.

.. image:: r3_route.png
