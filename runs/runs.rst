Runs
====

One row per run of the flow on the full design. Setup figures are at ss_100C_1v60 and hold at ff_n40C_1v95, in the
``func`` mode, with scan flops, clock gates, 5% OCV and the specification's uncertainty. Placement figures use
placement parasitics and ideal clocks. Routed runs give sign-off's figures, on its own extraction.

=====  =======  ========================  ========  ========  ========  ========  =====  ====================
Run    Commit   Stage reached             WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area
=====  =======  ========================  ========  ========  ========  ========  =====  ====================
p2     239daf0  detailed placement        -0.618    -7.978    +0.050    not run   n/a    0.385 mm2 cells,
                                                                                         44.03% utilization
p3     eb3cccf  detailed placement        -0.255    -2.111    +0.051    not run   n/a    0.356 mm2 cells,
                                                                                         44.10% utilization
r2     eb3cccf  routed, sign-off of       +0.068    0         +0.030    0         clean  0.434 mm2 cells,
                timing, layout, decks                                                    47% with macros and taps
r3     f5a9b3f  routed, full sign-off     +0.500    0         +0.020    0         clean  67,505 cells synthesized,
                (SIGNOFF FAIL)                                                           44.14% utilization
r4     8c1f61a  make signoff from a       +0.232    0         +0.007    0         clean  67,941 cells synthesized,
       503e5a2  clean checkout                                                           44.21% utilization
                (SIGNOFF FAIL)
r5     0408508  ECO stage again on r4's   +0.232    0         +0.021    0         clean  as run r4
                routed database, full
                sign-off (SIGNOFF FAIL)
c1     8c1f61a  global route, balanced    -0.216    -0.842    +0.007    0         n/a    as run r4, 385 ps
                tree (not adopted)                                                       of clock skew at ss
c2     bffe4f7  global route, own tree    -0.756    -0.756    +0.060    0         n/a    as run r4, 290 ps
                with clock nets marked                                                   of clock skew at ss
r6     bffe4f7  make signoff from a       +0.315    0         +0.056    0         clean  67,941 cells synthesized,
       0d17426  clean checkout                                                           44.21% utilization
                (SIGNOFF PASS)
r7     01fd703  release run: revision A   +0.315    0         +0.056    0         clean  as run r6
       5e9f5eb  signed off again, then
                ECO 1 and revision B
                (SIGNOFF PASS on all
                three)
r8     4e167c1  release run: make         +0.310    0         +0.051    0         clean  67,941 cells synthesized,
                signoff from an empty                                                    44.21% utilization
                folder, resumed once
                (SIGNOFF PASS on all
                three)
r9     f0ac635  release run: make         +0.310    0         +0.051    0         clean  as run r8 (same
                signoff from an empty                                                    netlists and DEFs)
                folder, uninterrupted
                (SIGNOFF PASS on all
                three)
t1     84b2d18  global route: registers   +0.072    0         -0.015    0         n/a    0.385 mm2 cells at
                at the pins, tree nets                                                   the floorplan, 371 ps
                marked (not routed)                                                      of clock skew at ss
t2     a2affe7  global route on t1's      -0.305    -3.318    +0.054    0         n/a    as t1, 276 ps of
                placement, strong delay                                                  clock skew at ss
                cells; then routed
t4     a2affe7  global route on t1's      -0.311    -2.860    +0.056    0         n/a    as t1, 302 ps of
       + trial  placement, spare leaves                                                  clock skew at ss
                for ECO 2 (not adopted)
r10    2682c19  release run of release    +0.345    0         +0.053    0         clean  67,933 cells synthesized,
                1.1: make signoff from                                                   44.21% utilization, 265 ps
                an empty folder (SIGNOFF                                                 of clock skew at ss
                FAIL on revision A:
                slew; PASS on ECO 1;
                revision B's sign-off
                ended unfinished)
m1     c88c8e9  mirroring pass in a       n/a       n/a       n/a       n/a       n/a    the tool's results, byte
                fixed order, on run                                                      for byte
                r10's databases
                (adopted)
r11    c88c8e9  release run of release    +0.306    0         +0.058    0         clean  67,933 cells synthesized,
       6c880c4  1.1: make signoff from                                                   44.21% utilization, 276 ps
                an empty folder (SIGNOFF                                                 of clock skew at ss
                PASS on revision A after
       f06db9f  a stale pending row;
                PASS on ECO 1; revision
                B FAIL, then rebuilt at
                f06db9f: PASS)
t5     3f78cbd  global route on run       -0.516    -7.634    +0.050    0         n/a    as r11, 313 ps of
       + trial  r11's placement, clones                                                  clock skew at ss
                of the configuration
                gate as spare leaves
                (not adopted)
r12    bb68d7f  revision B rebuilt on     +0.095    0         +0.052    0         clean  0.456 mm2 cells, 227
                run r11's ECO 1 layout                                                   ECO cells by the own
                (SIGNOFF PASS; own                                                       count, 394 ps of clock
                chain balance missed)                                                    skew at ss
r13    f8ecb90  revision B rebuilt on     +0.041    0         +0.050    0         not    262 ECO cells by the
                run r11's ECO 1 layout                                            run    own count, 293 ps of
                (sign-off failed on                                                      clock skew at ss
                clock-pin slew, stopped
                in DRC)
r14    db7df6c  revision B rebuilt on     +0.029    0         +0.053    0         clean  0.457 mm2 cells, 295
                run r11's ECO 1 layout                                                   ECO cells by the own
                (SIGNOFF PASS)                                                           count, 299 ps of clock
                                                                                         skew at ss
r16    0458ff3  release run of release    +0.306    0         +0.058    0         clean  67,933 cells synthesized,
       b6239b2  1.4: all three                                                           44.21% utilization, 276 ps
                revisions from an empty                                                  of clock skew at ss
                folder, signed off with
                the bypass mode (SIGNOFF
                PASS on all three)
=====  =======  ========================  ========  ========  ========  ========  =====  ====================

Run r2 took the RTL of eb3cccf with the first versions of the clock tree and routing scripts, which were not
committed in that form. Run r3 is the RTL of f5a9b3f with the flow of the commit that adds its record. Run r4
is ``make signoff`` in a clean clone of 8c1f61a, resumed at the ECO stage with that stage's files of 503e5a2.
Hold in run r4 is at ff; at tt it is +0.001 ns.

Records: ``p2_trial_placement.rst``, ``p3_lane_pipeline.rst``, ``r2_first_route.rst``, ``r3_first_signoff.rst``,
``r4_make_signoff.rst``, ``r5_eco_rerun.rst``, ``c1_balanced_tree.rst``, ``c2_marked_clock_nets.rst``,
``r6_closure.rst``, ``eco1_step_clamp.rst``, ``eco2_low_correlation_hold.rst``, ``r8_release.rst``,
``r9_release.rst``, ``t1_t4_tree_trials.rst``, ``r10_release.rst``, ``r11_release.rst``,
``t5_spare_gates.rst``, ``r12_eco2_rebuild.rst``, ``r13_r14_eco2_leaves.rst``. Runs c1 and c2 are trials of the clock tree on run r4's placement, judged at global route
with global-route parasitics (their hold is at ff in the same session). Run r6 is ``make final`` from a clean
clone of bffe4f7, then ``make signoff`` after a pull to 0d17426, which changed no input of a layout stage. Run
r7 is the release run in the same clone: ``make signoff`` after a pull to 01fd703 signed off revision A again,
then ``make -k -j2 signoff-eco1 signoff-eco2`` after a pull to 5e9f5eb built and signed off both ECOs (records
``eco1_step_clamp.rst`` and ``eco2_low_correlation_hold.rst``; its row gives revision A's figures). ECO 1:
setup +0.164 ns, hold +0.056 ns, 177 cells by sign-off's count. Revision B: setup +0.137 ns, hold +0.061 ns, 266 cells by sign-off's count.

Run r8 was the first release run: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 4e167c1
with an empty build folder, stopped once at revision A's ECO stage and started again in the same folder (record
``r8_release.rst``). Its row gives revision A's figures. ECO 1: setup +0.031 ns, hold +0.051 ns, 178 cells by
sign-off's count. Revision B: setup +0.104 ns, hold +0.059 ns, 273 cells by sign-off's count. From the same placement as run r6, run r8 built a different clock tree
(282.0 ps of skew at ss against 328.9 ps), and the cause was not traced.

Run r9 is the release run of release 1.0: ``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` in a
fresh clone of f0ac635 with an empty build folder, neither stopped nor restarted (record ``r9_release.rst``). Its
row gives revision A's figures; ECO 1 and revision B have run r8's figures, since all three final netlists and
DEFs equal run r8's. ``signoff run --release`` passes on each revision's final files.

Trials t1, t2 and t4 follow release 1.0 (record ``t1_t4_tree_trials.rst``). Their global-route rows are read by
``scripts/clock_report.tcl`` in a session of one corner each, setup at ss and hold at ff, with the global routes'
parasitics. Trial t1 is ``make route_global`` of 84b2d18's flow from run r9's synthesized netlist; t2 and t4 are
the tree stage and global route on t1's placement, t4 with a spare-leaf change to ``flow/cts.tcl`` that was not
committed. Trial t2 was then routed and its revision A signed off (SIGNOFF PASS, 29 passed, setup +0.306 ns,
hold +0.058 ns, 275.5 ps of skew at ss), and ECO 1's stage was run on it without a sign-off; see its record and
the excerpt ``t2_revA_signoff.txt``.

Run r10 is the release run of release 1.1: ``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` in a
fresh clone of 2682c19 with an empty build folder, not restarted, and ended unfinished in revision B's sign-off
(record ``r10_release.rst``).
Its row gives revision A's figures (sign-off's setup and hold, which do not count the slew miss). ECO 1:
SIGNOFF PASS, 30 passed, setup +0.039 ns, hold +0.053 ns, 205 cells by sign-off's count. Revision B: its sign-off was ended unfinished. Trials nm (the tree stage without its last mirroring pass) and a3 (two more
timing rounds on run r10's revision A) are described in the same record; neither was signed off.

Trial m1 ran ``flow/mirror.tcl`` and ``optimize_mirroring`` on the same databases of run r10, before the placement
stage's and the tree stage's mirroring pass; both wrote equal databases, and the procedure replaced the tool's pass
in commit c88c8e9 (record ``r11_release.rst``). Run r11 is the release run of that commit: ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder; revision A's sign-off was made again with
``make signoff-dse`` after a pull to 6c880c4, which removed a stale row of ``signoff/pending`` and changed no input
of a layout stage. Its row gives revision A's figures, which equal trial t2's: its databases through the ECO
stage's second round are trial t2's byte for byte. ECO 1: SIGNOFF PASS, 30 passed, setup +0.044 ns,
hold +0.058 ns, 201 cells by sign-off's count. Revision B, resumed in the same folder after a stop: SIGNOFF FAIL
on clock-pin slew at tt (216.1 ps), with 320 ECO cells by the own count; rebuilt alone after a pull to f06db9f,
which changed ECO 2's stage script only: SIGNOFF PASS, 30 passed, setup +0.034 ns, hold +0.057 ns, 250 cells by
sign-off's count and 303 by the own count, which counts antenna diodes and fails (record ``r11_release.rst``,
section Revision B). Release 1.1 is this run.

Trial t5 is the tree stage and global route on run r11's placement with clones of the configuration clock gate as
spare leaves for ECO 2 (record ``t5_spare_gates.rst``, change ``t5_spare_gates.patch``, not adopted).

Run r12 rebuilt revision B alone in run r11's release clone after a pull to bb68d7f, which changed ECO 2's stage
script only, with ``make signoff-eco2 SIGNOFF_ARGS=--record``, ``make loop-length`` and ``make handoff`` (record
``r12_eco2_rebuild.rst``). Its row gives revision B's figures. Trials e8 to e12 of ECO 2's first round, and the
repeats of ECO 1's and revision B's stages, are in the same record. Release 1.2 is run r11's revision A and ECO 1
with run r12's revision B.

Runs r13 and r14 rebuilt revision B alone on run r11's ECO 1 layout, with ECO 2's stage of commits f8ecb90 and
db7df6c, which put the threshold flops on leaves chosen by their arrival and share them out over the chains to
362 and 363 flops (record ``r13_r14_eco2_leaves.rst``). Run r13 ran in run r11's release clone, and its sign-off
failed on clock-pin slew at tt and was stopped in its DRC; run r14 ran in a fresh clone whose build folder holds hard
links to run r11's revision A and ECO 1 folders. Their rows give revision B's figures. Release 1.3 is run r11's
revision A and ECO 1 with run r14's revision B. Trial e13, the first round of ECO 2's stage with one more long-wire buffer at
the sinks, is in the same record.

Run r16 built revision A, ECO 1 and revision B from an empty folder with ``make final eco1 eco2`` at commit 0458ff3
on another host, and signed each off at commit b6239b2 with the bypass mode added (``make signoff-dse``,
``make signoff-eco1``, ``make signoff-eco2``, each with ``SIGNOFF_ARGS=--record``, then ``--release`` on each). The
layouts came out as release 1.3's, and sign-off's figures equal runs r11's and r14's. Its row gives revision A's
figures; ECO 1: SIGNOFF PASS, 30 passed, setup +0.044 ns; revision B: SIGNOFF PASS, 30 passed, setup +0.029 ns, 295
ECO cells by the own count, 299 ps of skew. Release 1.4 is this run (record ``r16_bypass_reset.rst``).
