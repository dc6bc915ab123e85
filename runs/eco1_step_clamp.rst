ECO 1: the step clamp on revision A's routed layout (run r7)
============================================================

Run r7 is the release run. It continues run r6's clean clone, whose build folder holds revision A as
``make final`` built it from an empty folder at commit bffe4f7 (every stage's content stamp is unchanged since,
so make rebuilt none of them). ``make signoff SIGNOFF_ARGS=--record`` after a pull to commit 01fd703 signed off
revision A again (SIGNOFF PASS, 29 passed, figures equal to run r6's). After a pull to commit 5e9f5eb,
``make -k -j2 signoff-eco1 signoff-eco2 SIGNOFF_ARGS=--record`` built both ECOs from revision A's final database
and signed them off. The threads are pinned (4 in the ECO stage, 8 in its detailed routing).

What changed
------------

The specification's section Revision changes gives the arithmetic: the axial step d of both loop updates is
limited to -512 to +512 (2.0 samples), and so is the final mean axial term before it is added to s3. The RTL
change is ``eco/eco1/rtl.patch``, the bench's ``eco/eco1/bench.patch`` (the new run ``clamp``).

On the routed database the change is the module ``eco/eco1/patch.v``, synthesized on its own and inserted at
taps of the existing netlist by ``flow/eco_step_clamp.tcl``:

* The step clamp sits between the 14 step registers (``steer_step``) and the shift update. The limited step
  replaces the registered step at the 17 pins that lead only to the shift, margin and warp address registers; the
  CORDIC keeps the register outputs. No flop is added and the loop stays at 14 cycles (``make loop-length``).
* The mean term's limit reads bits 10 to 23 of the axial sum's next value from 14 nets that already carry them.
  Each tap was found by simulating the gates and then proved equal to the sum by a SAT check over its 270-gate
  cone (``eco: 14 taps proved over 270 gates``). When the term lies outside -512 to +512, the result and seed
  registers load s3 + 512 or s3 - 512 in place of the existing adder's sum, through a 2:1 select at their data
  pins, which equals limiting the term before the add.

Stage
-----

=========  ==============================================================================================
Round      What it did
=========  ==============================================================================================
1          patch inserted (144 gates, 4 copies of buffers whose loads split between the clamp's two sides),
           placed at the mean of its connections with every old cell locked; slew repair on placement
           estimates (9 resized, 2 buffers), setup repair by sizing only (18 resized); routed, antennas
           repaired (6 nets, then none)
2          extraction: worst setup +0.171 ns, hold +0.055 ns; 10 slew violations repaired (9 resized, one
           buffer), no setup or hold repair needed; 32 nets rerouted, no antenna left
3          extraction: 2 slew violations repaired (2 resized, one buffer), among them the old gate
           ``_124601_``, whose load round 2 had resized and moved (0.849 ns at sign-off without this round);
           7 nets rerouted
=========  ==============================================================================================

Cells
-----

Sign-off's frozen check counts 152 cells added, 17 resized, 8 moved and none removed, so its ``eco_cells``
figure is 177 against the goal's 300. ``scripts/eco_cells.tcl`` against revision A's final database counts 158
added (148 of the patch, 4 repair buffers and 6 antenna diodes, which sign-off leaves out), 17 resized, none
moved and none removed: 175. The 8 that sign-off counts as moved are among the resized cells, which legalization
shifted after the resize; the own script counts each cell once. Macros stay in place, and the 8 scan chains keep
their 2,879 flops in their order with none added.

Slack at the changed endpoints
------------------------------

Setup slack at ss in the functional mode, in ns, by ``scripts/eco_slack.tcl`` on sign-off's own extraction of
each layout in run r7. At these endpoints, all register to register, it agrees
with sign-off: ECO 1's worst, +0.164 ns at the warp's centre address, is sign-off's worst setup path as well. On
port paths it reads lower, since sign-off picks the port budgets' reference register one corner at a time
(revision A's worst, ``scan_en`` into the phase unit's clock gate: +0.210 here, +0.315 at sign-off).

===================================  ==================  ==================
Endpoints                            Revision A          ECO 1
===================================  ==================  ==================
step registers (L + 7)               +1.090              +1.043
shift fraction (L + 8)               +3.890              +2.495
shift integer (L + 8)                +3.399              +1.958
margin flag (L + 8)                  +4.019              +2.587
warp post offset                     +1.663              +0.197
warp post band address               +1.658              +0.211
warp post centre address             +1.639              +0.164
result axial                         +2.297              +1.154
tracker seed                         +2.008              +0.715
axial sum                            +3.932              +3.452
===================================  ==================  ==================

The clamp costs about 1.45 ns on the paths from the step registers to the warp's address registers, which were
the tightest ones that it feeds, and the mean term's select about 1.1 to 1.3 ns at the result and seed registers.

Sign-off
--------

SIGNOFF PASS on ``signoff/dse_eco1.toml``: 30 passed; rebuilt, levels and faults not applicable, record written
(the figures are in ``runs/signoff.csv`` under ``dse_eco1``). drc took 43 minutes, lvs 25.

* equiv and rtl: the final netlist equals ECO 1's synthesized netlist and its RTL (with ``scan_en`` and
  ``scan_mode`` at 0). frozen: outline, pins, pin order, the clock tree and met5 as in revision A.
* bench: 12 runs on the patched RTL, with the new ``clamp`` run; coverage 100%; mutants pass with the same three
  survivors as revision A (``doc/verification.rst``); gatesim: slot 352 and latency 354 cycles on the
  synthesized and the final netlists.
* slack: setup +0.164 ns at ss (``steer_step[4]`` to the warp's centre address register), hold +0.056 ns at ff.
* electrical: clean. antenna: clean. clocks: pass.
* ir: 0.62% on VPWR and 0.63% on VGND at 108.3 mW.
* 0.458 mm2 of cells, 2.114 m of wire.

The five worst paths per mode and corner and the IR summary are in ``eco1_signoff.txt``.

Own checks
----------

=================================  =====================================================================
Check                              Result on ECO 1's final layout and netlist (run r7)
=================================  =====================================================================
``tests/scan_shift.sh``            8 chains passed (360, 360, 360, 360, 359, 360, 360, 360 flops)
``tests/xcheck.sh``                pass
``scripts/clock_report.tcl``       fail: skew 328.9 ps at ss against 250 ps (tt 262.5, ff 212.4), as
                                   revision A
``scripts/check_floorplan.tcl``    pass
``scripts/eco_cells.tcl``          pass: 175 cells, macros in place, scan order kept
``tests/loop_length.sh``           pass on ECO 1's RTL: 14 cycles (``make loop-length``)
=================================  =====================================================================

.. image:: eco1_cells.png

The picture shows the cells around the change (2410 to 2674 um in x, 891 to 1018 um in y), the ECO's own cells
marked: the step clamp beside the step registers on the left, the mean term's limit and selects beside the
result and seed registers on the right. ``eco1_route.png`` is the whole routed layout.
