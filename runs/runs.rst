Runs
====

One row per run of the flow on the full design. Setup figures are at ss_100C_1v60 and hold at ff_n40C_1v95, in the
``func`` mode, with scan flops, clock gates, 5% OCV and the specification's uncertainty. Placement figures use
placement parasitics and ideal clocks.

=====  =======  ========================  ========  ========  ========  ========  =====  ====================
Run    Commit   Stage reached             WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area
=====  =======  ========================  ========  ========  ========  ========  =====  ====================
p2     239daf0  detailed placement        -0.618    -7.978    +0.050    not run   n/a    0.385 mm2 cells,
                                                                                         44.03% utilization
p3     eb3cccf  detailed placement        -0.255    -2.111    +0.051    not run   n/a    0.356 mm2 cells,
                                                                                         44.10% utilization
=====  =======  ========================  ========  ========  ========  ========  =====  ====================

Records: ``p2_trial_placement.rst``, ``p3_lane_pipeline.rst``.
