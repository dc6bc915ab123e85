Runs r13 and r14: revision B with its threshold flops on leaves chosen by arrival, and chains of equal length
==============================================================================================================

Release 1.2's revision B (run r12) signs off, but two of the project's own checks fail on it: the floorplan check,
whose chains of 360 to 370 flops miss its two flops of difference, and the clock report, at 393.7 ps of skew at
ss against revision A's 275.5 ps. ECO 2's stage then chose each threshold copy's leaf of the configuration gate
by its driver, its register count and its distance, and put each copy's ten flops into one chain as a run. Both
runs here rebuild revision B alone on run r11's ECO 1 layout with a new rule for both: run r13 with ECO 2's stage of
commit f8ecb90, in run r11's release clone and build folder (``git pull``, then ``make signoff-eco2
SIGNOFF_ARGS=--record`` from a wrapper script), and run r14 with the stage of commit db7df6c, in a fresh clone
whose build folder holds hard links to that clone's revision A and ECO 1 folders, from the same wrapper with
``signoff run --release``, ``make loop-length`` and ``make handoff`` after it. Both commits change ECO 2's stage
script alone, so make rebuilt revision B from its first ECO round and nothing of revision A or ECO 1.

Host (``scripts/host_record.sh`` at the start of each): Intel Xeon Processor @ 2.00GHz, 15 cores, 47 GiB; OpenROAD
26Q2, Yosys 0.69+post, signoff 1.6d, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8, Python 3.11.7. Run r13
started at 00:39 UTC on 2026-12-28 (load 0.2, 46 GiB available) and was stopped at 02:37, in its sign-off's DRC
(section Run r13). Run r14's ``make signoff-eco2`` ran from 02:33 to 04:04 (load 1.1 and 34 GiB available at the
start), its ``--release`` sign-off from 04:04 to 04:42, then ``make loop-length`` and ``make handoff``. Beside them
ran this record's probes, the first-round probes below, a clean-clone run of ``.ci/run`` (02:38 to 03:03, at commit
db7df6c, rc 0) and the repeat of section Repeatability.

The rule
--------

Commit f8ecb90 makes three changes to ECO 2's stage (``flow/eco_threshold_hold.tcl``).

Leaves by arrival. The stage reads ECO 1's parasitics (the flow's nominal extraction, which its final stage writes
with the database) at ss, and puts the twenty flops one at a time on the configuration gate's leaves that the tree's
own tap buffer (clkbuf_16) drives: each flop goes to the leaf whose registers then arrive earliest, with the flops
that the leaf has taken so far as extra load on its net (7.3 fF a flop, the 73 fF that ten flops put on
``clock_tap15511`` in run r11's revision B), so long as the leaf's clock-pin slew at ss stays within a bound. The
active copy takes the places nearest to the magnitude that it is compared with, the shadow copy the rest.

Chains of equal length. The flops are shared out so that the chains end within one flop of each other. Each chain
takes its share as one run of one copy's flops, at the place where the run adds the least wire: between two of
its flops, or next to its scan_in pin or its scan_out gate, never after a synchroniser's first stage. Of all ways
to choose the three chains that end one flop longer and the copy that each chain takes from, with both copies'
flops all used, the stage takes the one with the least added wire. The chains are joined after the other new
cells are placed, so that scan links don't draw them.

Far sinks. A net of the change whose sinks spread beyond 300 um, but whose far sinks lie together beyond the
long-wire reach (700 um) from the driver, gets the stage's long-wire buffers to those sinks alone, such as a new
flop's output that also feeds a far chain.

On run r11's ECO 1 layout the chains come out at 363, 363, 362, 362, 363, 362, 362 and 362 flops, with 3,594 um of
added scan wire; chain 0 takes three shadow flops after ``u_warp.quad[2].first_i[1]_reg`` (1,494 um more wire),
chain 1 three after ``lane[2].u_lane.product_iq[1]_reg`` (947 um), chain 7 two after its ``scan_in`` pin. A first
version gave each pair of chain and leaf the cheapest shares first and came to 5,080 um in twelve runs, since the
far chains were left with the active copy; the search over the choices replaced it before any run.

Run r13
-------

The stage's leaf choice (predicted at ss, ECO 1's extraction):

==================  =========  =================  ========  ==================  ====================
Leaf (tap)          Registers  Arrival, slew      Flops     Predicted           Routed, run r13 (ss;
                               before                       arrival, slew       slew at tt)
==================  =========  =================  ========  ==================  ====================
clock_tap15512      17         3.702, 0.128 ns    10        3.749, 0.194 ns     3.824, 0.241 ns;
                                                  (active)                      **0.163 ns**
clock_tap15507      4          3.812, 0.065 ns    3         3.831, 0.084 ns     3.858, 0.082 ns
clock_tap15508      2          3.794, 0.052 ns    4         3.832, 0.088 ns     3.846, 0.072 ns
clock_tap15509      1          3.815, 0.046 ns    2         3.837, 0.065 ns     3.858, 0.059 ns
clock_tap15510      1          3.825, 0.045 ns    1         3.838, 0.054 ns     3.858, 0.052 ns
clock_tap15511      1          3.835, 0.045 ns    0         3.835, 0.045 ns     3.860, 0.045 ns
==================  =========  =================  ========  ==================  ====================

The routed figures are the flow's nominal extraction of run r13's final database (the same probe as the first
columns). The ECO stage's rounds changed 213 cells before routing (41 antenna diodes after it), 15 (and 2 diodes),
3 and none, so the stage ended in round 4. Sign-off failed one check::

    FAIL  clocks       8 of 10 items passed, 358 s
            fail slew/func/tt_025C_1v80: 160.6 ps (at most 150), active_threshold[8]_reg/CLK; 27 of 2899 pins over
            fail slew/shift/tt_025C_1v80: 160.6 ps (at most 150), active_threshold[8]_reg/CLK; 27 of 2899 pins over

Every other check that had run passed (lock, design, bench, size, coverage, structure, mutants, crossings, equiv,
grid, antenna, parasitics, electrical, slack, rtl, macros, corners, gatesim, placement, constrained, exceptions,
sdc, frozen, power, routing, ir and lvs). The run was stopped in the DRC, once this fail was known, so that run r14
had the machine; make's own checks after sign-off did not run, and these were run by hand on the final database:
the clock report gives **293.0 ps** of skew at ss (182.0 at tt, 136.8 at ff; insertion 3.568 to 3.861 ns at ss),
the floorplan check passes with chains of 362 to 363 flops, and the ECO cell count is 262 (242 added, 43 of them
antenna diodes, 20 resized), within 300. Sign-off's worst setup path at ss is ``final_zero_reg`` to
``u_tracker.seed[11]_reg``, the low-correlation hold's path, at +0.041 ns; hold +0.050 ns at ff.

The cause is the prediction. ``set_load`` on a net replaces its extracted parasitics with a lumped load of its pins
and the given capacitance: with no load set, ``clock_tap15512`` read 3.664 ns and 0.092 ns of slew at ss in that
model, against 3.702 and 0.128 ns extracted. The lumped model left out the leaf's wire, and 0.194 ns at ss in it was
0.129 ns at tt; the routed leaf, whose ten flops put 79 fF more on it (53 fF of it wire: the leaf's pins now spread
over 180 by 90 um, against 112 by 27 um before), read 0.241 and 0.163 ns. Taken as the extracted figure plus the
difference that the load makes in the lumped model, the same leaf reads 0.230 ns at ss and 0.154 ns at tt, and 3.787
ns.

All the gate's taps also arrived about 25 ps later than in ECO 1, those without new flops too
(``clock_tap15511``: 3.835 to 3.860 ns): the gate's clock input 4 ps later, and the rest in the chain of buffers
and delay cells between the gate's output and its taps' inputs (3.638 to 3.662 ns at ``clock_tap15511/A``). Where
in that chain was not traced.

Run r14
-------

Commit db7df6c takes each leaf's prediction as its extracted figure plus the lumped model's difference, and bounds
the slew at ss at 0.190 ns, which keeps such a leaf about 15 ps under the limit at tt once routed. On the same
layout ``clock_tap15512`` now takes six flops (predicted 3.754 ns, 0.189 ns), and the other fourteen go to the
late leaves, up to a predicted 3.851 ns:

==================  =========  =================  ==========  ==================  ====================
Leaf (tap)          Registers  Arrival, slew      Flops       Predicted           Routed, run r14 (ss;
                               before                         arrival, slew       slew at tt)
==================  =========  =================  ==========  ==================  ====================
clock_tap15512      17         3.702, 0.128 ns    6 active    3.754, 0.189 ns     3.767, 0.182 ns;
                                                                                  0.121 ns
clock_tap15507      4          3.812, 0.065 ns    3 shadow    3.846, 0.095 ns     3.856, 0.085 ns
clock_tap15508      2          3.794, 0.052 ns    5 shadow    3.851, 0.104 ns     3.847, 0.079 ns
clock_tap15509      1          3.815, 0.046 ns    2 shadow,   3.851, 0.077 ns     3.865, 0.068 ns
                                                  1 active
clock_tap15510      1          3.825, 0.045 ns    2 active    3.851, 0.066 ns     3.865, 0.061 ns
clock_tap15511      1          3.835, 0.045 ns    1 active    3.850, 0.056 ns     3.867, 0.052 ns
==================  =========  =================  ==========  ==================  ====================

Only the leaves at ``clock_tap15511`` and ``clock_tap15512`` lie towards the comparison (x = 1,998 and 2,043 um,
the magnitude's registers at 2,445 to 2,785 um); they take seven places, so three active flops sit on the shadow
copy's side, 700 um from the comparison.

The routed figures are, as in run r13's table, the flow's nominal extraction of the final database. The chains are
those of run r13 but for chain 4, whose four active flops now go after ``active_scale[5]_reg`` (3,383 um of added
scan wire in all).

The ECO stage's rounds changed 217 cells before routing (with 69 and 3 antenna diodes in two passes after it), 8,
and none, so the stage ended in round 3. The tool's own line: ``SIGNOFF PASS dse_eco2: 30 passed; not applicable:
rebuilt, levels, faults, record``. Clock-pin slew at tt is 139 ps (``lane[2].u_lane.sum_y[5]_reg/CLK``, as in
revision A), 0 of 2,899 pins over. The project's own checks in ``make signoff-eco2``:

* ECO cell count (``scripts/eco_cells.tcl``): **295 cells**, 274 added (72 of them antenna diodes) and 21
  resized, none moved, against the specification's 300: passes, by 5 cells. Every chain keeps the order of its
  old flops. Sign-off's ``eco_cells`` reads 231;
* scan shift through all 8 chains (362 to 363 flops) and the X check: pass;
* clock report: fails, **299.0 ps** of skew at ss against 250 ps (179.5 ps at tt, 136.0 ps at ff; insertion 3.568
  to 3.867 ns at ss), against revision A's 275.5 ps;
* floorplan check: passes, chain lengths 363, 363, 362, 362, 363, 362, 362 and 362 (within 2).

``make signoff-eco2`` therefore ended with an error, on the clock report alone. After the make, ``signoff run
signoff/dse_eco2.toml --release`` with its own ``--out`` folder gave ``SIGNOFF PASS dse_eco2: 31 passed; not
applicable: rebuilt, levels, faults``, its record check comparing the 19 figures that ``--record`` had written. ``make
loop-length`` passes (36 passed). Revision B's 11 hand-off views were built with ``make handoff-revision
HANDOFF_BUILD=build/eco2`` beside the ``--release`` sign-off (04:10 to 04:16, exit 0). The wrapper's ``make handoff``
then rebuilt revision A's and ECO 1's views as well (to 04:57, exit 0; all 33 views listed), since the fresh clone's
scripts and constraints are newer than the views in the linked folders and those targets go by date; it wrote the
SPEFs and SDCs through the hard links into run r11's folders, and the rebuilt LEF of revision A, a new file, equals
run r11's byte for byte. Revision B's functional SDC takes ``u_phase.iteration[1].x_in[19]_reg`` as the port budgets'
reference, nearest the mean clock arrival of 3.602, 1.975 and 1.301 ns at ss, tt and ff; read with the ss or the ff
parasitics alone, the mean is the same (3.602 and 1.301 ns).

Sign-off's worst setup path at ss is ``final_zero_reg`` to ``u_tracker.seed[11]_reg``, the low-correlation hold's
path into the tracker's seed, at **+0.029 ns** (run r12: +0.095 ns on the step clamp's path; the ECO rounds repair
to a margin of 0.02 ns); hold +0.053 ns at ff.

Where the cells went. Against run r12, revision B has 44 more antenna diodes and 21 more long-wire buffers. The
first antenna pass after routing put 69 diodes on 26 nets, in clusters: 11 beside the 15 pins of the old net
``_056954_`` (an inv_6 behind ``active_line_start_reg``, which the change joins; 11 on the same net in run r11),
9 and 9 on the stage's long-wire buffer nets of two bits of the input word's threshold field, which run 1.7 mm from
the input register at the west edge to the shadow copy, 8 on the buffer net of ``active_threshold[9]``, one of
the three active flops on the shadow copy's side, towards the comparison and a far chain, and 6 and 5 on two
threshold flops' outputs that carry scan links. Run r13, with the same chains, had 43 diodes, and run r12 28. The
diode count is the figure that moved most between these builds, and this run's leaves and chains put more long
wires into the change than run r12's.

Trial e13: a long-wire buffer at the sinks
------------------------------------------

Most of run r14's diodes sat on the stage's long-wire nets, whose last buffer stands one reach (700 um) short of
the sinks, so that the last stretch of wire ends at a small gate. Trial e13 (``e13_sink_buffers.patch``, the
stage script of commit db7df6c with one line changed) puts one more buffer at the middle of the sinks. Its first
round alone, on the same inputs in a folder of its own (04:19 to 04:52), placed 61 long-wire buffers instead of
41 and changed 237 cells before routing, and the antenna repair after routing put 31 and 1 diodes instead of 69
and 3: 269 cells by the own count after the round, against run r14's 289 after its first round. The clusters left
are on two threshold flops' outputs that carry scan links (6 and 4 diodes). The same change then ran as ``make
signoff-eco2`` in a third fresh clone with hard links to run r11's revision A and ECO 1 folders, from 04:59: its
placed change and first round are equal byte for byte to the trial's, round 2 changed 10 cells and round 3 two, no
diode in either, and after round 3 the own count reads 278 (254 added, 32 of them antenna diodes, 24 resized),
against run r14's 295. Its round 4 and its sign-off had not ended when this record was written, so the change is
not in release 1.3.

Before and after
----------------

Sign-off's figures, but for skew, insertion and the own count (``scripts/clock_report.tcl`` and
``scripts/eco_cells.tcl`` on the final database) and the tree's cells and power (``scripts/clock_tree_power.py`` on
sign-off's workload). Run r13's sign-off was stopped before its end, so its figures are those that had been
written.

==============================  ======================  ======================  ======================
Figure                          B, run r12 (bb68d7f)    B, run r13 (f8ecb90)    B, run r14 (db7df6c)
==============================  ======================  ======================  ======================
sign-off                        PASS, 30 passed         FAIL (clocks), stopped  PASS, 30 passed
                                                        in DRC
setup at ss, hold at ff         +0.095, +0.052 ns       +0.041, +0.050 ns       +0.029, +0.053 ns
hold at tt, ss                  +0.101, +0.207 ns       +0.097, +0.201 ns       +0.104, +0.213 ns
skew at ss / tt / ff            393.7 / 190.3 /         293.0 / 182.0 /         299.0 / 179.5 /
                                134.4 ps                136.8 ps                136.0 ps
insertion at ss                 3.566 to 3.960 ns       3.568 to 3.861 ns       3.568 to 3.867 ns
clock-pin slew at tt            139.0 ps                **160.6 ps**            139 ps
ECO cells, own count            227 (206 added, 28      262 (242 added, 43      295 (274 added, 72
                                diodes, 21 resized)     diodes, 20 resized)     diodes, 21 resized)
ECO cells, sign-off             209                     not written             231
ECO rounds                      190, 16, 1, 1, 0        213, 15, 3, 0           217, 8, 0
chains                          360 to 370 (**fails**   362 to 363              362 to 363
                                the own check)
tree cells, tree power          703, 10.32 of 76.22 mW  703, 10.33 of 76.25 mW  703, 10.33 of 76.25 mW
power, wire length              108.22 mW, 2.134 m      not written             108.25 mW, 2.143 m
cell area                       456,432 um2             not written             456,912 um2
==============================  ======================  ======================  ======================

Revision B's skew is 23.5 ps over revision A's. Its latest sinks are the configuration gate's leaves: predicted at
3.850 to 3.851 ns, they read 3.847 to 3.867 ns routed, the latest ``clock_tap15511`` with one new flop (predicted
3.850 ns). In run r13 the whole gate's subtree came out about 25 ps later than in ECO 1, those taps without new flops
too, and the prediction has no term for that. With the lumped model's difference, the loaded leaf's slew came within
12 ps of its prediction either way (0.182 ns routed at ss for 0.189 ns predicted in run r14, 0.241 for 0.230 in run
r13).

Repeatability
-------------

Revision B's stage of commit db7df6c was repeated on the same inputs (run r11's ECO 1 final database and chain
report) from a ``git archive`` of the commit, in a build folder of its own, from 03:10 to 03:54, beside run r14's
rounds and sign-off: the placed change, the first round and rounds 2 and 3 gave databases equal byte for byte to
run r14's, the chain reports are equal, and each round's SPEF equals run r14's but for its date line. Round 3
changed nothing, as in run r14.

Files
-----

``r14_eco2_signoff.txt`` is the sign-off excerpt (``scripts/signoff_excerpt.sh``), ``r14_eco2_route.png``
revision B's routed layout (``flow/image.tcl``), and ``signoff.csv`` holds revision B's figures as ``--record``
wrote them; revision A's and ECO 1's rows are run r11's.

.. image:: r14_eco2_route.png
