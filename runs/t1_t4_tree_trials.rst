Trials t1 to t4: a tree stage that repeats, input and output registers at the pins, and the tree's nets timed as clock nets
=========================================================================================================================

These trials follow release 1.0 (commit f0ac635, run r9). A clean rebuild of that commit built another clock tree
than runs r8 and r9 from the same placement, so revision B's sign-off failed on its record, and the clock skew at
ss missed the specification's 250 ps in every run. The trials find why the tree stage didn't repeat, and judge
the next changes to the tree at the tree stage and at global route. None of them is a release run, and none was
signed off; trial t2 was routed further, as this record says below.

Host of every trial: Intel Xeon Processor @ 2.00GHz, 15 cores, 47 GiB; OpenROAD 26Q2, Yosys 0.69+post, signoff
1.6d. Loads are the kernel's one-minute load average, read at the start and end of each run.

Why the tree stage gave two trees
---------------------------------

The placement databases of runs r6, r8 and r9 are equal (same MD5), their tree databases are not: r4 and r6 hold
one tree, r8, r9 and a repeat of r8's tree stage another. The first difference in the tree stage's log is the
wire length before the first legalization, and the first difference in its reports is ``macro_clocks.txt``:
``quad[1].u_pre.u_macro`` clk0 hangs beside ``clock_tap14488`` in one tree and ``clock_tap14496`` in the other.
The flow picks, for each SRAM clock pin, the leaf that clocks most of the registers at that port. Two leaves
clocked equally many, and the tie went by the order of a sorted list of database handles, whose text is the
object's memory address. Memory addresses differ from one process to the next.

The tree stage of commit f716a91 (the old script) and of trial t1's flow (the new one, with the registers sorted by
name and a tie going to the leaf nearest to the registers, then by name), each on run r9's placement:

==========  ========================  ======================  ===============================================
Script      Threads, machine          Load, start to end      Tree database (MD5)
==========  ========================  ======================  ===============================================
old         8, alone                  0.01 to 2.89            b2fbfecb..., as runs r4 and r6
old         8, beside t1's placement  1.18 to 7.34            8a556e1c..., as runs r8 and r9
old         1, beside the same        1.18 to 4.05            8a556e1c..., as runs r8 and r9
new         8, alone                  3.54 to 1.81 (falling)  ce1b05ac...
new         8, beside t1's placement  1.18 to 8.64            ce1b05ac...
new         1, beside the same        1.18 to 5.05            ce1b05ac...
==========  ========================  ======================  ===============================================

The old script splits on the conditions of the run; the new one gives one database in all three. The same
check on the committed tree stage (strong delay cells, trial t2's flow, on t1's placement):

==========  ========================  ======================  ===============================================
Run         Threads, machine          Load, start to end      Tree database (MD5)
==========  ========================  ======================  ===============================================
t2          8, beside t1's route      about 4 to 18           1d9d2bbf...
repeat      8, beside two routes and  28.7 to 29.4            1d9d2bbf..., equal
            two global routes
repeat      1, beside the same        3.4 to 18.4             f3a859ea...: one flip-flop
                                                              (``u_tile_writer.write_data[13]_reg``) mirrored
                                                              the other way by the last ``optimize_mirroring``
==========  ========================  ======================  ===============================================

At the flow's fixed thread count (8) the tree stage repeats with the machine loaded. At one thread the last
mirroring pass of detailed placement turns one register differently (log: 30,119 against 30,120 mirrored
instances); the tree is the same. The flow sets its thread count in ``flow/settings.tcl``, so a run of the flow
doesn't meet that case. The repeat of t2's global route at 8 threads is listed below.

Input and output registers at the pins
--------------------------------------

Run c2's failing path, ``in_data[25]`` into ``u_input.word_data[25]_reg`` at -0.756 ns at global route, read in
its report: the input delay counts from the registers' mean clock arrival (3.833 ns), and the input register's
clock arrived at 3.431 ns, so 0.40 ns went to an early leaf. The wire from the west pin to the register, which
placement had put 1.8 mm into the block (x 2091 um), took 2.43 ns through a port buffer and five repeaters. The
last 3.87 ns went through six fanout buffers: antenna repair had put 97 diodes on the register's input net, and
slew repair, which counts a diode as a load, strung them on a chain of buf_1 and clkbuf_2 cells 17 to 20 loads
wide.

The cause is the register's place. The specification (section Timing budgets) puts the input register at the
west pins with no logic ahead of it. In run r9's placement, 58 of the 99 input flops lay more than 200 um from
their pins (the farthest 3.1 mm), and 23 of the 65 output flops up to 289 um from theirs. Global placement now
starts with each of these 164 flops beside its pin and holds it there (``flow/place_global.tcl``); in trial t1's
placement every input flop lies within 14 um of its pin and every output flop within 28 um. The long legs are now
register to register, inside a full cycle, as the specification's budget for the input register to the write ports
plans. The CI checks of both modes, the floorplan check and ``signoff run --early`` pass on t1's placement.

The tree's nets as clock nets, and its delay cells
--------------------------------------------------

Trial t1 is the flow with the new leaf choice, the pin registers and the tree's nets marked as clock nets, so
that the placement estimate times them on met3 across and met4 up and down (run c2's finding), built with
``make cts`` and ``make route_global`` from an empty folder but for run r9's synthesized netlist. Trial t2 is t1's
placement with the tree stage and global route of commit a2affe7, whose delay cells all have a strong output.

The skew and insertion at every register and SRAM clock pin come from ``scripts/clock_report.tcl``, in a session
of one corner and one mode each (after the tree with the placement estimate, at global route with the global
routes' parasitics):

==================  ===========  ===========  ===========  ====================  ==============  ==============
Trial, stage        Skew ss      Skew tt      Skew ff      Insertion ss (ns)     Setup ss (ns)   Hold ff (ns)
==================  ===========  ===========  ===========  ====================  ==============  ==============
t1, tree            216.3 ps     202.1 ps     151.4 ps     3.611 to 3.827        +0.038          +0.044
t1, global route    370.9 ps     227.3 ps     167.5 ps     3.716 to 4.087        +0.072          -0.015
t2, tree            244.3 ps     197.2 ps     161.3 ps     3.567 to 3.811        -0.061          +0.047
t2, global route    276.4 ps     202.2 ps     153.7 ps     3.689 to 3.965        -0.305          +0.054
==================  ===========  ===========  ===========  ====================  ==============  ==============

The shift mode gives the same skew (its clock shares the tree below the clock mux) and setup slack above 15 ns at
ss; its hold at ff is -0.020 ns in t1 at global route and +0.054 ns in t2.

From the tree to global route, t1's sinks moved by +86 to +347 ps (mean +164 ps). Read cell by cell, the common
part above the branches grew by about 50 to 90 ps, which moves every sink alike; the spread came from the delay
cells. Their own delay grew most in the weak cells: clkbuf_1 by 28 ps on average and up to 112 ps (output slew
0.17 to 0.31 ns), clkdlybuf4s25_1 and clkdlybuf4s50_1 by 26 ps on average and up to 68 ps, against 9 ps for the
clkbuf_16 buffers. A delay cell drives a tree buffer a few microns away, on a clock net that the router lays on
met3 and met4 only, and the placement estimate doesn't see the via stack and the met3 piece of such a net. Trial
t2 takes clkbuf_4 and the clkdlybuf4s*_2 cells only, in the tree stage and in the post-route skew step; its skew
at global route is 276.4 ps against t1's 370.9 ps.

Trial t2's global route ends with -0.305 ns of setup at ss (TNS -3.318 ns) in the CORDIC,
``u_phase.vector_x[33]`` to ``u_phase.iteration[1].y_in[12]``: 11.9 ns of logic through a sign bit's fanout
tree, with the capture clock 51 ps after the launch clock. The stage's repair didn't close it; in t1 the same
stage ended at +0.016 ns. The path is not a clock problem, and the timing ECO on the routed database is the next
repair on it.

The global route stage repeated on the 8-thread repeat of t2's tree database (equal to t2's), at 8 threads,
beside a detailed route and another global route (load 17.4 at the start, 13.1 at the end): its log is t2's but
for the run time, and the DEF and route guides written from the two databases are equal (same MD5). The two
database files themselves differ (MD5 c5c7fe95... against 07e0d46b...), in content that neither the DEF nor the
guides hold; what it is was not traced.

Trial t4: spare leaves for ECO 2
--------------------------------

ECO 2 adds a shadow and an active copy of a 10-bit threshold to the configuration registers, on their clock gate,
and hung both copies on the leaf of the nearest scale register, whose 10 old sinks then arrived 110 ps later
(run r7). Trial t4 tried giving revision A's tree a spare leaf for each copy: a clkbuf_16 tap at the middle of
the registers that the copy serves (the input register's threshold field, ``word_data[41:32]``, and the magnitude
register's bits 15 to 6), fed from the configuration gate through buffers of its own, and balanced at the tree
stage as if it drove the load of one of the gate's taps. On t2's placement and flow:

======================================  ===================================================================
Feed of the shadow leaf (1.8 mm)        Result at the tree stage, ss
======================================  ===================================================================
one buffer beside the gate              input slew 0.61 ns at the leaf; at global route the tree read
                                        301.9 ps (t2: 276.4 ps), setup -0.311 ns, hold at ff +0.056 ns
a buffer every 600 um (four)            the leaf 0.6 ns after the tree's target (4.380 against 3.767 ns)
a buffer every 1000 um (two)            the leaf 0.11 ns after the target (3.881 ns), input slew 0.32 ns
======================================  ===================================================================

The active copy's leaf (1.2 mm from the gate) came within the target in every case. The configuration gate sits
among its registers at about x = 1,730 um, and no feed from it reaches the west pins both early and sharp enough
for the tree's own balancing, which can only add delay. Not adopted: ECO 2 on main still takes the nearest
scale register's leaf, and the code of the trial is not in the flow.

Results of trial t2
-------------------

Trial t2 continued from its global route with the flow's own scripts in order (``flow/route.tcl``, the two ECO
rounds of ``flow/extract.tcl`` and ``flow/eco.tcl`` with the post-route skew step, ``flow/final.tcl``,
``flow/gds.py``), then ``signoff run signoff/dse.toml`` and the project's own checks on revision A. The ECOs were
not run. Detailed routing ended with no violation and no antenna violation.

The routed tree read quite differently from its global-route estimate: on the ECO's first extraction (the kit's
maximum-RC rules at ss) every sink arrived earlier, by 78 to 336 ps (mean 162 ps), and the skew at ss was
418.4 ps. The most moved were the north-west quadrant's warp and read-data registers and its pre macro's clk1.
The post-route skew step then added 142 delay cells (run r9: 215) and made 106 tree drivers smaller; on the next
round's extraction the skew at ss read 257.5 ps, the earliest sinks being ``quad[1].u_pre``'s clk0 and the input
register at the west pins, the latest the tile writer's write address registers. Setup at ss on the extractions
was +0.320 ns before the ECO and +0.233 ns after its first round, hold at ff -0.020 ns before the ECO and
+0.026 ns after it, before the second round's repair: the CORDIC path that failed at global route was not among
the failing paths once routed.

``scripts/clock_report.tcl`` on the final database with the flow's nominal extraction, each corner in a session
of its own (the same figures as one session of three corners), against run r9's revision A:

==============  ==============================  ==============================  ==============================
Revision A      ss: insertion, skew             tt: insertion, skew             ff: insertion, skew
==============  ==============================  ==============================  ==============================
run r9          3.645 to 3.927 ns, 282.0 ps     2.048 to 2.271 ns, 222.8 ps     1.385 to 1.580 ns, 194.8 ps
trial t2        3.565 to 3.840 ns, 275.5 ps     1.987 to 2.167 ns, 179.9 ps     1.336 to 1.471 ns, 135.1 ps
==============  ==============================  ==============================  ==============================

The skew at ss still misses the specification's 250 ps; at tt and ff it fell by 43 and 60 ps, and the insertion
by about 80 ps at ss.

Sign-off of trial t2's revision A (``signoff run signoff/dse.toml --record`` in t2's folder, with the locked
limits beside it): **SIGNOFF PASS, 29 passed** (not applicable: frozen, rebuilt, levels, faults, record), setup
+0.306 ns at ss and hold +0.058 ns at ff (run r9: +0.310 and +0.051), 108.14 mW. The own checks: scan shift, X
check and floorplan check pass; the clock report fails on the skew at ss (275.5 ps). This sign-off's figures were
written to t2's own copy of ``runs/signoff.csv``, not to the project's.

``scripts/path_groups.tcl`` on that sign-off's layout and parasitics, func mode (run r9's revision A in
brackets): setup at ss, register to register +0.342 ns (+0.756), data input to register +3.999 ns (+2.501),
SRAM to register +1.581 ns (+2.079), register to output +5.712 ns (+5.469), other inputs to register +0.306 ns
(+0.310, scan enable); hold at ff, register to register +0.058 ns, data input to register +0.210 ns, register to
SRAM +0.074 ns. The worst register-to-register path is now the CORDIC's (``u_phase.vector_y[33]`` to
``iteration[1].x_in[15]``), the class that failed at global route.

``scripts/clock_tree_power.py`` on sign-off's power table, against run r9's revision A:

==========  =======  ============  =============  ==============  ===============  ==================
Run         Buffers  Tree delays   Skew step      Clock gates     Tree cells       Tree power
==========  =======  ============  =============  ==============  ===============  ==================
r9          371      181           215            20              788              10.47 of 76.06 mW
t2          372      168           142            20              703              10.31 of 76.14 mW
==========  =======  ============  =============  ==============  ===============  ==================

.. image:: t2_route.png

Trial t2's routed revision A (``flow/image.tcl``): the input register's column at the west pins, whose outputs
run east along the band, and the output register at the east pins.

ECO 1 on trial t2's revision A
------------------------------

ECO 1's stage (``flow/eco_step_clamp.tcl``, then the timing rounds of ``flow/eco.tcl``) ran on t2's final
database; its sign-off was not run. After the stage, on the second round's extraction, setup at ss was
-0.656 ns (TNS -7.897 ns) from ``steer_step[12]`` to ``u_warp.quad[2].post_centre_address[0]``, the path class of
run r9's +0.031 ns. The clamp's cells on it already sit within 30 um of ``steer_step[12]`` (x 2536 to 2569 um),
and the path's length is the old shift update's leg to the warp register 1.4 mm away. The clamp's share is its
first gate, a nor3_1 of 0.956 ns driving 18 fF: a matter of its size, not its place, so the placement change that
was considered for this path would not help. Round 2 brought the path to -0.088 ns on round 3's extraction, and
round 3's repair (4 cells resized) ended at +0.028 ns by its own estimate, ending at
``u_warp.quad[3].post_offset[0]``. ECO 1's final database, its extraction and its sign-off were not made, so the
margin is that estimate: under 0.1 ns, as in run r9 (+0.031 ns at sign-off).
