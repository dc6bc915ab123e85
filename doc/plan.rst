DSE engine specification
========================

The DSE engine estimates the 3D displacement of one kernel of ultrasound IQ data per slot. It is one of four
engines of a 3D elastography processor for matrix-array ultrasound, each on a quarter of the scan lines. For
each kernel it stores a pre-frame kernel and a post-frame tile for each of the four quadrant sub-apertures,
correlates them in three refinement passes that steer the axial shift, and reports the axial, lateral and
elevational shifts with the correlation magnitude. It is a flat sky130hd block (sky130_fd_sc_hd cells and
two types of sky130_sram_macros) with one functional clock at 80 MHz and a scan shift clock at 20 MHz.

The ports, word formats, framing rules and reset behaviour are in the interface description (Interface of
the DSE engine). This document gives the algorithm, the schedule, the structure, the floorplan and the
clocking.

Data flow
---------

A kernel is 16 axial by 3 lateral by 2 elevational samples, 96 per quadrant. A tile adds 8 axial samples on
each side, so 32 by 3 by 2 is 192. A kernel thus arrives as 288 words, and the 352-cycle slot leaves 64
cycles for configuration words and gaps.

===================  ======================================================================================
Module               Function
===================  ======================================================================================
``dse_input``        input register at the west pins, word decode, configuration shadow and active copies
``dse_tile_writer``  word counts, write address and bank, kernel-complete event, spacing and framing checks,
                     write registers at each macro's write edge
``dse_sram_pre``     wrapper of ``sky130_sram_1kbyte_1rw1r_32x256_8`` (pre-frame kernels, two banks of 128)
``dse_sram_post``    wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8`` (post-frame tiles, two banks of 256)
``dse_warp``         read address generators at the macros, read-data capture, linear interpolation
``dse_corr_lane``    one correlator lane: pre sample times the conjugate of the warped post sample, summed
``dse_phase``        four-lane sum, normalization, pipelined vectoring CORDIC, angle table
``dse_refine``       pass sequencer, shift update and margin limit, final combination, tag
``dse_tracker``      seed register along the line
``dse_output``       result packing and the output register at the east pins
``dse_clock_mux``    kit multiplexer that selects ``test_clk`` in scan shift
``dse_clock_gate``   kit clock gate with test enable
``dse_reset_sync``   two-flop reset synchroniser with scan bypass
===================  ======================================================================================

Each quadrant has one pre macro and one post macro. Port 0 writes and port 1 reads. A sample takes bits
23:0 of a word. Pre-frame word j of a kernel is written at address ``{bank, j}`` of the pre macro (7 bits of
j), and post-frame word j at ``{bank, j}`` of the post macro (8 bits of j), for all four quadrants at once.
The write bank starts at 0 after reset and toggles at every accepted kernel-complete event, so kernel k + 1
is written while kernel k is read from the other bank.

Algorithm
---------

This section defines the result bit for bit. The reference model follows it, and the RTL must match the
model exactly. All arithmetic is two's complement and exact in the widths given (no overflow can occur with
12-bit samples), ``>>>`` is an arithmetic shift right (rounding towards minus infinity), and ``sat_w(v)``
limits v to the range of a w-bit signed number.

Shifts are held with 8 fractional bits. The shift s of a pass splits into an integer part ``i = s >>> 8``
and a fraction ``f = s & 255``. The loop keeps s in 12 bits (-2048 to 2047, which is -8.0 to +7.996
samples), so that all 17 samples that a column needs stay inside the 32-sample tile column.

Warp
~~~~

For pass shift s, the warped post sample of kernel position n (0 to 15) in column c is interpolated from the
tile samples ``a = post(c, n + 8 + i)`` and ``b = post(c, n + 9 + i)``, separately for I and Q::

    warp = a + (((b - a) * f) >>> 8)

The result lies between a and b, so it stays a 12-bit value.

Correlation
~~~~~~~~~~~

Each lane q correlates its quadrant's pre kernel with the warped tile. With ``pre = (pi, pq)`` and
``warp = (wi, wq)``::

    X_q = sum over c, n of (pi * wi + pq * wq)
    Y_q = sum over c, n of (pq * wi - pi * wq)

which is the sum of pre times the conjugate of warp. Each sum fits 32 bits. The summed correlation is
``X = X_0 + X_1 + X_2 + X_3`` and likewise Y, in 34 bits.

Normalization
~~~~~~~~~~~~~

A vector (X, Y) is brought to 17 bits by the smallest right shift n (0 to 17) for which both ``X >>> n`` and
``Y >>> n`` lie in -65536 to 65535. This leaves the phase unchanged. A vector with X = 0 and Y = 0 is the
zero vector, whose phase is defined as 0 and whose magnitude is 0.

CORDIC
~~~~~~

The CORDIC works on the normalized vector ``(x0, y0) = (X >>> n, Y >>> n)`` and gives k times its phase
directly, because its angle path adds k times the arctangent constants. The angle table holds, for the
active scale k (16 bits, 14 fractional)::

    a_i = (k * T_i) >> 14      for i = 0 to 15
    h   = (k * 102944) >> 14   (k times pi/2)

with ``T_i = round(atan(2^-i) * 65536)``:

===  =====  ===  =====  ===  ====  ===  ===
i    T_i    i    T_i    i    T_i   i    T_i
===  =====  ===  =====  ===  ====  ===  ===
0    51472  4    4091   8    256   12   16
1    30386  5    2047   9    128   13   8
2    16055  6    1024   10   64    14   4
3    8150   7    512    11   32    15   2
===  =====  ===  =====  ===  ====  ===  ===

Angles have 16 fractional bits, in samples. The quadrant correction comes first:

* if ``x0 >= 0``: ``(x, y, z) = (x0, y0, 0)``,
* if ``x0 < 0`` and ``y0 >= 0``: ``(x, y, z) = (y0, -x0, h)``,
* if ``x0 < 0`` and ``y0 < 0``: ``(x, y, z) = (-y0, x0, -h)``.

Then iteration i = 0, 1, 2 and so on does::

    if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + a_i
    else:       x, y, z = x - (y >>> i), y + (x >>> i), z - a_i

The steering passes use iterations 0 to 11 and take ``z12``. The final vectors use iterations 0 to 15 and
take ``z16`` and ``x16``. The zero vector gives z = 0 in both. x and y fit 20 bits and z fits 22 bits.

Passes
~~~~~~

A kernel runs three passes. The shift of pass 1 is ``s1 = 0`` for the first kernel of a line (active
line-start flag set), and otherwise the seed, the previous accepted kernel's axial result limited to 12
bits. Passes 1 and 2 each correlate at their shift, and the phase of the summed correlation updates it::

    d       = (z12 + 128) >>> 8
    s(p+1)  = sat_12(s(p) + d)

A seed, s2 or s3 that sat_12 changes sets the margin flag of the kernel (2047 and -2048 themselves do not).
Pass 3 correlates at s3, and its five vectors (the sum, then lanes 0 to 3) go through the CORDIC with 16
iterations, giving ``z16_q`` for each lane and ``x16`` of the sum with its normalization shift ``n_sum``. Then::

    axial       = sat_16(s3 + ((z16_0 + z16_1 + z16_2 + z16_3 + 512) >>> 10))
    lateral     = sat_12((z16_1 + z16_3 - z16_0 - z16_2 + 1024) >>> 11)
    elevational = sat_12((z16_2 + z16_3 - z16_0 - z16_1 + 1024) >>> 11)
    magnitude   = min(65535, (x16 << n_sum) >> 12)

So the axial result is s3 plus k times the mean quadrant phase, and the lateral and elevational results are
k times the mean phase difference between the two halves of the aperture. At a full correlation of echoes
of amplitude 128 the magnitude is about 2,500, and it saturates near amplitude 650.

The quality bit is set when the magnitude is not zero and the margin flag is clear. The seed register of the
tracker loads the axial result of every accepted kernel, and reset clears it to 0.

Revision changes
~~~~~~~~~~~~~~~~

ECO 1 (step clamp) limits d to -512 to +512 (2.0 samples) before it is added, in both updates, and limits
the final mean axial term ``(z16_0 + ... + 512) >>> 10`` to the same range before it is added to s3.

The step clamp is decided in L + 8 from the registered step, not in L + 7 from the four candidate sums. On
revision A's routed layout (run r5, ss) the angle registers of L + 7 have 0.94 ns of setup slack, the shift
registers of L + 8 3.4 to 3.9 ns and the warp's address registers that the shift feeds 1.64 ns. A clamp in
L + 7 would also need two new flags registered beside z12 and a copy of the CORDIC's last adds, about 90 cells,
where the clamp on the registered step reads only register outputs and adds no flop. The loop stays at 14
cycles and the latency at 354.

On the routed database, the ECO's logic is a small module of its own (``eco/eco1/patch.v``) placed at taps of
the existing netlist, and the rest of the layout stays as it is. The step clamp sits between the step registers
and the shift update. The limit of the final mean term acts where the result and seed registers load: when the
term lies outside -512 to +512 they take s3 + 512 or s3 - 512 in place of the existing adder's sum, which equals
limiting the term before the add, so the adder is not rebuilt. In the release run (run r7, record
``runs/eco1_step_clamp.rst``) the step clamp left +0.16 to +0.21 ns of setup slack at the warp's address
registers (+1.64 ns before) and +1.96 ns at the shift registers, and the ECO added, resized or moved 175 cells.

ECO 2 (low-correlation hold, revision B) adds the active threshold T (10 bits). When ``magnitude >> 6`` is
less than T, the quality bit is clear and the seed register keeps its value, except that on the first
kernel of a line it loads 0.

Schedule
--------

Processing starts a fixed number of cycles after a kernel's last word, and every step has a fixed length,
so the latency is the same for every kernel. Cycles count from the last word at the pins (cycle 0), and an
event in cycle t is registered by the rising edge at the end of cycle t.

==============================================================  ========
Event                                                           Cycle
==============================================================  ========
last word in the input register                                 0
kernel-complete event decided, write stage 1                    1
write stage 2 at the macros, active configuration copied        2
start address of pass 1 in the read-address drivers             3
pass 1 read cycles (address at the macro pins)                  4 to 105
pass 1 first and last accumulation                              9, 109
pass 2 shift update                                             117
pass 2 read cycles                                              118 to 219
pass 2 first and last accumulation                              123, 223
pass 3 shift update                                             231
pass 3 read cycles                                              232 to 333
pass 3 last accumulation                                        337
five final vectors leave the CORDIC                             347 to 351
final combination, seed of the next kernel ready                352
output register                                                 353
``out_valid`` high at the pins                                  354
==============================================================  ========

In a pass, column c of quadrant q is read as 17 consecutive post samples from tile position ``8 + i`` on, at
read cycles ``R + 17c`` to ``R + 17c + 16`` for the pass's first read cycle R. The interpolator pairs samples
m and m + 1 of a column, so a pass takes 102 read cycles for 96 accumulations. The pre sample for position n
is read two cycles after post sample n, so that both reach the lane together, and the last pre read of pass 3
comes at cycle 334.

The next kernel's last word comes at cycle 352 at the earliest. Its accept in cycle 354 restarts the cycle
counter of the refinement unit, which this kernel uses up to cycle 353. Its shift update takes the seed in
cycle 355, 3 cycles after the seed is ready, and its first read comes at 356, 22 cycles after the last read of
this kernel.

Refinement loop
~~~~~~~~~~~~~~~

The loop runs from a pass's last accumulation through the phase unit and shift update to the warp's address
generators and back through the reads of the eight macros. Counted from the last accumulation (cycle L):

======  ==============================================================================================
Cycle   Step
======  ==============================================================================================
L + 1   lane sums registered at the centre, four-lane complex sum
L + 2   normalization, quadrant correction and CORDIC iteration 0
L + 3   CORDIC iterations 1 and 2
L + 4   CORDIC iterations 3 and 4
L + 5   CORDIC iterations 5 and 6
L + 6   CORDIC iterations 7 and 8
L + 7   CORDIC iterations 9 and 10 on x and y, the angle up to z12
L + 8   shift update (with the step clamp of ECO 1), margin limit, start address into the read-address generators
L + 9   first read cycle, address at the macro pins, fraction registered at the lanes
L + 10  read data of sample 0 captured at the read-data edge
L + 11  read data of sample 1 captured
L + 12  interpolation
L + 13  the four products of the complex multiply registered
L + 14  accumulation, the first of the next pass
======  ==============================================================================================

The loop takes 14 cycles, the most that the specification allows. The first placement showed that the complex
multiply and the 32-bit accumulation do not fit one cycle at ss (run p2), so the products have their own
register stage, which costs one cycle of the loop and three cycles of latency.

The CORDIC first ran three iterations a cycle. Each iteration is a 20-bit carry-propagate add whose sign steers
the next, about 3.7 ns at ss, and at global route these stages missed timing by 0.49 ns. The CORDIC now runs two
iterations a cycle, so no stage chains more than two adds on the y path. After synthesis, before wires, its
worst stage arrives at 7.5 ns instead of 9.2 ns, which leaves 4.4 ns of slack for the wires. This takes the
spare cycle of the loop and adds four cycles of latency. Iteration 0 joins the normalization cycle, because
the signs of the normalized components are those of the vector register, so the four sums x0 + y0, x0 - y0,
y0 - x0 and -x0 - y0 are formed at once and the signs only select x1 and y1 among them. In L + 7
the angle runs one iteration ahead of x and y. The four values of z10 plus or minus a10 plus or minus a11 are
added beside the y adders, and the signs of y10 and y11 select one, so the steering step is taken from z12 as
before. The final vectors go on through three more stages (iterations 11 and 12, 13 and 14, and 15), which
is why they leave the CORDIC 10 cycles after the last accumulation. An assertion in ``dse_refine`` bounds the
loop at 14 cycles.

Timing budgets
--------------

All figures are at ss_100C_1v60 with 5% OCV and 375 ps of setup uncertainty on the 12.5 ns period, which
leaves about 10.5 ns for logic and wires in a cycle.

=====================================  ===============================================================================
Path                                   Budget
=====================================  ===============================================================================
input pins to the input register       5.6 ns of input delay leaves about 6.5 ns, so the register sits at the west
                                       pins with no logic ahead of it
output register to output pins         5.0 ns of output delay, so the register sits at the east pins and drives them
                                       through a buffer
macro read data to its capture         the macros give data after the falling edge (typical Liberty only, 10%
register                               derate), which leaves about 5 ns, so the capture register sits at the
                                       read-data edge with no logic ahead of it
input register to write pins           two register stages, the second at each macro's write edge; the longest leg
                                       runs about 3.5 mm along a strip, about 3 ns with repeaters
loop cycle L + 1 and L + 8             lane to centre and centre to read-address generators, registered at both ends
lane (L + 13, L + 14)                  the four products in one cycle, their sum with the accumulator in the next
CORDIC                                 two iterations a cycle on 20 bits, at most two carry-propagate adds in series
                                       on the y path (7.5 ns after synthesis, before wires)
angle up to z12 (L + 7)                two adds and a 4:1 select
shift update (L + 8)                   adds and limits the shift; ECO 1 limits the registered step before the
                                       add (section Revision changes)
macro address, mask and select pins    the Liberty allows 40 ps of transition, so each pin is driven from its own
                                       register copy beside the macro; a pin that still misses is listed under
                                       ``[[timing.macro_pin]]`` with its measured slew
=====================================  ===============================================================================

Hold is closed at ff_n40C_1v95 with minimum RC and 50 ps of uncertainty, in every mode.

Clocks, reset and scan
----------------------

``clk`` and ``test_clk`` enter at the middle of the south edge. ``dse_clock_mux`` selects ``test_clk`` when
``scan_mode`` and ``scan_en`` are both high, and ``clk`` otherwise, so capture runs on ``clk``. The select is
constant in each timing mode, and the tester stops both clocks while it changes ``scan_en``. In the ``func``
mode ``scan_mode`` is 0 and ``scan_en`` is timed as an ordinary input. In the ``shift`` mode both are 1 and only
``test_clk`` is defined. In the ``bypass`` mode ``scan_mode`` is 1 and ``scan_en`` 0, so capture runs on ``clk``
and the release of ``rst_n``, which then skips the synchroniser, is timed against it.

Each enable group has its own ``dse_clock_gate`` (``sky130_fd_sc_hd__sdlclkp_4``, test enable on ``scan_en``):
each lane's accumulators and its product register, the CORDIC, the angle table, the refinement unit, the tracker, the configuration registers, the tile writer's counters
and the output register. The macro clock pins hang on the register tree, each ``clk1`` beside the registers that
capture its read data and each ``clk0`` beside the write registers on its strip side.

The tree is the flow's own. A ``clkbuf_16`` beside the mux drives a trunk north through the centre gap to branch
drivers in the band, which feed the band's west, centre and east, the macro rows, the strips and the clock gates.
A branch whose loads lie more than 400 um from the band's centre drives one long wire to a repeater among them.
Taps of at most 32 sinks within 200 um sit at the ends. Each macro clock pin has a ``clkbuf_8`` of its own just
outside the macro's edge, fed from the net that feeds the tap of its registers, so that no tap's wires reach
across a macro. Delay cells ahead of early branches and taps balance the arrivals on estimated wires. After
routing, the ECO stage balances them again on a fresh extraction: delay cells ahead of early taps and macro pins,
then smaller leaf drivers for what is early by less than the smallest delay cell. Its second round repairs slew
and hold on the extraction of what the first added, and leaves the tree alone. The target is 250 ps of skew at
ss over every register and macro clock pin.

``rst_n`` asserts asynchronously and is released through ``dse_reset_sync``, two flip-flops on the muxed clock,
which ``scan_mode`` bypasses. Reset clears the control state, the configuration (to its defaults), the tracker's
seed and any kernel in flight. Datapath registers have no reset. The reset must be at least 2 cycles long, which
covers the synchroniser and lets every clock gate's latch take its cleared enable.

Every flip-flop is a scan flop, in 8 chains of nearly equal length, stitched by placement. The macros are
outside the chains, and their chip selects are held inactive while ``scan_en`` is high.

Size
----

The first synthesis at full size, with four lanes, gave 72,326 cells and 0.370 mm2 of standard cells, of which
2,272 are flip-flops (run p2). With the products registered in the lanes the multipliers map much smaller, and
synthesis gave 60,759 cells. The two-iteration CORDIC stages brought that to 67,505 cells and 0.363 mm2, of which
2,862 are flip-flops and 20 are clock gates. The extra cells are not the new registers: with more slack in the
CORDIC, delay mapping tightens the lanes and the warp too (run r3). Keeping every register apart in synthesis
(no merging of flops with equal inputs, which had joined the lanes' strobes and equal sign bits) gives 67,941
cells, of which 2,879 are flip-flops (run r4). That is well above the
38,000 cells that the requirements estimated, because the synthesis maps adders and multipliers for speed at
the slow corner. Two lanes would come nearer the estimate, but they need a 660-cycle slot and so miss the
specification's throughput of 227,000 kernels per second, which needs the 352-cycle slot.
``LANES`` is therefore 4, and no two-lane variant is built.

The table shares out the synthesized netlist of run r4 among the units, so that each can be read against the
estimate. The synthesis is flat, so the table is an attribution of the flat netlist rather than a count by
module. Its figures come from ``scripts/unit_size.tcl`` run on the synthesis of run r4, which writes the table
to ``reports/unit_size.rst`` in the build folder. It stops with an error on a cell that it can't attribute
and when its totals differ from the synthesis report. Areas are Liberty areas at ss_100C_1v60, and the macros'
own Liberty gives theirs.

=====================  =========================================================  ======  ==========  ==========
Unit                   Modules                                                     Cells  Flip-flops  Area (um2)
=====================  =========================================================  ======  ==========  ==========
Correlator lanes (4)   ``dse_corr_lane``                                          26,409         656     137,020
Phase unit and CORDIC  ``dse_phase``                                              20,145         822     107,727
Shift-warp             ``dse_warp``                                               18,294         568      93,616
Tile writer            ``dse_tile_writer``                                           563         406       9,032
Refinement unit        ``dse_refine``                                              2,103         208      13,005
Seeding tracker        ``dse_tracker``                                                65          19         652
Input                  ``dse_input``                                                 236         133       3,268
Output                 ``dse_output``                                                 65          65       1,306
Clocking and reset     ``dse_clock_mux``, ``dse_clock_gate``, ``dse_reset_sync``      25           2         531
Scan                   none                                                            8           0          60
SRAM macros            ``dse_sram_pre``, ``dse_sram_post``                            28           0   1,901,079
Total                                                                             67,941       2,879   2,267,297
=====================  =========================================================  ======  ==========  ==========

Flip-flops, clock gates, macros and the kit cells in the wrappers keep their hierarchical names, and each is
counted in the unit of its instance. Flattening can name a flop after a wire of the unit that it feeds (the
warp's interpolation register appears as ``lane[0].u_lane.warp_i``), so the script traces such names back
through the ports of the top level to the instance that drives them. The 65,031 combinational cells have no
hierarchical names. They are attributed from the registers backwards, and each goes to the unit that most of
its loads belong to. A load is the data input of a flop, the enable of a clock gate (counted for the unit that
the gate serves), a macro pin, an output port, or a cell that is already attributed. Clock and reset pins count
for clocking, and equal counts go to the row listed first. The forward cone of 64,295 of these cells reaches
one unit alone, so the majority decides only 736 cells, of which 103 are ties. The clock gates themselves are
counted under clocking.

The lanes, the phase unit and the warp hold 64,848 of the 67,933 standard cells, about 6,600 for each lane and
4,600 for each quadrant of the warp, whose interpolators are two small multipliers for each of I and Q.

Scan has no flops in this table, because the floorplan stage swaps every flop for its scan twin after
synthesis. Its 8 cells are the port buffers that hold ``scan_out`` low in the RTL, and the chain stitching
replaces them. Given the routed database of run r4 (``final.odb``) in ``LAYOUT``, the same script measures
the scan's share of the layout. The 2,879 scan flops take 18,037 um2 more than the flops that they replace, and
348 cells that serve only the chains and the scan enable (buffers, 8 delay cells and the 8 gates at the chain
ends) add 4,038 um2, so scan adds 22,075 um2 in all.

Floorplan
---------

The outline was derived from the measured standard-cell area at 44% starting utilization, counted as
``initialize_floorplan -utilization`` counts it (cells plus macros over the core), and an aspect ratio of 1.6:1.
It is fixed from the synthesis of run r3, and the flow sets the core size directly:

==================================  =====================================
Item                                Value
==================================  =====================================
standard cells at the start         0.381 mm2 (with scan flops)
macros                              1.901 mm2 (four of each type)
core                                2880.06 by 1795.20 um (1.604:1)
die                                 2900.52 by 1817.92 um
starting utilization                44.14%
==================================  =====================================

The RTL of revision A is frozen on run r3, together with this outline. After the freeze an RTL change needs a
reason from a report, a review or a failing test, and the run record that makes it gives that reason.

The macros stand in a north row (quadrants 0 and 1) and a south row (quadrants 2 and 3). From west to east each
row holds a pre macro, a 60 um pair channel, a post macro, the centre gap, a post macro, a pair channel and a
pre macro. The post macros flank the centre because they close the refinement loop. The read-data edge
(``dout1``) of every macro faces the middle band, and the write-data edge (``din0``) faces a strip along the north
or south core edge. The side edge with most read-address pins (``addr1``, ``csb1``) faces the centre, so the north
row is mirrored about x (``MX``, and ``R180`` in the east half) and the east half about y (``MY`` in the south
row). Each macro's read address is split over three edges. In R0 the pins lie as follows:

=============  ================================  ==========================  =========================================
Macro          Top edge (band)                   Right edge (centre side)    Bottom edge (strip)
=============  ================================  ==========================  =========================================
512x32 post    ``dout1``, ``addr1[1:0]``, clk1   ``addr1[6:2]``, ``csb1``    ``din0``, ``wmask0``, ``addr0[1:0]``,
                                                                             ``addr1[8:7]``
256x32 pre     ``dout1``, ``addr1[0]``, clk1     ``addr1[3:1]``, ``csb1``    ``din0``, ``wmask0``, ``addr0[0]``,
                                                                             ``addr1[7:4]``, clk0
=============  ================================  ==========================  =========================================

The strips run between the macros' write edges and the north and south core edges. The middle band, 818 um high (498 to 1316 um), holds the logic. The input
register is at its west end and the output register at its east end. Each lane sits under its own pair's
read-data edges, and the phase unit, refinement unit and tracker sit at the centre. Pair channels, the centre
gap's mouths and the strip mouths carry soft placement blockages, so the placer does not fill them with logic
that would block the routes between the band and the strips.

Every macro is placed with its read-data edge 0.6 to 1.6 um inside a 6.9 um routing tile, which widens the
strips from the planned 60 um to 70.7 and 73.1 um (run r3). ``in_`` pins are on the west edge and ``out_`` pins on the east edge, both
centred on the band. Clock, reset and scan pins are on the south edge within the centre gap's width.

Power grid
----------

Cells use met1 rails. Met4 straps 1.6 um wide at a 40 um pitch run north to south across the core except over
the macros, and met5 straps 2.4 um wide at a 100 um pitch run west to east everywhere, with via4 down to the
macros' met4 ``vccd1`` and ``vssd1`` pins. The block's supply pins are its met5 straps, and the drop is judged
with feed points only at their west and east ends, where a parent's ring reaches the block.

The drop budget is 3% of 1.8 V, 54 mV on each rail. At about 80 mW the block draws 44 mA a rail. A met5 strap
fed at both ends with a uniform load drops most in its middle, by rho I L p / (8 H w) for a sheet resistance
rho of 0.0285 ohm per square, a strap length L of 2.9 mm, a core height H of 1.8 mm, a pitch p and a width w.
The band draws about 1.3 times the average current per strap, so with p = 100 um and w = 2.4 um the met5 drop
is about 14 mV, a quarter of the budget, which leaves the rest for the vias, met4 and the rails. The met1 rails'
own drop between met4 straps 40 um apart is a few microvolts. The met4 pitch is set by the pair channels
rather than by the drop, because every row segment in a 60 um channel needs a strap of each net.
