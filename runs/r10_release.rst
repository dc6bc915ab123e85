Run r10: release run of release 1.1
===================================

Run r10 is ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, in a fresh clone of commit 2682c19 with an
empty build folder and the locked limits beside the clone, at the flow's pinned thread counts. One wrapper script
was to run the two commands one after the other; nothing was restarted, and the run was ended in revision B's
sign-off (below), so ``make handoff`` did not run. ``make signoff`` started at 00:27 UTC on
2026-12-27 and was ended in revision B's sign-off, unfinished, when the work had to land. Commit 2682c19 holds every flow change of trials t1 to t4 (record
``t1_t4_tree_trials.rst``): the tree stage's leaf choice by name and distance, the input and output registers held
at their pins in global placement, the tree's nets timed as clock nets, delay cells with a strong output only. The
RTL is revision A's frozen RTL and the two patched copies; the ECO patches are those of release 1.0.

Host (``build/dse/reports/host.txt``, written by ``make signoff``): Intel Xeon Processor @ 2.00GHz, 15 cores,
47 GiB (46 available at the start), load 0.10 at the start; OpenROAD 26Q2, Yosys 0.69+post, signoff 1.6d,
Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8, Python 3.11.7.

Beside it ran: nothing until its global route ended (01:25). Then, beside its detailed route of revision A, the
loaded repeat of revision A through global route in a second clone (01:25 to 02:27, see Repeatability) and trial
nm's tree stage (01:30 to 01:34); beside its ECO rounds and sign-offs, a repeat of its detailed route (02:28 to
03:20), the database comparisons of section Repeatability (02:40 to 03:05), trial a3 (two more timing rounds on a
copy of revision A's last ECO round, 04:14 to 04:40), ``make handoff-revision`` for revision A and for ECO 1 in
the release clone once their final files existed (from 04:41), as in run r9, and the scripts that read its
reports for this record. None of them writes a file that ``make signoff`` reads, and none is a sign-off run.
Memory had at least 30 GB available whenever it was read.

Results
-------

The tool's own lines (``SIGNOFF PASS`` or ``SIGNOFF FAIL``, checks passed, checks not applicable):

* revision A: ``SIGNOFF FAIL dse (not signed off): 28 passed; failed: electrical; not applicable: frozen,
  rebuilt, levels, faults, record``. The failed item: ``slew/func/ss_100C_1v60: 2 pins over; worst
  u_tile_writer.write_data[90]_reg/D 0.8345 ns (at most 0.75), wire16383/X 0.8344 ns`` (and the same in shift).
* A with ECO 1: ``SIGNOFF PASS dse_eco1: 30 passed; not applicable: rebuilt, levels, faults, record``.
* revision B: no verdict. Its final database was built, and its sign-off was still running when the work had to
  land; stopping ended it.

The project's own checks on revision A and ECO 1: scan shift, X check and floorplan check pass, and ECO 1's
cell count passes (208 cells added, resized or moved, at most 300); the clock report fails on both against the
specification's 250 ps at ss (265.4 and 265.5 ps). On revision B's final database the own clock report reads 343.4 ps and the own cell count 296 (at most
300);
its other own checks and ``make loop-length`` did not run. ``make signoff`` ends with an error in any case, on revision A's sign-off and the
clock report.

Revision A's slew miss: the second and last timing round of revision A's ECO stage found one slew violation on its
extraction, resized that repeater (``wire16375``, clkbuf_1 to clkbuf_2) and inserted a new one behind it
(``wire16383``, a clkbuf_1, on a 215 um net with 108 um of met1 to ``u_tile_writer.write_data[90]_reg``). That new
net was routed but never extracted by the flow, since no round came after it, and sign-off reads it at 0.834 ns.
ECO 1's second round, on an extraction of revision A's final layout, found it and made it a clkbuf_2. Trial a3 ran
a third and a fourth round on a copy of revision A's last round: the third round's repair found the one slew violation on its extraction and made
``wire16383`` a clkbuf_2 (and added one antenna diode), with setup +0.249 ns and hold +0.053 ns on that
extraction; the fourth round found nothing to change. The flow now goes on with rounds until
one finds nothing to change (see the Makefile and ``eco/eco.mk``); revision A with that change was not signed off.

Before and after
----------------

Run r9 is release 1.0's release run (commit f0ac635); the rebuild is the clean rebuild of that commit, which built
the tree of runs r4 and r6; trial t2 is revision A of the committed flow with the other mirroring of one flip-flop
(see Repeatability). Skew and insertion are ``scripts/clock_report.tcl`` on each final database with the flow's
nominal extraction, all three corners in one session, as ``make signoff`` runs it; setup and hold are sign-off's.

Revision A:

============================  ==================  ==================  ==================  ==================
Figure                        Run r9              Rebuild of 1.0      Trial t2            Run r10
============================  ==================  ==================  ==================  ==================
sign-off                      PASS, 29 passed     PASS, 30 passed     PASS, 29 passed     **FAIL**, 28
                                                                                          passed (electrical)
skew at ss, insertion (ns)    282.0 ps,           328.9 ps            275.5 ps,           265.4 ps,
                              3.645 to 3.927                          3.565 to 3.840      3.575 to 3.840
skew at tt, insertion (ns)    222.8 ps,           not read            179.9 ps,           188.7 ps,
                              2.048 to 2.271                          1.987 to 2.167      1.989 to 2.178
skew at ff, insertion (ns)    194.8 ps,           not read            135.1 ps,           150.1 ps,
                              1.385 to 1.580                          1.336 to 1.471      1.338 to 1.488
func setup ss / tt / ff (ns)  +0.310 / 3.018 /    +0.315 / - / -      +0.306 / 3.124 /    +0.345 / 3.143 /
                              4.282                                   4.137               4.145
func hold ss / tt / ff (ns)   +0.205 / 0.119 /    - / - / +0.056      +0.227 / 0.112 /    +0.216 / 0.104 /
                              0.051                                   0.058               0.053
shift setup ss / tt / ff      15.640 / 17.617 /   not read            15.752 / 17.693 /   15.722 / 17.676 /
                              18.460                                  18.535              18.522
shift hold ss / tt / ff       0.205 / 0.119 /     not read            0.227 / 0.112 /     0.216 / 0.104 /
                              0.051                                   0.058               0.053
worst slew at ss              0.440 ns            not read            not read            0.834 ns (limit
                                                                                          0.75)
clock-pin slew at tt          137.9 ps            not read            not read            141.9 ps
tree cells (buffers, delay    788 (371, 181,      not read            703 (372, 168,      700 (372, 168,
cells, skew step, gates)      215, 20)                                142, 20)            139, 20)
tree power, of all logic      10.47 of 76.06 mW   not read            10.31 of 76.14 mW   10.32 of 76.15 mW
power, wire length            108.06 mW, 2.101 m  not read            108.14 mW, 2.075 m  108.15 mW, 2.074 m
============================  ==================  ==================  ==================  ==================

The rebuild's figures are those that were written down when it was made; the rest was not read. Trial t2's clock-pin slew was
not read. The path kinds (``scripts/path_groups.tcl``, func): run r10's register-to-register worst setup at ss is
+0.366 ns (the CORDIC, ``u_phase.vector_y[33]`` to ``iteration[1].x_in[15]``; run r9 +0.756, trial t2 +0.342),
data input to register +4.010 ns (run r9 +2.501), register to output +5.737 ns; hold at ff register to register
+0.053 ns, register to SRAM +0.069 ns.

ECO 1 and revision B:

==========================  ==================  ==================  ==================  ==================
Figure                      ECO 1, run r9       ECO 1, run r10      B, run r9           B, run r10
==========================  ==================  ==================  ==================  ==================
sign-off                    PASS, 30 passed     PASS, 30 passed     PASS, 30 passed     ended unfinished
setup at ss, hold at ff     +0.031, +0.051 ns   +0.039, +0.053 ns   +0.104, +0.059 ns   -0.002, +0.062 ns
                                                                                        (last round's
                                                                                        estimate)
skew at ss / tt / ff (ps)   281.5 / - / -       265.5 / 187.2 /     387.4 / - / -       343.4 / 156.3 /
                                                149.2                                   128.6 (own)
ECO cells (sign-off, own)   178, 174            205, 208            273, 290            -, 296
clock-pin slew at tt        137.9 ps            141.9 ps            144.7 ps            not read
==========================  ==================  ==================  ==================  ==================

The rebuild of release 1.0 gave ECO 1 +0.164 ns and +0.056 ns, 328.9 ps, 177 and 175 cells, and revision B
+0.137 ns and +0.061 ns, 367.6 ps, 266 and 271 cells, with revision B's sign-off failing on its record.

Repeatability
-------------

Every database that run r10 wrote up to its global route was compared with the loaded repeat's by
``scripts/db_compare.sh``, which writes each database's DEF, global-route guides and pins' access points as text,
without database ids, and compares those, then the files byte for byte. The repeat ran in a second clean clone of
the same commit, from an empty build folder, with ``make build/dse/7_route_global.odb``, at the flow's 8 threads,
beside run r10's detailed route of revision A (load 3.6 at its start, 8 to 10 during its tree stage, up to 15.7).

==================  ==========================================================  ===========================================
Stage               Run r10 against its loaded repeat                           Run r10 against earlier builds of the flow
==================  ==========================================================  ===========================================
synthesis           netlist equal                                               equal to run r9's (trial t1's input)
floorplan, grid     databases equal byte for byte                               equal to trial t1's
global placement    databases equal byte for byte                               equal to trial t1's
placement           databases equal byte for byte                               equal to trial t1's
tree                **differ**: one flip-flop mirrored the other way            equal byte for byte to the one-thread
                                                                                repeat of trial t2's tree stage; differs
                                                                                from t2 as from the loaded repeat
global route        **differ** (from the tree's difference: 5,167 DEF lines,    differs from t2 likewise; the loaded
                    3,689 guide lines, 32 more cells in run r10)                repeat's equals t2's in DEF, guides and
                                                                                access points
==================  ==========================================================  ===========================================

The tree stage's two results differ in one line of the DEF: ``u_tile_writer.write_data[13]_reg`` stands at the
same place, orientation S in run r10 and FS in the repeat. The stage's log differs in the last mirroring pass only
(30,120 mirrored instances and 1,862,704.8 um of wire length in run r10, 30,119 and 1,862,710.1 um in the repeat).
The same two results came out in session after session: at one thread and with the machine quiet the first
(run r10, the one-thread repeat of trial t2), at eight threads with the machine loaded the second (trial t2 at a
load of about 4 to 18, its repeat at 28.7, and this repeat at 9 to 10).

The cause is in OpenROAD's ``optimize_mirroring``, which the tree stage runs after its last legalization (it turns
about 30,000 cells there, as the placement stage's pass does).
It sorts the nets by wire length and takes them greedily, and nets of equal length stay in the order of a table
keyed by their memory address, so a tie falls one way or the other with the heap's layout, which a loaded machine
changes. OpenROAD's change "dpl: make optimize_mirroring deterministic" (a tie-break by net id) describes exactly
this; the installed 26Q2 build behaves as the code before it. The placement stage runs the same pass and has
repeated in every run so far, which shows only that it meets no such tie on this design, not that it can't.

Trial nm ran the tree stage without that pass, on run r10's placement, at 8 threads beside the route (load 10.7
to 11.2): 1,894,067.9 um of wire length, 1.7% more than with the pass, and setup +0.017 ns, hold +0.054 ns at the
stage's end against +0.021 and +0.047 ns. Dropping the pass would cost that wire length and was not adopted;
a single trial under load doesn't prove the stage repeatable without it either. The step stays host-dependent,
and this release names it (README, section Open).

What moves with it: trial t2 routed and signed off the second tree (its layout is what the loaded repeat would
have built further), run r10 the first. Their revision A figures side by side are in the table of section
Results; the difference between them is the spread that this one flip-flop brings.

The global route's databases of trial t2 and of the loaded repeat, built from the same tree database, are equal
in DEF, guides and access points, and differ in 192 bytes of the files. The same comparison on trial t2's global
route and its repeat of session 8 found 12,751 differing bytes, traced: the antenna diode's two pin-access patterns
(one per orientation) were numbered in the other order (database ids 14,911 and 14,923 swapped across 2,017
diode pins), each diode instance's index into them with it, and a table of the access points themselves. The
access points' layers and places are equal. Why the pin-access step that the global route runs numbered them in
another order was not traced further; the 192 bytes of this session's pair were not traced.

Detailed route was repeated from run r10's global-route database with the flow's script at 8 threads, beside run
r10's ECO rounds and sign-offs: from 02:28 to 03:20, load 8.6 at its start and 21 at its end, it gave a database equal byte for byte to run r10's (MD5 c55d10ed...). The ECO stages were not repeated.

Files
-----

Excerpts of the three sign-offs (``scripts/signoff_excerpt.sh``, with the worst path of each kind):
``r10_revA_signoff.txt`` and ``r10_eco1_signoff.txt`` (revision B's sign-off did not finish); ``--record`` wrote revision A's and ECO 1's
figures into the release clone's copy of ``signoff.csv``, which was not committed: revision B's were never
recorded, and a file of mixed runs would serve no comparison. ``signoff.csv`` keeps release 1.0's figures. ``r10_route.png`` is revision
A's routed layout (``flow/image.tcl``).

.. image:: r10_route.png

Hand-off: ``make handoff-revision`` built revision A's and ECO 1's views (22 of the 33) while
revision B was built and signed off; revision B's views and ``make handoff`` did not run, and there is no
``r10_eco2_signoff.txt``.
