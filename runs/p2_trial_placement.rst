Run p2: trial placement of the full design
==========================================

The first run of the whole flow on the full RTL (RTL at ca242af, flow at 239daf0, 8 threads). Synthesis gave 72,326
cells and 0.370 mm2, the outline came out at 2882.8 by 1800.6 um of core at 44.03% starting utilization, and the
eight scan chains hold 284 flops each. Global placement took 14 minutes.

.. image:: p2_place.png

Timing after detailed placement, from ``build/dse/reports/place_timing_func.txt``::

    worst slack max -0.618
    tns max -7.978
    worst slack min 0.050
    Startpoint: lane[1].u_lane.warp_q[5]_reg
    Endpoint: lane[1].u_lane.sum_y[27]_reg
    Corner: ss
                                        -0.618   slack (VIOLATED)

The run meets the trial bound of -0.63 ns (5% of the period), by 12 ps. All of about 30 failing endpoints are lane
accumulators (``sum_x``, ``sum_y`` of lanes 1 to 3), plus one CORDIC angle bit at -0.02 ns. The lane does both
12-by-12 products and the 32-bit three-operand sum in one cycle, 44 cells deep. This will not survive the clock
tree, so the next RTL registers the product sums before the accumulation. That makes the refinement loop 13
cycles, still within the 14 allowed, and moves the result three cycles later.

An earlier try of the flow showed that slew repair strung the loads of ``scan_en`` (one on every scan flop) into
one chain of 22 buffers and lost 1.6 ns. The flow now sets a maximum fanout of 20 before repair.

The shift mode at placement has +15.1 ns of setup and +0.050 ns of hold. Not run: clock tree, routing and
extraction. The early sign-off (``signoff run --early`` on ``4_place_global.odb``) passed lock, sdc, constrained,
exceptions and the tap rule.

The floorplan check (``scripts/check_floorplan.tcl``) passed on this run. Given a settings file with the wrong top
routing layer (``tests/cases/wrong_layer_settings.tcl``, through ``SETTINGS=``), it fails as it should::

    FAIL  signal routing on met1 to met5 (met1 to met4)
    floorplan check: 1 failed

The CI checks were also seen to fail on a deliberately broken SDC, once on an unmatched port name (STA-0366 and
STA-0471) and once on an unconstrained ``out_valid``.
