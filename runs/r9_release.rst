Run r9: release 1.0 from an empty folder
========================================

Run r9 is ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, in a fresh clone of commit f0ac635 with an
empty build folder, at the flow's pinned thread counts (8, and 4 in the ECO stages), with the locked limits beside
the clone. One wrapper script ran the two commands one after the other. ``make signoff`` was neither stopped nor
restarted: it ran from 06:43 to 12:35 (5 h 52 min) and rebuilt revision A from synthesis and both ECOs from
revision A's final database, to GDS, then signed off the three revisions. The RTL is revision A's frozen RTL and
the two patched copies.

One sign-off inside it did not finish: at 10:50 the kernel's out-of-memory killer stopped ``signoff run
signoff/dse_eco1.toml --record`` after its first 24 checks (all passed), because sign-off runs that were started
beside the make (see below) had filled the machine's 47 GB. The make went on with ECO 1's own checks and with
revision B, and ended with an error, as it does anyway on the clock report. ECO 1's sign-off was then made again
with ``make signoff-eco1 SIGNOFF_ARGS=--record`` in the same clone, after ``make signoff`` and ``make handoff``
had ended, from 12:37 to 13:27, with only the ``--release`` run of revision B beside it until 12:58. It rebuilt
nothing, since every file that it needs was up to date, and gave SIGNOFF PASS with 30 checks; its own checks gave
the same results as inside the make (all pass but the clock report's skew, 281.5 ps), and the recorded figures
equal the committed ones. A ``signoff run --release`` of ECO 1 on the same final files, started beside the make,
had already passed all of its checks.

Commit f0ac635 differs from run r8's commit 4e167c1 in two files besides the documents: ``tests/run_bench.sh``,
which ``make signoff`` does not use, and one line of ``eco/eco.mk``, by which the ECO sign-off targets' clock
report writes its per-pin table into the ECO's own build folder.

Other jobs ran on the machine beside it: a repeat of run r8's clock-tree stage in another folder (06:43 to 06:47),
a sign-off run with ``--release`` in the working checkout (06:56 to 07:45), the landing checks in a clone of their
own (09:10 to 09:38), the gate-level bench runs on the ECO netlists (see Results), and, in the release clone but
outside ``make signoff``, ``signoff run --release`` into folders of their own (revision A from 10:08, ECO 1 from
10:44, revision B from 11:49) and ``make handoff-revision`` for each revision once its final files existed (see
Hand-off). None of them writes a file that ``make signoff`` reads, but together they ran the machine out of memory
once (see above). The ``--release`` run of revision B was stopped at 12:02, after its first checks, to keep memory
for the make's own sign-off of revision B, and was started again at 12:02 with the kernel's highest out-of-memory
score, so that the kernel would stop it first.

Results
-------

===============================  ======================  ======================  ======================
Figure                           Revision A              A with ECO 1            Revision B
===============================  ======================  ======================  ======================
sign-off                         PASS, 29 passed         PASS, 30 passed         PASS, 30 passed
sign-off with ``--release``      PASS, 30 passed         PASS, 31 passed         PASS, 31 passed
setup slack at ss                +0.310 ns               +0.031 ns               +0.104 ns
hold slack at ff (tt, ss)        +0.051 ns (0.119,       +0.051 ns (0.119,       +0.059 ns (0.119,
                                 0.205)                  0.205)                  0.202)
clock skew at ss, own report     282.0 ps                281.5 ps                387.4 ps
clock-pin slew at tt             137.9 ps                137.9 ps                144.7 ps
static IR drop                   0.63% at 108.1 mW       0.63% at 108.1 mW       0.63% at 108.3 mW
cells after routing              0.456 mm2               0.457 mm2               0.460 mm2
ECO cells (sign-off, own count)  n/a                     178, 174                273, 290
scan chains                      8, 359 to 360 flops     same                    8, 362 to 363 flops
mutants, coverage                28/30, 19/20, 100%      same                    same
===============================  ======================  ======================  ======================

The own checks (scan shift, X check, floorplan check, ECO cell count) pass on all three, and ``make loop-length``
measures the refinement loop at 14 cycles in each revision's RTL. The clock report fails on all three, against the
specification's 250 ps (see ``signoff/pending``), so ``make signoff`` ends with an error.

``signoff run --release``, which runs every check, compares the figures with ``runs/signoff.csv`` and allows
nothing open, ran on each revision's final files in the release clone, into folders of its own: revision A passed
with 30 checks, ECO 1 with 31 and revision B with 31. Its figures are those of the table.

Repeatability
-------------

Run r9 started from the same committed inputs as run r8 for every layout stage. Its placement and clock-tree
databases are bit for bit those of run r8, and so are revision A's final netlist and DEF (the final ``.odb`` files
differ in bytes, not in the layout that the DEF gives). A repeat of run r8's clock-tree stage alone, from its
placement, gave the same database again. Runs r4 and r6 had built another tree from the same inputs (a balancing
round read 3.946 ns where runs r8 and r9 read 3.947 ns), equal to each other; the cause of that difference was not
traced.

The ECO stages repeat as well: the final netlists and DEFs of ECO 1 and revision B equal run r8's, and so do their
parasitics (apart from the date line) and all their hand-off views. The GDS files differ only in the time stamps
that each cell's record carries. The gate-level runs of ``tests/run_bench.sh`` on run r9's ECO netlists pass, 12 of
12 on each.

Hand-off
--------

Each revision's views were built by ``make handoff-revision`` in the release clone as soon as its final files
existed (revision A from 10:08 to 10:16, ECO 1 from 10:44 to 10:53, revision B from 11:50 to 11:58), while the
later stages and sign-offs ran. ``make handoff`` after ``make signoff`` found all 33 views up to date (19 s). The
LEF abstracts of the three revisions are identical, and every view except the GDS files (time stamps) equals run
r8's.