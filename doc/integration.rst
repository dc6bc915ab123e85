Integration of the DSE engine
=============================

The DSE engine is a hard block, ``dse``, laid out flat in sky130hd with its eight SRAM macros inside. It takes the
tile reader's stream on its west edge and gives one result per kernel to the strain filter on its east edge, as
the interface description (Interface of the DSE engine) defines. The top sees an outline of 2900.52 by 1817.92 um,
signal pins on three edges, supply pins on met5 straps and one functional clock.

Unless a figure says otherwise, it comes from the release run r9, which built all three revisions from a clean
checkout of commit f0ac635 and gives SIGNOFF PASS on each. Its final netlists, DEFs and views equal those of
run r8. The project's own clock report still misses the
specification's skew target of 250 ps at ss, with 282.0 ps in revision A.

Views
-----

``make handoff`` builds the views of each of the three revisions from its final database: revision A into
``build/dse/handoff``, revision A with ECO 1 into ``build/eco1/handoff`` and revision B into
``build/eco2/handoff``. ``make handoff-revision HANDOFF_BUILD=build/eco1`` builds one revision's. The views are
built, never committed. A revision takes about 6 to 8 minutes.

==============  ======================================  ==============================================================
View            File                                    Source
==============  ======================================  ==============================================================
layout          ``dse.gds``                             the final GDS
abstract        ``dse.lef``                             ``write_abstract_lef -bloat_occupied_layers``, then read back
                                                        and compared with the database pin by pin
timing model    ``dse_ss_100C_1v60.lib``,               ``write_timing_model`` in the functional mode, one OpenROAD
                ``dse_tt_025C_1v80.lib``,               session for each corner
                ``dse_ff_n40C_1v95.lib``
netlist         ``dse.v``                               the final netlist, without fill and tap cells
parasitics      ``dse_<corner>.spef``                   OpenRCX with the PDK's calibrated rules: maximum RC at ss,
                                                        nominal at tt, minimum at ff
constraints     ``dse_func.sdc``, ``dse_shift.sdc``,    the mode's constraints as the timer holds them, written back
                ``dse_bypass.sdc``                      with every variable and port budget resolved to a number
==============  ======================================  ==============================================================

Each timing model is written in a session that has loaded its own corner alone, because with several corners
loaded the fast view takes the slow corner's clock-to-output. The models are written from the functional SDC less
its ``set_driving_cell`` commands, since ``write_timing_model`` would count the clock port's driver into every
arc. The SDCs keep the driving cell (``sky130_fd_sc_hd__buf_4``) and the 10 fF load that the block was closed
with. They source no file, so any SDC reader can take them.

Outline and pins
----------------

The die is 2900.52 by 1817.92 um with its origin at the lower left, and the core lies 10 um inside each edge.
Every signal pin is a rectangle at the die edge, 1.0 by 0.3 um on met3 on the west and east edges and 0.28 by 1.0
um on met2 on the south edge. Positions are pin centres.

======  =====  ==========  ========================  ==============================================================
Edge    Layer  Pitch (um)  Span                      Pins, in order
======  =====  ==========  ========================  ==============================================================
west    met3   5.44        y 624.58 to 1190.34 um    ``in_valid``, then ``in_data[0]`` to ``in_data[103]``, south
                                                     to north (105 pins)
east    met3   5.44        y 733.38 to 1081.54 um    ``out_valid``, then ``out_data[0]`` to ``out_data[63]``, south
                                                     to north (65 pins)
south   met2   7.82        x 1371.95 to 1528.35 um   west to east: ``scan_in[0]``, ``scan_out[0]`` and so on to
                                                     ``scan_out[3]``, then ``test_clk``, ``scan_en``, ``clk``
                                                     (x 1450.15 um), ``scan_mode``, ``rst_n``, then ``scan_in[4]``,
                                                     ``scan_out[4]`` and so on to ``scan_out[7]`` (21 pins)
north                                                none
======  =====  ==========  ========================  ==============================================================

The pin centres lie on the kit's tracks, at 0.34 + 0.68k um in y on met3 and 0.23 + 0.46k um in x on met2. They
stay on the top's tracks if the block is placed at an x that is a multiple of 0.46 um and a y that is a multiple
of 0.68 um, and the top uses the kit's track offsets.

Clocks
------

``clk`` (12.5 ns) and ``test_clk`` (50 ns, scan shift only, unrelated to ``clk``) both enter at the south edge.
The block's clock multiplexer passes one of them into a single tree, which reaches 2,895 sinks: every flip-flop
and each SRAM clock pin. The table gives the insertion delay from the pin to the sinks, as
``scripts/clock_report.tcl`` reports it on run r9's final database of revision A with the flow's nominal SPEF at
every corner. The arrivals are late ones, with the SDC's 5% derate.

========  ======  =========  ==========  =========  =========
Clock     Corner  Min (ps)   Mean (ps)   Max (ps)   Skew (ps)
========  ======  =========  ==========  =========  =========
clk       ss      3644.7     3787.4      3926.8     282.0
clk       tt      2048.0     2155.6      2270.7     222.8
clk       ff      1385.2     1476.9      1580.0     194.8
test_clk  ss      3813.3     3956.0      4095.4     282.0
test_clk  tt      2136.4     2244.0      2359.1     222.8
test_clk  ff      1443.4     1535.1      1638.2     194.8
========  ======  =========  ==========  =========  =========

Release 1.1 (commit f06db9f, release run r11; record ``runs/r11_release.rst``) has another tree, with the
registers of the ports at their pins, the tree's nets timed as clock nets and strong delay cells. Its views are
those of ``make handoff`` in that run. Same report, revision A:

========  ======  =========  ==========  =========  =========
Clock     Corner  Min (ps)   Mean (ps)   Max (ps)   Skew (ps)
========  ======  =========  ==========  =========  =========
clk       ss      3564.9     3700.9      3840.4     275.5
clk       tt      1986.7     2065.5      2166.6     179.9
clk       ff      1336.1     1401.2      1471.2     135.1
test_clk  ss      3738.6     3874.6      4014.1     275.5
test_clk  tt      2078.1     2156.9      2258.0     179.9
test_clk  ff      1396.4     1461.5      1531.5     135.1
========  ======  =========  ==========  =========  =========

Run r10 (commit 2682c19) built the same flow with the other mirroring of one flip-flop and read 265.4, 188.7 and
150.1 ps of skew at ss, tt and ff; its revision A failed sign-off on slew.

In release 1.1 ECO 1 reads the same figures, and revision B 380.5, 185.0 and 134.1 ps at ss, tt and ff (insertion
3570.7 to 3951.2 ps at ss): its active threshold copy's 10 flops are the latest sinks. Release 1.2 (commit bb68d7f)
keeps release 1.1's revision A and ECO 1, and its revision B (run r12, record ``runs/r12_eco2_rebuild.rst``) reads
393.7, 190.3 and 134.4 ps (insertion 3566.2 to 3959.9 ps at ss), for the same reason. Release 1.3 (commit db7df6c) keeps them too,
and its revision B (run r14, record ``runs/r13_r14_eco2_leaves.rst``) reads 299.0, 179.5 and 136.0 ps (insertion
3567.9 to 3866.9 ps at ss): its threshold flops joined the configuration gate's leaves by their arrival, and those
leaves are still its latest sinks.

The specification's skew target of 250 ps at ss is not met. Sign-off's clock check still passes, because it
only holds the registers on port paths within 500 ps of the mean arrival (150 ps at ss in run r9).

The port budgets count from the registers' mean clock arrival, not from the ``clk`` pin. In the functional mode
``in_*``, ``scan_en`` and ``scan_in`` have 5.6 ns of input delay and ``out_*`` and ``scan_out`` 5.0 ns of output
delay, with 0 ns for hold. In the shift mode every data and scan port has 20 ns against ``test_clk``. In the SDCs
each delay has a ``-reference_pin`` on the clock pin of the register nearest the mean arrival at all three corners
(``result_lateral[3]_reg/CLK`` in both modes in revision A). With the calibrated parasitics, and midway between
early and late arrival, that mean lies at 3.714 ns at ss, 2.045 ns at tt and 1.336 ns at ff for ``clk``, and at
3.875, 2.129 and 1.391 ns for ``test_clk``. Sign-off reads one corner a session and may pick another register at each. The port
paths' slack under the hand-off SDC against the committed constraints was compared on run r5 only, where it moved
by 5.4 ps at ss and 3 ps at ff.

The top must therefore clock the tile reader's and the strain filter's registers about as late as the block's own,
so its tree has to allow for the block's insertion delay. For example, at ss a balanced tile reader launches about
3.7 ns after the edge at the block's ``clk`` pin, and ``in_data`` must reach the west pins within 5.6 ns of that
launch.

The timing models give the same relation as arcs against the ``clk`` pin, without derates:

======  ======================  =========================  ============================  =====================
Corner  ``clk`` insertion (ns)  ``in_*`` setup, hold (ns)  ``scan_en`` setup, hold (ns)  ``clk`` to ``out_*``
                                                                                         at 10 fF (ns)
======  ======================  =========================  ============================  =====================
ss      3.49 to 4.03            -0.33, 2.97                1.74, 2.50                    4.61 to 5.21
tt      1.90 to 2.25            -0.24, 1.68                0.97, 1.42                    2.51 to 2.81
ff      1.21 to 1.48            -0.23, 1.11                0.63, 0.96                    1.63 to 1.83
======  ======================  =========================  ============================  =====================

Setup and hold are the worst over the ports of the group. A negative setup means that the data may reach the pin
after the clock edge does, because the input registers are clocked 3.5 to 4.0 ns later at ss. The delay from pin
to input register is not the same for every bit, so the windows differ too, by up to 2.3 ns of setup at ss (the
setup is -0.33 ns for ``in_data[85]`` and -2.66 ns for ``in_data[68]``).

Reset and scan
--------------

``rst_n`` asserts asynchronously and is released through a two-flop synchroniser on the multiplexed clock. It must
stay low for at least 2 cycles of ``clk``. The functional and shift SDCs bound only the assertion, by a
``set_max_delay`` that ignores clock latency (5.0 ns in the functional mode and 20 ns in shift), and have no hold
check on it, so the top can drive it from any domain.

In functional use ``scan_mode`` and ``scan_en`` must be low, and ``scan_out`` then reads 0. The functional SDC
holds ``scan_mode`` at 0 but times ``scan_en`` and ``scan_in`` as ordinary inputs of ``clk``. For scan, the tester
sets ``scan_mode`` high. With ``scan_en`` also high, ``test_clk`` clocks every flip-flop and the eight chains shift
from ``scan_in[i]`` to ``scan_out[i]``. They hold 359 to 360 flops each in revision A and ECO 1, and 362 to 363 in
revision B. Capture runs on ``clk`` with ``scan_en`` low. The tester stops both clocks while it changes
``scan_en``. The SRAMs are outside the chains, and their chip selects are held inactive while ``scan_en`` is high.

With ``scan_mode`` high the synchroniser is bypassed, so ``rst_n`` reaches every reset pin directly and its release
is a synchronous input of ``clk``. ``rst_n`` must rise from 5.0 ns to 8.0 ns after the rising edge of ``clk``
that begins the cycle of release, both taken at the pins. The bypass mode's SDC (``scan_mode`` 1,
``scan_en`` 0, ``clk`` at 12.5 ns) times that release in every revision, with recovery and removal at every reset
pin. Like the other port budgets it counts from the registers' mean clock arrival, from 1.3 ns to 6.8 ns after it,
because sign-off takes no budget against the pin here. In each revision's sign-off of release 1.4 the worst removal
path takes the rise of ``rst_n`` 4.71 to 4.72 ns after the ``clk`` pin's edge at ss, the latest of the corners, and
the worst recovery path 8.16 to 8.17 ns after it at ff, the earliest. So the window above lies inside the timed
one at every corner, with at least 0.35 ns of removal and 0.89 ns of recovery slack.
The specification (section Clocks, reset and scan) and the interface description (section Scan) give the details.

Power
-----

The supplies are ``VPWR`` and ``VGND``, with one pin each on the block's met5 straps. The straps are 2.4 um wide
and run west to east across the whole die at a 100 um pitch: 18 ``VGND`` straps centred at y = 35.88 + 100k um and
18 ``VPWR`` straps at y = 85.88 + 100k um (k = 0 to 17). The pins also hold seven shorter straps that reach
neither edge, three of ``VPWR`` near the south edge and four of ``VGND`` near the north edge. Inside, met4 straps
1.6 um wide at a 40 um pitch run north to south outside the macros, the cells use met1 rails, and the SRAMs take
``vccd1`` and ``vssd1`` from the met5 straps by via4.

The top feeds the straps at their west and east ends, where its ring reaches the block. Sign-off's drop analysis
places the feed points 1 um inside both ends of every full strap, 36 points on each net. The abstract obstructs
met5 over the die, so the top's grid has no other way in.

The drop limit is 3% of 1.8 V (54 mV) on each rail. Sign-off of run r9 gives 0.62% on ``VPWR`` and 0.63%
(11.3 mV) on ``VGND`` at 108.1 mW, the typical corner at the workload's activity, which is about 60 mA a rail. The
block's drop adds to the top's drop up to the strap ends.

The SRAMs count twice in that power. Sign-off's ``macro_mw`` setting adds the specification's assumption, 5 mW to
each 512x32 macro and 3 mW to each 256x32 macro, on top of the power that their typical Liberty gives at the
workload's activity (4.45 mW and 3.09 mW a macro). The macros thus make 62.1 mW of the 108.1 mW, of which 32 mW is
the assumption, and the drop is judged at that total. The SRAM part rests on a typical-only view and is an
estimate. The flow itself runs no power or drop analysis.

Layers and keep-outs
--------------------

Signals use met1 to met4 inside the block (clock nets met3 and met4), met4 also carries the inner grid, and met5
holds only the supply straps. The abstract obstructs li1 and met1 to met5 over the full width of the die, from y =
0 to 1806.32 um. The strip above that is empty in the layout, but it lies inside the outline and should be kept
clear too. The top must therefore route nothing across the block on any layer, and place no cells inside it. The
pins lie inside the obstruction at the die edge, so the top's router must reach them from outside the outline.

The placement blockages in the block's channels and strips are its own and are not in the abstract.

What the views leave out
------------------------

* The timing models hold only the boundary arcs: setup and hold of each input against ``clk``, ``clk`` to each
  output, and the clock's insertion delay. Paths inside the block are timed only by its own sign-off.
* ``write_timing_model`` drops the SDC's derates, so the arcs carry no OCV and no clock uncertainty. The block was
  closed with 5% on cells and nets, 10% on the SRAMs, and 375 ps of setup and 50 ps of hold uncertainty. The top
  applies its own.
* The models are of the functional mode. ``test_clk``, ``scan_mode`` and ``scan_out`` have no arcs, and shift
  timing is given only by ``dse_shift.sdc``. ``rst_n`` has only a setup arc against ``clk``, and its window in
  capture with ``scan_mode`` high only by ``dse_bypass.sdc``.
* The SRAMs have a typical Liberty view only (TT, 1.8 V, 25 C), which the flow copies to every corner at run time,
  with the SDC's 10% derate. Every timing figure through a macro is an estimate. The models carry no power data.
* The abstract has no antenna data. The top's antenna check sees no gate area behind the block's input pins, so
  nets into the block can break the rule in the merged GDS while the check passes. The top should protect them,
  for example with a copy of the LEF that gives each input pin a gate area.
* The abstract shows the supply pins on met5 only, without the inner grid.
* The SDCs name the reference register and the macro instances of this netlist. Each revision writes its own.

Revisions
---------

Revision A is the base netlist. ECO 1 (the step clamp) limits the axial updates inside the refinement loop. It
changes the axial results' values but nothing at the ports or in the word formats. ECO 2 (the low-correlation
hold, revision B, which also has the step clamp) starts to use the ``threshold`` field, bits [41:32] of the
configuration word, which revision A ignores. Below the threshold the result's quality bit is clear and the
tracker keeps its seed. The interface description (section Revisions) gives the exact rules, and the
specification (section Revision changes) the arithmetic. A top that writes a threshold of 0, the reset value,
sees revision B behave as ECO 1.

All three revisions are signed off in the release run r9 (record ``runs/r9_release.rst``; the changes are
described in ``runs/eco1_step_clamp.rst`` and ``runs/eco2_low_correlation_hold.rst``), and ``make handoff``
builds each one's views. At the ports they differ as follows, by ``scripts/model_compare.py`` on the timing
models of run r9 against revision A's:

==========  =====================================================================================================
Revision    Difference at the ports
==========  =====================================================================================================
ECO 1       the abstract is identical to revision A's. The timing arcs differ by at most 10.8 ps at ss (``clk`` to
            ``out_data[49]``; 5.7 ps at tt, 2.5 ps at ff), the clock insertion by 0.6 ps
B           the abstract is identical to revision A's. In the ss model (tt and ff in brackets) the threshold
            field's pins change most, since their input flops now also drive the new threshold logic:
            ``in_data[41]``'s setup arc grows by 128 ps (85, 46) and ``in_data[35]``'s hold arc by 129 ps
            (84, 43). ``scan_en``'s worst setup arc falls by 198 ps (108, 57). The clock's latest insertion
            rises by 48.8 ps (2.3, 0) and its earliest by 40.4 ps (15.0, 9.9). ``clk`` to ``out_data`` changes
            by at most 28.4 ps (16.6, 7.7), and every other arc by at most 23 ps
==========  =====================================================================================================

Release 1.3's revision B (run r14), by the same script on its models against those of release 1.1's revision A:
the abstract is identical. ``scan_in[7]``'s setup arc grows by 563 ps at ss (333 at tt, 195 at ff) and its hold arc
falls by 466 ps (260, 162), since chain 7 now starts with two threshold flops 1.2 mm from the pin.
``scan_en``'s worst setup arc grows by 185 ps (103, 62) and the clock's latest insertion by 20.0 ps (2.9, 1.7);
every other arc changes by at most 10 ps at ss.

Each revision's SDCs name their own reference register: in release 1.0 ``result_lateral[3]_reg`` in revision A,
``result_magnitude[2]_reg`` in ECO 1, ``u_tile_writer.quad[2].post_data[19]_reg`` in revision B; in release 1.1
``u_phase.iteration[7].y_in[13]_reg``, ``u_phase.iteration[9].y_in[18]_reg`` and
``u_phase.iteration[5].angle_path.z_in[3]_reg``; revision B of release 1.2 names
``u_phase.iteration[1].y_in[18]_reg``, and revision B of release 1.3 ``u_phase.iteration[1].x_in[19]_reg``. In release 1.0 the registers' mean arrival for ``clk`` is the
same in ECO 1 as in revision A within 1 ps, and 12 ps later at ss in revision B (3.726 ns; 2.051 at tt, 1.340 at
ff), since the 20 threshold flops joined the tree; in release 1.1 the same holds for ECO 1, and revision B's mean
is 17 ps later at ss (3.718 ns; 2.075 at tt, 1.408 at ff). The SDC headers give the means that the port budgets'
reference is chosen by (revision A and ECO 1 of release 1.1 3.585, 1.966 and 1.296 ns at ss, tt and ff; revision B
of release 1.2 3.594, 1.970 and 1.299 ns; revision B of release 1.3 3.602, 1.975 and 1.301 ns). They are written in
a session with all three corners loaded, and revision B's equal those of a session with its ss or ff corner alone
(release 1.2: 3.594 and 1.299 ns; release 1.3: 3.602 and 1.301 ns).

Outline, pins, macros, grid, clock tree and scan order are frozen for the ECOs, so the abstract's pins and
straps stay the same. Netlist, GDS, parasitics and model numbers change, the scan chains take any new
flip-flops, and the SDC may name another reference register.
