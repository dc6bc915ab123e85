Trial t5: clones of the configuration clock gate as spare leaves for ECO 2
==========================================================================

ECO 2 (the low-correlation hold, revision B) adds a shadow and an active copy of a 10-bit threshold to the
configuration registers. Both copies must run on the configuration clock gate, and an ECO keeps the clock tree, so
revision A's tree must already hold a leaf for them. Trial t4 (``t1_t4_tree_trials.rst``) fed a spare tap beside
each copy's registers from the configuration gate itself; the shadow copy's tap lies 1.8 mm from the gate, at the
west pins, and came out either slow or late. Trial t5 builds the spare leaf behind a clone of the configuration
gate instead, so that the long way is on the ungated tree, where the branch balancing can still add delay.

What the trial changes (``t5_spare_gates.patch``, a change to ``flow/cts.tcl`` of commit 3f78cbd; not in the flow):

* for each copy, a clone of ``u_input.u_config_gate.u_gate`` (sdlclkp_4) at the middle of the 10 registers that the
  copy serves (``u_input.word_data[41:32]`` at x = 12 um, ``u_refine.magnitude[15:6]`` at x = 2,762 um), with a
  clkbuf_16 tap behind it that has no sinks in revision A;
* the clone's clock from the trunk, on a branch of its own from the band's centre with a clkbuf_16 repeater every
  600 um (two on each side); the enable through buf_6 repeaters from its driver (three to the west, one to the
  east); the test enable from the scan enable's buffer that serves the copy's registers, traced to the same source
  as the configuration gate's own;
* the balancing takes a spare tap's arrival as the arrival at its input plus the mean delay from input to latest
  sink of the configuration gate's taps, at the branch level and at the tap level.

ECO 2's stage was to hang each copy on its spare tap. That part was not run: the trial stopped at global route.

Runs
----

All three runs are the tree stage (``flow/cts.tcl`` with the change) and the global route stage
(``flow/route_global.tcl``) on run r11's placement database (equal byte for byte to trial t2's), at the flow's 8
threads, on the 15-core host of run r11 (OpenROAD 26Q2) beside run r11's revision B and its sign-off, at a load
of 3 to 21. Skew and insertion are ``scripts/clock_report.tcl`` (func mode, each corner in its own session), on
placement estimates after the tree and on global-route parasitics after global route.

The first run gave the clones the configuration gate's own enable and test enable. At global route the east
clone's test enable was one wire of 1.2 mm from the scan enable's last buffer near the configuration gate; the
antenna repair put a string of diodes on it, and the repair that followed made a chain of four fanout buffers of
them: ``scan_en`` to ``clock_eco_active_gate/SCE`` failed setup by 2.157 ns at ss. The second run added buffer
repeaters on both enables: the same path then failed by 0.395 ns, because the scan enable reaches the
configuration gate's test pin with only 0.6 ns to spare and the clone sits 1.2 mm further on. The third run took
the test enable from the buffer beside the copy's registers (1.6 to 2.7 ns of slack at their own test pins). All
three runs built the same tree.

=====================  ===========  ===========  ===========  ====================  ==================  ========
Run, stage             Skew ss      Skew tt      Skew ff      Insertion ss (ns)     Setup ss (ns)       Hold ff
=====================  ===========  ===========  ===========  ====================  ==================  ========
t2, tree               244.3 ps     197.2 ps     161.3 ps     3.567 to 3.811        -0.061              +0.047
t2, global route       276.4 ps     202.2 ps     153.7 ps     3.689 to 3.965        -0.305 (TNS -3.32)  +0.054
t5 (1st), global rt.   291.9 ps     185.3 ps     146.0 ps     3.731 to 4.023        -2.157 (clone SCE)  +0.050
t5 (2nd), global rt.   286.5 ps     201.5 ps     159.9 ps     3.749 to 4.036        -0.395 (clone SCE)  +0.042
t5, tree               267.5 ps     211.0 ps     168.3 ps     3.601 to 3.869        +0.012              +0.048
t5, global route       313.1 ps     216.4 ps     166.1 ps     3.738 to 4.052        -0.516 (TNS -7.63)  +0.050
=====================  ===========  ===========  ===========  ====================  ==================  ========

The worst paths of the third run at global route are the CORDIC's (``u_phase.vector_x[33]`` and
``vector_y[33]`` into ``iteration[1]``), as in trial t2; the clones' enables are no longer among them.

The spare leaves themselves, at ss: the rising edge's arrival, read in an OpenROAD session on the third run's
databases with the clock report's parasitics (a session script, not kept in the repository):

==================================  ========================  ========================
Point                               Tree stage (estimate)     Global route
==================================  ========================  ========================
configuration gate's 34 registers   3.665 to 3.770 ns         3.843 to 3.940 ns
shadow clone's clock pin            3.062 ns, slew 0.194 ns   3.201 ns, slew 0.195 ns
shadow spare tap's output           3.636 ns (no load)        3.788 ns (no load)
active clone's clock pin            3.039 ns, slew 0.178 ns   3.198 ns, slew 0.188 ns
active spare tap's output           3.613 ns (no load)        3.789 ns (no load)
==================================  ========================  ========================

So the clones work as spare leaves: each tap's unloaded output arrives 55 to 100 ps before the configuration
gate's registers, which leaves room for the 10 flops that each tap would drive, with clock slews well under the
tree's. The branch balancing gave each clone's branch 0.93 ns of delay cells (a clkdlybuf4s25_2 and a
clkdlybuf4s15_2), so the far clones were early, not late. What stops the trial is the tree as a whole: with the
two branches added, the first balancing target moved from 3.767 to 3.792 ns, the balancing chose other delay
cells in many branches, and the tree came out 23 ps worse after the tree stage and 10 to 37 ps worse at global
route than trial t2's, with setup 0.2 ns worse at global route. The same tree gave 286.5 to 313.1 ps at global
route across the three runs, as the repair of the data paths changed; that spread is as large as the difference
to trial t2, and one tree stage does not tell whether the clones or the balancing's choices cost the skew.

Not adopted. Revision B of release 1.1 takes leaves of the configuration gate in the existing tree (the tap
buffer's own size, fewest registers; ``flow/eco_threshold_hold.tcl``). Continuing the trial would take the
route, revision A's ECO stage, ECO 1 and revision B, about six hours, and its skew at ss would still have to beat
run r11's 275.5 ps.
