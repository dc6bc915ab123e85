Run r8: release 1.0 from an empty folder
========================================

Run r8 is ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, in a fresh clone of commit 4e167c1
with an empty build folder, at the flow's pinned thread counts (8, and 4 in the ECO stages), with the locked
limits beside the clone. It rebuilt revision A from synthesis, both ECOs from revision A's final database, and
signed off all three revisions. The RTL is revision A's frozen RTL and the two patched copies.

The run was not one uninterrupted ``make signoff``. At 02:35, during revision A's post-route ECO stage, a kill
command meant for a trial in another folder matched the stage's OpenROAD processes and stopped them. The make
ended with an error, and its wrapper script went on to ``make handoff``, which started the interrupted stage
again in the same build folder. ``make signoff SIGNOFF_ARGS=--record`` was started again at 02:42, so two makes
ran revision A's ECO and final stages side by side, seven minutes apart, until the first one was stopped at
03:33 in ECO 1's first round. Both printed the same stage figures. The final files of revision A (03:27) and
everything after them come from the second make, whose stages, by the times of the files, read only files
that it had written itself. The stages before the ECO stage ran once, from the empty folder. Sign-off checks the final files on their own
(equivalence with the RTL, DRC, LVS, timing), so its verdicts do not depend on how the files were written.

Results
-------

===============================  ======================  ======================  ======================
Figure                           Revision A              A with ECO 1            Revision B
===============================  ======================  ======================  ======================
sign-off                         PASS, 29 passed         PASS, 30 passed         PASS, 30 passed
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

The own checks (scan shift, X check, floorplan check, ECO cell count) pass on all three, and ``make
loop-length`` measures the refinement loop at 14 cycles in each revision's RTL. The clock report fails on all
three, against the specification's 250 ps (see ``signoff/pending``), so ``make signoff`` ends with an error.
The gate-level runs of ``tests/run_bench.sh`` pass on the final netlists of both ECOs (12 of 12 each).

Differences from runs r6 and r7
-------------------------------

Runs r4 and r6 built the same clock tree bit for bit. Run r8 started from the same placement (equal stamps
through the clock-tree stage's inputs) and did not: the tree script's third balancing round of the branches
read 3.947 ns where run r6 read 3.946 ns, and the trees differ from there on. Revision A's skew in the own
report is 282.0 ps (328.9 ps in run r6), and its setup slack +0.310 ns (+0.315). Run r8's clock-tree stage ran
while another job loaded the machine. The cause was not traced, so a rebuild of this commit can give a slightly
different layout, which sign-off then judges on its own.

ECO 1 closes at +0.031 ns of setup slack (+0.164 ns in run r7), on the same kind of path as before, from
``steer_step[4]`` to the warp's offset register of quadrant 2. In revision B the same path has +0.104 ns.
Revision B's own cell count is 290 (253 added, 37 resized), against 271 in run r7, so it meets the goal of 300
by 10 cells. Its skew at ss in the own report is 387.4 ps (367.6 ps in run r7), with the latest sink 106 ps
later than revision A's (4033.1 against 3926.8 ps), and its clock-pin slew at tt 144.7 ps against the limit
of 150 ps.

Hand-off
--------

Each revision's views were built by ``make handoff-revision`` as soon as its final files existed (revision A at
03:33, ECO 1 at 04:16, revision B at 05:07), while the later stages ran. Revision A's views from the first make
were deleted first, because they came from its own final files. ``make handoff`` at the end of the run found
all 33 views up to date (15 s). The LEF abstracts of the three revisions are identical.
