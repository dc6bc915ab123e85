Run r12: revision B rebuilt with the threshold flops stitched into the chains as runs
=====================================================================================

Revision B of release 1.1 (run r11) signed off, but the project's own count of its ECO cells read 303 against the
specification's 300: 268 added, of which 71 were antenna diodes, and 35 resized. Run r12 rebuilds revision B alone
on run r11's ECO 1 layout, with ECO 2's stage of commit bb68d7f, in the release clone of run r11 and its build
folder: ``git pull`` to bb68d7f, then ``make signoff-eco2 SIGNOFF_ARGS=--record``, ``make loop-length`` and
``make handoff`` from one wrapper script. Commit bb68d7f changes ECO 2's stage script alone, so make rebuilt
revision B from its first ECO round and nothing of revision A or ECO 1. Release 1.2 is this run: revision A and
ECO 1 as run r11 built them, revision B as rebuilt here.

Host (``scripts/host_record.sh`` at the start): Intel Xeon Processor @ 2.00GHz, 15 cores, 47 GiB (36 available at
the start), load 15.3 at the start; OpenROAD 26Q2, Yosys 0.69+post, signoff 1.6d, Verilator 5.046, Icarus Verilog
13.0, KLayout 0.30.8, Python 3.11.7. ``make signoff-eco2`` ran from 19:41 to 22:26 UTC on 2026-12-27, ``make
loop-length`` and ``make handoff`` until 22:35. Beside it ran the trials below, the repeats of section
Repeatability and this record's probes; the load, sampled once a minute from 20:09, ran from 1.0 to 23.8, and at
least 25 GB of memory stayed available.

Where the cells went
--------------------

The diodes came in clusters. Of the 71, 11 sat beside 11 sinks of one old net that the change had joined
(``_056954_``, an inv_6 with 15 pins), 10 and 5 on two nets of the stage's own long-wire buffers, 6, 5 and 4 on
three nets of the repair's wire buffers, and most of the rest one to a net on the input word's threshold field and
on the patch's own gates. The antenna checker's verbose report on the final database, with the diodes taken out,
gave partial area ratios on met3 of up to 699 against the side-area limit of 400 at single gate inputs.

Some of those nets were scan wires. ECO 2's stage put each new flop, one at a time, into one of the shortest chains
after that chain's nearest flop, so the 20 flops were spread over all eight chains, and their chain neighbours in
revision B lay up to 1,316 um away (for example ``active_threshold[6]`` between ``u_input.shadow_threshold[7]`` and
``u_warp.quad[3].post_strip_address[1]``, 239 and 1,316 um). Each such link is a long wire from a flop's output
into a scan input, and the repair buffered them and the router's antenna repair added diodes on them (nets into
``lane[0].u_lane.product_ii[9]_reg/SCD`` and ``u_input.shadow_threshold[7]_reg/SCD`` took 6 and 5).

Commit bb68d7f puts each copy's ten flops into one chain as a run, in bit order, right after the chain's flop
nearest to the copy's leaf register, and the two copies into different chains: the shadow copy into chain 4 after
``u_input.shadow_scale[2]_reg`` (its leaf's register), the active copy into chain 5 after
``u_phase.vector_sum_reg``, since chain 4 also holds the active copy's leaf register. Chains 4 and 5 grow from 359
and 360 to 369 and 370 flops, and the other six keep 360.

Trials
------

Each trial ran ECO 2's first round alone (``flow/eco_threshold_hold.tcl``) on run r11's ECO 1 layout, in a build
folder of its own, at the flow's thread counts.

======  =================================================  ================================================
Trial   Change to the stage                                Result
======  =================================================  ================================================
e8      ``repair_antennas -jumper_only -ratio_margin 30``  84 violations on the global route, no jumper
        on the global route, before detailed routing       reported; detailed routing then stopped with
                                                           DRT-1231 (``fanout16466/X`` has no access point),
                                                           26,154 violations in its first iteration
e9      ``repair_antennas`` with diodes, 5 iterations,     71 diodes before detailed routing (40 and 31);
        ratio margin 30 (the global route stage's call)    stopped, no better than after routing
e10     chain runs and the jumper pass of e8               190 cells before routing; stopped with DRT-1231
                                                           as e8
e11     chain runs alone (adopted, commit bb68d7f)         190 cells added or resized before routing
                                                           (224 in run r11), 21, 3 and 1 diodes in the three
                                                           antenna passes after routing (63, 6 and 0), 215
                                                           cells by the own count after the round
e12     each flop joined to the nearest flop of any chain  221 cells before routing, 31, 5 and 0 diodes
        at most one flop longer than the shortest          after routing, 257 cells by the own count after
        (``e12_balanced_chains.patch``), after run r12's   the round; chains of 362 to 364 flops
        sign-off
======  =================================================  ================================================

Trial e12 came after run r12's floorplan check had failed on the chain runs (section Results). It keeps the chains
within two flops of each other, but every chain then takes two to four of the flops, and the chains that pass far
from the leaves bring back long scan links, up to 1,434 um in chain 0 (after ``lane[2].u_lane.warp_i[2]_reg`` and
before ``u_warp.quad[2].fraction[7]_reg``) and 849 and 927 um in chain 1: 42 cells more than the runs after the
first round. Its later rounds and a sign-off were not run.

The jumper pass is not usable on a routed database in this OpenROAD version: on the incremental global route it
left the detailed router with pins it could not reach. The global route stage's diode pass gave as many diodes as
the repair after routing.

Results
-------

The tool's own line: ``SIGNOFF PASS dse_eco2: 30 passed; not applicable: rebuilt, levels, faults, record``.

The ECO stage's rounds changed 190 cells (with 25 antenna diodes in three passes after routing), 16 (and 3
diodes), 1, 1 and none, so it ended in round 5, ``ECO_MAX_ROUND``, as in run r11. The project's own checks:

* ECO cell count (``scripts/eco_cells.tcl``): **227 cells**, 206 added (28 of them antenna diodes) and 21
  resized, none moved, against the specification's 300: passes. Every chain keeps the order of its old flops.
  Sign-off's ``eco_cells`` reads 209;
* scan shift through all 8 chains (360 to 370 flops) and the X check: pass;
* clock report: fails, **393.7 ps** of skew at ss against 250 ps (190.3 ps at tt, 134.4 ps at ff);
* floorplan check: fails on one item, ``chain lengths 360 360 360 360 369 370 360 360 (within 2)``. The check
  holds the chains to within two flops of each other, the plan's chains of nearly equal length, and the chain runs
  of commit bb68d7f put ten flops on each of two chains. Every other item passes;
* ``make loop-length`` passes (36 passed), and ``make handoff`` built revision B's 11 views and found revision
  A's and ECO 1's up to date.

``make signoff-eco2`` therefore ended with an error, on the clock report and the floorplan check. After the make,
``signoff run signoff/dse_eco2.toml --release`` with its own ``--out`` folder (22:36 to 23:23) gave ``SIGNOFF PASS
dse_eco2: 31 passed; not applicable: rebuilt, levels, faults``, its record check comparing the 19 figures that
``--record`` had written. Revision B's
worst setup path at ss is ``steer_step[6]_reg`` to ``u_warp.quad[3].post_offset[0]_reg``, the step clamp's path,
at +0.095 ns (run r11: +0.034 ns).

Before and after
----------------

Sign-off's figures, but for skew and the own count (``scripts/clock_report.tcl`` and ``scripts/eco_cells.tcl``
on the final database) and the tree's cells and power (``scripts/clock_tree_power.py`` on sign-off's workload).

==============================  ===========================  ===========================
Figure                          B, run r11 (f06db9f)         B, run r12 (bb68d7f)
==============================  ===========================  ===========================
sign-off                        PASS, 30 passed              PASS, 30 passed
setup at ss, hold at ff         +0.034, +0.057 ns            +0.095, +0.052 ns
hold at tt, ss                  +0.106, +0.216 ns            +0.101, +0.207 ns
skew at ss / tt / ff            380.5 / 185.0 / 134.1 ps     393.7 / 190.3 / 134.4 ps
insertion at ss                 3.571 to 3.951 ns            3.566 to 3.960 ns
clock-pin slew at tt            139.0 ps                     139.0 ps
first ECO round                 224 cells                    190 cells
ECO cells, own count            **303** (268 added, 71       227 (206 added, 28 diodes,
                                diodes, 35 resized)          21 resized)
ECO cells, sign-off             250                          209
chains                          362 to 363 flops             360 to 370 flops (**fails**
                                                             the own check, within 2)
tree cells, tree power          703, 10.33 of 76.28 mW       703, 10.32 of 76.22 mW
power, wire length              108.28 mW, 2.151 m           108.22 mW, 2.134 m
cell area                       457,020 um2                  456,432 um2
==============================  ===========================  ===========================

The active copy's leaf, ``clock_tap15511``, is again the latest (3.960 ns), 9 ps later than in run r11; the stage
chose the same two leaves.

The leaves by arrival
---------------------

ECO 2's stage still chooses each copy's leaf by its driver, its register count and its distance, not by its
extracted arrival. On run r11's ECO 1 layout (flow's nominal extraction, ss) the configuration gate's leaves
arrive at 3.673 ns (``clock_tap15506``, clkbuf_4, 8 registers), 3.700 ns (``clock_tap15512``, 17 registers),
and 3.794 to 3.835 ns (the five with 1 to 4 registers), against the latest sink of the tree at 3.840 ns. Ten
flops put about 73 fF more on a leaf: in revision B of run r11, ``clock_tap15511`` went from 3 to 76 fF, its delay
at ss from 0.179 to 0.269 ns and its clock-pin slew at tt from 27.1 to 94.6 ps. Neither early leaf has room for
that. ``clock_tap15506`` is the clkbuf_4 whose 18 registers failed sign-off at 216 ps of slew in run r11's first
build of revision B, and ``clock_tap15512`` already reads 85.7 ps at tt with 75 fF, so the same 73 fF would take it
to about 155 ps, over the 150 ps limit. Every late leaf is within 46 ps of the latest sink and comes out 50 to
110 ps after it with ten flops, and about 40 ps after it with five, if a copy were split over two leaves. In this tree no leaf has both the arrival and the slew to spare for a copy, so
choosing by arrival was not built; holding revision B's skew to revision A's needs spare leaves in revision A's
tree, which trials t4 and t5 did not give.

ECO 1's margin
--------------

ECO 1's worst setup path at ss (``steer_step[6]_reg`` to ``u_warp.quad[0].post_offset[1]_reg``, +0.044 ns at
sign-off) was read on run r11's ECO 1 layout with the flow's nominal extraction at ss, where it reads +0.212 ns: the clamp's
seven cells sit within 40 um of ``steer_step[6]_reg`` (x = 2,553 um) and take 2.10 ns, from 4.455 to 6.553 ns;
the old shift update then takes the path to 13.129 ns at x = 2,603 um, and three buffers carry it 1.2 mm west to the
warp's register at x = 1,383 um (1.62 ns). The clamp's cells are on the path already, so moving them would not
gain, and ECO 1 was not rebuilt.

Repeatability
-------------

ECO 1's stage was repeated on run r11's revision A final database, with the committed stage script (unchanged
since commit c88c8e9), in a build folder of its own from 19:20 to 21:02, beside trial e11 and run r12's ECO stage
(load 8 to 24 where sampled): the placed change, the first round and rounds 2 to 5 gave databases equal byte for
byte to run r11's ECO 1, and each round's SPEF equals run r11's but for its date line. Round 5 changed nothing,
as in run r11.

Revision B's stage: trial e11 ran the adopted script on the same inputs (19:19 to 20:28) in a folder of its own,
and its rounds 2 to 5 (21:05 to 21:54) beside run r12's rounds and sign-off; run r12 ran the same stage from 19:41 to 21:38.
The placed change, each round's database and the chain report are equal byte for byte between the two. So both
ECO stages, which run r11 had not repeated, gave the same databases from the same inputs at different loads.

Hand-off
--------

``make handoff`` built revision B's 11 views (22:26 to 22:35, exit 0) and found revision A's and ECO 1's up to
date. Its functional SDC takes ``u_phase.iteration[1].y_in[18]_reg`` as the port budgets' reference, the register
nearest the mean clock arrival of 3.594, 1.970 and 1.299 ns at ss, tt and ff. That step loads all three corners'
parasitics in one session, while the timing models are written one corner a session. Read again with the ss or the
ff parasitics alone, the mean was the same (3.594 and 1.299 ns), so the header does not mix the corners.

Files
-----

``r12_eco2_signoff.txt`` is the sign-off excerpt (``scripts/signoff_excerpt.sh``), ``r12_eco2_route.png``
revision B's routed layout (``flow/image.tcl``), and ``signoff.csv`` holds revision B's figures as ``--record``
wrote them; revision A's and ECO 1's rows are run r11's.

.. image:: r12_eco2_route.png
