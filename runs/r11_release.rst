Run r11: release run of release 1.1, with the mirroring pass in a fixed order
=============================================================================

Run r11 is ``make signoff SIGNOFF_ARGS=--record``, to be followed by ``make handoff``, in a fresh clone of commit
c88c8e9 with an empty build folder and the locked limits beside the clone, at the flow's pinned thread counts, from
one wrapper script. ``make signoff`` started at 06:51 UTC on 2026-12-27. Commit c88c8e9 is run r10's flow (commit
2682c19) with two changes: the ECO stages' timing rounds go on until one finds nothing to change (commit b735d9f),
and the placement and tree stages mirror cells with ``flow/mirror.tcl`` in place of OpenROAD's
``optimize_mirroring`` (commit c88c8e9, trial m1 below). The RTL is revision A's frozen RTL and the two patched
copies; the ECO patches are those of release 1.0.

The work stopped at 12:20 UTC, which ended the make: revision A had SIGNOFF PASS (second sign-off, below),
revision A with ECO 1 SIGNOFF PASS, and revision B was in its ECO stage's third timing round. At 12:52
``make signoff-eco2 SIGNOFF_ARGS=--record`` resumed the run in the same clone and build folder; the content hashes
found revision B's first ECO round complete, so make rebuilt B's stage from its second round, and nothing of
revision A or ECO 1. That revision B failed sign-off on clock-pin slew and the own ECO cell count (section
Revision B). ECO 2's stage script was changed (commit f06db9f), the clone was pulled to that commit, and
``make signoff-eco2 SIGNOFF_ARGS=--record`` (14:32 to 16:53) rebuilt revision B alone, from its first ECO round,
since no input of revision A's or ECO 1's stages had changed; ``make loop-length`` and ``make handoff`` followed.
Release 1.1 is this run: revision A and ECO 1 as first built (their stages' files are the same at c88c8e9 and
f06db9f), revision B as rebuilt.

Host (``build/dse/reports/host.txt``, written by ``make signoff``): Intel Xeon Processor @ 2.00GHz, 15 cores,
47 GiB (46 available at the start), load 1.95 at the start; OpenROAD 26Q2, Yosys 0.69+post, signoff 1.6d,
Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8, Python 3.11.7.

Beside it ran: nothing until its tree stage ended (07:21; load 1.0 to 1.6 during that stage). Then a clean-clone run
of ``.ci/run`` (07:22 to 07:53, beside its global route), the loaded repeat of revision A in a second clean clone
(07:47 to 10:39: synthesis to global route beside its detailed route, then detailed route and the ECO stage's rounds
beside its ECO rounds and sign-offs; see Repeatability), the database comparisons of that section, the second
sign-off of revision A (``make signoff-dse``, 10:41 to 11:38), ``make handoff-revision`` for revision A (11:33 to
11:41) and for ECO 1 (12:11 to 12:18) in the release clone once their sign-offs had ended, and the scripts that read
its reports for this record. None of them writes a file that ``make signoff`` reads, and none is a sign-off run.
Memory had at least 23 GB available whenever it was read (once a minute). Beside the resumed and rebuilt revision B
ran trial t5 (12:55 to 14:21, record ``t5_spare_gates.rst``), the first-round trials of ECO 2's stage below (14:14
to 14:35, each in a build folder of its own), a clean-clone run of ``.ci/run`` (14:32 to 15:05), the ``--release``
sign-offs of revision A and ECO 1 (14:45 to 15:36), each into a folder of its own, and, after the make, revision B's
(16:53 to 17:38); memory had at least 13 GB available whenever it was read (every five minutes), and the load stayed
under 22.

Revision A's first sign-off and the stale pending row
------------------------------------------------------

Revision A's ECO stage ran three timing rounds: the first (skew step and repair) changed 228 cells and added 10
antenna diodes, the second changed 5 cells, the third changed nothing, and the stage ended there. Its sign-off
inside ``make signoff`` gave ``SIGNOFF FAIL dse (not signed off): 28 passed; failed: electrical``, and the one
failed item was ``pending/slew/*/ss_100C_1v60: nothing fails under the pending row
dse:electrical:slew/*/ss_100C_1v60: remove the row``. That row had been written for run r10's slew miss, to be
removed once a run passed; this run no longer had the miss, and the tool fails a row that nothing needs. Every
other item of the electrical check passed. The row was removed (commit 6c880c4), the release clone was moved to
that commit with ``git pull`` (it changes ``signoff/pending`` only, which no build stage reads), and once the
make's own ``signoff-dse`` recipe had ended (10:41), ``make signoff-dse SIGNOFF_ARGS=--record`` ran in the same
clone beside the rest of the make; it rebuilt nothing. The first report is kept in the build folder; the figures
below are the second's. Run r9 set the precedent of a sign-off made again after the make.

Results
-------

The tool's own lines:

* revision A, inside the make: ``SIGNOFF FAIL dse (not signed off): 28 passed; failed: electrical; not
  applicable: frozen, rebuilt, levels, faults, record`` (the stale pending row above);
* revision A, again after the row's removal: ``SIGNOFF PASS dse: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record``;
* A with ECO 1: ``SIGNOFF PASS dse_eco1: 30 passed; not applicable: rebuilt, levels, faults, record``;
* revision B, first build (ECO 2's stage of c88c8e9): ``SIGNOFF FAIL dse_eco2 (not signed off): 29 passed;
  failed: clocks; not applicable: rebuilt, levels, faults, record`` (``slew/func/tt_025C_1v80: 216.14 ps (at most
  150), u_input.shadow_scale[12]_reg/CLK; 18 of 2899 pins over``, and the same in shift mode);
* revision B, rebuilt with ECO 2's stage of f06db9f: ``SIGNOFF PASS dse_eco2: 30 passed; not applicable: rebuilt,
  levels, faults, record``;
* with ``--release`` and its own ``--out`` folder, after the make: ``SIGNOFF PASS dse: 30 passed; not
  applicable: frozen, rebuilt, levels, faults`` and ``SIGNOFF PASS dse_eco1: 31 passed; not applicable: rebuilt,
  levels, faults``; ``SIGNOFF PASS dse_eco2: 31 passed; not applicable: rebuilt, levels, faults``
  (the rebuilt revision B).

The project's own checks on revision A and ECO 1: scan shift (8 chains of 359 and 360 flops), X check and
floorplan check pass, and ECO 1's cell count passes (207 cells: 175 added, 32 resized, none moved; at most 300);
the clock report fails on both against the specification's 250 ps at ss (275.5 ps). On the rebuilt revision B,
scan shift (8 chains of 362 and 363 flops), X check and floorplan check pass; the clock report fails (380.5 ps at
ss), and so does the own ECO cell count: **303 cells** (268 added, 35 resized, none moved) against the
specification's 300. The own count takes every cell but fill and taps, and 71 of the 268 added cells are antenna
diodes that the ECO stage's routing added; sign-off's ``eco_cells`` figure (cells added, resized or moved, its
goal of at most 300) counts 197 added, 35 resized and 18 moved, 250, and leaves the diodes out. The own check
stays as it is, and revision B's 303 is a listed miss. ``make loop-length`` passes (36 passed). ``make signoff``
ends with an error on the clock reports and on revision B's cell count.

ECO 1's ECO stage ran its first round (the change and its repair) and then timing rounds 2 to 5, which changed 19
cells (and added one antenna diode), 5 cells, 1 cell and nothing. Round 5 is ``ECO_MAX_ROUND``: had it changed a
cell, the stage would have failed. Revision B's stage, first build: 270, 14, 2, 1 and 0 cells in rounds 1 to 5;
rebuilt: 224, 13 (and 2 antenna diodes), 1, 1 and 0. Each of the three ECO stages of this run ended in round 5,
with no spare round.

ECO 1's worst setup path is ``steer_step[6]_reg`` to ``u_warp.quad[0].post_offset[1]_reg`` at +0.044 ns (run r10:
+0.039 ns, ``steer_step[4]`` into quadrant 2), the step clamp's path, as in every run so far. Revision B's is the
same clamp path into quadrant 3 (``steer_step[6]_reg`` to ``u_warp.quad[3].post_offset[0]_reg``, +0.034 ns).

Revision B
----------

The first build of revision B put each threshold copy on the clock leaf of the scale register nearest to what it
serves, as ECO 2's stage had done since run r7. The shadow copy's 10 flops joined ``clock_tap15506``, a clkbuf_4
with 8 registers: the post-route skew step of revision A had made that tap smaller to delay it. With 18 registers
its clock pins read 219 ps of slew at tt (own reading on the final database; sign-off: 216.14 ps, limit 150 ps).
The active copy joined ``clock_tap15510``, a clkbuf_16, which went from 1 to 11 registers at 69.5 ps. The first
round's repair added 130 buffers, 72 of them on 12 wires of 1.4 mm from the shadow threshold's next-state gates,
which sat at the mean of their connections (x = 460 um), to the copy at x = 1,790 um: the repair put a buf_6 every
170 to 220 um on each. The own cell count came to 320 (286 added, 34 resized; sign-off's figure 296).

Commit f06db9f changes ECO 2's stage in two ways. Each copy takes a leaf of the configuration gate of its own,
driven by the tree's tap buffer (clkbuf_16), the one with the fewest registers, and between those the one whose
register lies nearest to what the copy serves. And the change's nets that cross the block, with their sinks close
together, get a buf_8 beside the driver and one every 700 um before the repair runs. Trials of the first round
alone on ECO 1's final layout of this run (each stopped once the round's cell count was printed, but the last):

============================================  ========================================
First round of ECO 2's stage                  Cells added or resized in the round
============================================  ========================================
first build (nearest scale register's leaf)   270
new leaf choice alone                         276
repair's slew and capacitance margins at 0    255
``-max_wire_length`` 1000 or 700 um           276 (no change: the buffers were for slew)
one buf_8 half way on each long wire          246 (the repair still put three buf_6
                                              between the gate and it)
buf_8 beside the driver and every 700 um      224 (adopted)
============================================  ========================================

Two trials with ``-buffer_gain`` were stopped before their count. The rebuilt revision B puts the shadow copy on
``clock_tap15509`` (1 register before, 11 after, 68.7 ps of clock slew at tt) and the active copy on
``clock_tap15511`` (1 before, 11 after, 94.6 ps). Its tree, by sign-off's workload: 703 cells (372 buffers, 168
delay cells, 142 of the skew step, 20 gates, the mux), 10.33 of 76.28 mW.

The skew at ss rose to 380.5 ps (first build 351.7 ps): the active copy's flops are now the tree's latest sinks
(3.951 ns). The leaf they joined clocked ``u_input.pending_line_start_reg`` at 3.835 ns in revision A, 5 ps under
the latest sink (3.840 ns), and arrives 112 ps later with the 10 flops; the shadow copy's leaf moved by 78 ps, from
3.815 ns. The leaf choice reads the tap's size and load, not its arrival: picking among the qualifying leaves by
their extracted arrival, the earliest first, is the next step and was not tried. The configuration gate's leaves in
revision A, with the arrival at ss of one register on each (own clock report on its final database):
``clock_tap15506`` (clkbuf_4, 8 registers, 3.673 ns), ``clock_tap15512`` (clkbuf_16, 17 registers, the active scale,
3.700 ns), ``clock_tap15507`` (4 registers, 3.812 ns), ``clock_tap15508`` (2, 3.794 ns), and ``clock_tap15509``,
``clock_tap15510`` and ``clock_tap15511`` (1 each, 3.815, 3.826 and 3.835 ns). The single-register leaves that the
rule took are the latest; ``clock_tap15512`` arrives 140 ps earlier and drives a clkbuf_16. At tt and ff the skew is
185.0 and 134.1 ps.

Before and after
----------------

Run r9 is release 1.0's release run (commit f0ac635); run r10 is the first release run of release 1.1 (commit
2682c19), whose tree stage gave the other orientation of one flip-flop; trial t2 is revision A of the flow of
runs r10 and r11 with the tree that run r11 now builds every time. Run r11's databases of revision A through its
ECO stage's second round are trial t2's byte for byte (``scripts/db_compare.sh``), and its third round changed
nothing, so its revision A figures equal trial t2's. Skew and insertion are ``scripts/clock_report.tcl`` on each
final database with the flow's nominal extraction, all three corners in one session, as ``make signoff`` runs it;
setup, hold, slew and power are sign-off's.

Revision A:

============================  ==================  ==================  ==================  ==================
Figure                        Run r9              Run r10             Trial t2            Run r11
============================  ==================  ==================  ==================  ==================
sign-off                      PASS, 29 passed     **FAIL**, 28        PASS, 29 passed     PASS, 29 passed
                                                  passed, electrical                      (second sign-off)
skew at ss, insertion (ns)    282.0 ps,           265.4 ps,           275.5 ps,           275.5 ps,
                              3.645 to 3.927      3.575 to 3.840      3.565 to 3.840      3.565 to 3.840
skew at tt, insertion (ns)    222.8 ps,           188.7 ps,           179.9 ps,           179.9 ps,
                              2.048 to 2.271      1.989 to 2.178      1.987 to 2.167      1.987 to 2.167
skew at ff, insertion (ns)    194.8 ps,           150.1 ps,           135.1 ps,           135.1 ps,
                              1.385 to 1.580      1.338 to 1.488      1.336 to 1.471      1.336 to 1.471
func setup ss / tt / ff (ns)  +0.310 / 3.018 /    +0.345 / 3.143 /    +0.306 / 3.124 /    +0.306 / 3.124 /
                              4.282               4.145               4.137               4.136
func hold ss / tt / ff (ns)   +0.205 / 0.119 /    +0.216 / 0.104 /    +0.227 / 0.112 /    +0.227 / 0.112 /
                              0.051               0.053               0.058               0.058
shift setup ss / tt / ff      15.640 / 17.617 /   15.722 / 17.676 /   15.752 / 17.693 /   15.752 / 17.693 /
                              18.460              18.522              18.535              18.534
shift hold ss / tt / ff       0.205 / 0.119 /     0.216 / 0.104 /     0.227 / 0.112 /     0.227 / 0.112 /
                              0.051               0.053               0.058               0.058
worst slew at ss              0.440 ns            0.834 ns (limit     not read            0.424 ns
                                                  0.75)
clock-pin slew at tt          137.9 ps            141.9 ps            not read            139.0 ps
tree cells (buffers, delay    788 (371, 181,      700 (372, 168,      703 (372, 168,      703 (372, 168,
cells, skew step, gates)      215, 20)            139, 20)            142, 20)            142, 20)
tree power, of all logic      10.47 of 76.06 mW   10.32 of 76.15 mW   10.31 of 76.14 mW   10.31 of 76.14 mW
power, wire length            108.06 mW, 2.101 m  108.15 mW, 2.074 m  108.14 mW, 2.075 m  108.14 mW, 2.075 m
============================  ==================  ==================  ==================  ==================

The path kinds (``scripts/path_groups.tcl``, func, run r11): register-to-register worst setup at ss +0.342 ns
(``u_phase.vector_y[33]`` to ``iteration[1].x_in[15]``; run r10 +0.366), data input to register +3.999 ns,
register to output +5.712 ns, SRAM to register +1.581 ns; the worst of all, +0.306 ns, is ``scan_en`` into a
capture clock gate's test enable. Hold at ff: register to register +0.058 ns, register to SRAM +0.074 ns.

ECO 1:

==========================  ==================  ==================  ==================
Figure                      ECO 1, run r9       ECO 1, run r10      ECO 1, run r11
==========================  ==================  ==================  ==================
sign-off                    PASS, 30 passed     PASS, 30 passed     PASS, 30 passed
setup at ss, hold at ff     +0.031, +0.051 ns   +0.039, +0.053 ns   +0.044, +0.058 ns
skew at ss / tt / ff (ps)   281.5 / - / -       265.5 / 187.2 /     275.5 / 179.9 /
                                                149.2               135.1
ECO cells (sign-off, own)   178, 174            205, 208            201, 207
clock-pin slew at tt        137.9 ps            141.9 ps            139.0 ps
tree cells, tree power      not read            700, 10.32 mW       703, 10.31 mW
==========================  ==================  ==================  ==================

Revision B (run r10's was built but its sign-off ended unfinished; its figures are the own checks'):

==========================  ==================  ==================  ==================  ==================
Figure                      B, run r9           B, run r10          B, run r11, first   B, run r11,
                                                                    build               rebuilt (f06db9f)
==========================  ==================  ==================  ==================  ==================
sign-off                    PASS, 30 passed     no verdict          **FAIL**, 29        PASS, 30 passed
                                                                    passed, clocks
setup at ss, hold at ff     +0.104, +0.059 ns   not read            +0.029, +0.062 ns   +0.034, +0.057 ns
skew at ss / tt / ff (ps)   387.4 / - / -       343.4 / - / -       351.7 / 174.4 /     380.5 / 185.0 /
                                                                    132.9               134.1
ECO cells (sign-off, own)   273, 290            -, 296              296, **320**        250, **303**
clock-pin slew at tt        144.7 ps            not read            **216.1 ps**        139.0 ps
tree cells, tree power      not read            not read            not read            703, 10.33 mW
==========================  ==================  ==================  ==================  ==================

The rebuild of release 1.0 gave ECO 1 +0.164 ns and +0.056 ns, 328.9 ps, 177 and 175 cells, and revision B
+0.137 ns and +0.061 ns, 367.6 ps, 266 and 271 cells, with revision B's sign-off failing on its record.

Repeatability
-------------

``scripts/db_compare.sh`` compared every database that run r11 wrote for revision A with the loaded repeat's: it
writes each database's DEF, global-route guides and pins' access points as text, without database ids, compares
those, then the files byte for byte. The repeat ran in a second clean clone of the same commit, from an empty build
folder, with ``make build/dse/7_route_global.odb`` and then ``make build/dse/9_eco.odb``, at the flow's 8 threads,
started when run r11's detailed route began. Its tree stage ran from 08:15 to 08:20 at a load of 9.1 to 10.1;
run r11's ran from 07:17 to 07:21 at 1.0 to 1.6.

==================  ====================================================  ===============================================
Stage               Run r11 against its loaded repeat                     Run r11 against run r10 (``optimize_mirroring``)
==================  ====================================================  ===============================================
synthesis           netlist equal                                         (not compared)
floorplan, grid     databases equal byte for byte                         (not compared)
global placement    databases equal byte for byte                         (not compared)
placement           databases equal byte for byte                         equal byte for byte to run r10's and to
                                                                          run r10's loaded repeat's
tree                databases equal byte for byte                         equal byte for byte to run r10's loaded
                                                                          repeat's; differs from run r10's in one
                                                                          flip-flop's orientation (2 DEF lines)
global route        DEF, guides and access points equal; the files        equal to run r10's loaded repeat's in the same
                    differ in 12,751 bytes (below)                        way (12,943 bytes of the files differ)
detailed route      databases equal byte for byte                         (not compared)
ECO rounds 1 to 3   databases equal byte for byte, each round             (not compared)
ECO stage's result  databases equal byte for byte                         (not compared)
==================  ====================================================  ===============================================

The global route's files differ in the numbering of the antenna diode's pin-access patterns, as traced in run r10's
record; the detailed route read both and wrote equal databases, so the numbering does not reach the layout. The
ECO stages of ECO 1 and revision B were not repeated. The loaded repeat's machine load, sampled once a minute,
ran from 5.2 to 18 (``make`` of both clones, their sign-offs and this record's comparisons).

Trial m1: the mirroring pass in a fixed order
---------------------------------------------

``flow/mirror.tcl`` does what ``optimize_mirroring`` does (nets by half-perimeter length, longest first; each
movable cell with a pin on the edge of a net's box is a candidate once; a candidate is mirrored about its vertical
axis and kept so unless the length of its nets grows; nets with more than 100 pins are left out) and breaks ties
between nets of equal length by the net's name. Trial m1 ran both on the same databases of run r10, each in its own
session, one thread, with the machine quiet:

* placement stage, run r10's legalized cells before the pass (the placement stage's script stopped there): both
  mirrored 29,860 cells, from 1,826,085.4 to 1,795,860.0 um, and wrote databases equal byte for byte;
* tree stage, run r10's legalized tree before its pass: both mirrored 30,119 cells, from 1,894,067.9 to
  1,862,710.1 um, and wrote databases equal byte for byte; this is the result that the tool gave on a loaded
  machine in run r10's loaded repeat and trial t2, so run r11's layout of revision A is trial t2's.

The procedure takes about 25 seconds a pass in Tcl, against 2 for the tool. Run r11 and its repeat then showed
the stage equal at two loads (above).

Files
-----

Excerpts of the three sign-offs (``scripts/signoff_excerpt.sh``, with the worst path of each kind):
``r11_revA_signoff.txt``, ``r11_eco1_signoff.txt`` and ``r11_eco2_signoff.txt`` (the rebuilt revision B).
``--record`` wrote each revision's figures into the release clone's ``signoff.csv``: revision A's by its second
sign-off, ECO 1's inside the make, revision B's by the rebuilt revision's sign-off, which wrote over the first
build's row; that file is ``signoff.csv``. ``r11_route.png`` is revision A's routed layout (``flow/image.tcl``); it
is the same picture as ``t2_route.png``, since the layout is trial t2's.

.. image:: r11_route.png

Hand-off: ``make handoff-revision`` built revision A's 11 views and ECO 1's 11 (11:33 to 11:41 and 12:11 to
12:18). ``make handoff`` after the first build of revision B built its views; after the rebuild it built revision
B's 11 views again (16:50 to 16:58, exit 0) and found revision A's and ECO 1's up to date.
