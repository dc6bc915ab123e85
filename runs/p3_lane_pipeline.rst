Run p3: lane products registered
================================

Run p2 failed on the lanes' multiply-accumulate (-0.618 ns at ss). The RTL at eb3cccf registers each lane's four
products and accumulates them in the next cycle, gives each macro's read address a register copy per pin edge, and
folds the update's rounding term into the CORDIC's start angle. The loop grows from 12 to 13 cycles and the
latency from 347 to 350 cycles, both within the specification's limits. The run was made from a fresh checkout of
eb3cccf with ``.ci/run`` (20 minutes in all) and then ``make place``.

.. image:: p3_place.png

========================================  ===========  ===========
Figure                                    p2           p3
========================================  ===========  ===========
synthesized cells                         72,326       60,759
flip-flops                                2,272        2,733
standard-cell area at start               0.385 mm2    0.356 mm2
core                                      2882.8 x     2864.4 x
                                          1800.6 um    1787.0 um
worst setup slack at ss (func)            -0.618 ns    -0.255 ns
total negative slack                      -7.978 ns    -2.111 ns
worst hold slack at ff                    +0.050 ns    +0.051 ns
scan chain lengths                        284          341 to 342
========================================  ===========  ===========

The split multiplier maps much smaller, so the design lost 11,600 cells although it gained 460 flops. The lane
paths now pass (products +0.49 ns, sums +1.28 ns, as estimated on the same flow). The worst paths are in the
CORDIC, from ``build/dse/reports/place_timing_func.txt``::

    u_phase.iteration[15].x_in[19]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   11.60   11.86   -0.25 (VIOLATED)
    u_phase.iteration[3].z_in[19]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   11.66   11.81   -0.16 (VIOLATED)
    u_phase.iteration[3].z_in[21]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   11.65   11.80   -0.15 (VIOLATED)

Three iterations a cycle on 20 bits take about 11.8 ns where the adders map to ripple chains. The synthesis
script's ABC pass maps for area (a run with a different delay target gave an identical netlist), so a delay-driven
mapping of the CORDIC's adders is the next step, before any RTL change.

The write paths have ample margin at ss: the worst path into the write stage-2 registers arrives at 3.95 ns (slack
+7.76 ns, ``u_tile_writer.quad[2].pre_address[1]_reg``), and the worst from them to a macro write pin has +10.19 ns
(``quad[2].u_pre.u_macro/csb0``). The plan's 3.5 mm leg is therefore no risk at this clock, although the
placer has not put every stage-2 register at its macro's write edge.

The shift-update cycle (L + 7) keeps 3.04 ns of slack at the shift register but only 1.78 ns at the read-address
generators of the far post macro, short of the 3 ns that the plan reserves for the step clamp of ECO 1. Not run:
clock tree, routing, extraction. The early sign-off on ``4_place_global.odb`` passed (sdc 21 of 21, constrained,
exceptions, taps).
