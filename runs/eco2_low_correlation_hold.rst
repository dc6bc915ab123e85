ECO 2: the low-correlation hold on ECO 1's routed layout, revision B (run r7)
============================================================================

Run r7 (see ``eco1_step_clamp.rst``) built ECO 2 from ECO 1's final database of the same run with
``flow/eco_threshold_hold.tcl`` and signed it off on ``signoff/dse_eco2.toml``.

What changed
------------

The configuration word's ``threshold`` field (bits [41:32]) gets a shadow and an active register of 10 bits,
reset to 0 and moved like the scale: every configuration word writes the shadow copy, and the kernel-complete
event copies it to the active one. When the top ten bits of the magnitude field are below the active threshold,
the quality bit is clear and the tracker keeps its seed, except that the first kernel of a line loads a seed of
zero (design review rows 9, 11 and 15; specification, section Revision changes). The RTL change is
``eco/eco2/rtl.patch``, the bench's ``eco/eco2/bench.patch`` (the new run ``hold``).

On the routed database the change is the module ``eco/eco2/patch.v`` (94 gates, mapped for area) and the 20
threshold flip-flops:

* Both threshold registers sit under the configuration registers' clock gate (``u_input.u_config_gate``). Each
  copy is placed at the scale register nearest to what it serves and takes that register's clock leaf: the
  shadow copy beside ``u_input.shadow_scale[7]``, the active copy beside ``u_input.shadow_scale[14]``, the scale
  register nearest to the magnitude register. Both scale registers hang on the same leaf, so all 20 flops do.
* A new cell that drives only a register's data pin is placed at that register (37 cells), the others at the
  mean of their connections, with every old cell locked.
* The 20 flops join the existing scan chains, each next to the nearest flop of the shortest chain, without
  reordering the flops already there.

The input register's threshold field lies 770 um north of the configuration registers, and the magnitude
register 800 um east of them, so the threshold crosses the block twice. Round 1 buffered those wires on
placement estimates.

Stage
-----

=========  ==============================================================================================
Round      What it did
=========  ==============================================================================================
1          patch (94 gates) and 20 flops inserted and placed as above; slew repair on placement estimates
           (82 violations: 80 cells resized, 89 buffers on 71 nets, most of them on the wires across the
           block), setup repair by sizing only (15 resized); routed, antennas repaired (14 nets, then 2,
           then none)
2          extraction: worst setup +0.136 ns, hold +0.061 ns; 8 slew violations repaired (5 resized, 2
           buffers), no setup or hold repair needed; 19 nets rerouted, 3 diodes added on one net
3          extraction of all that: worst setup +0.138 ns, hold +0.061 ns; 3 slew violations repaired (2
           resized, one buffer); 5 nets rerouted, no antenna left
=========  ==============================================================================================

Cells
-----

Sign-off's frozen check counts 206 cells added, 34 resized, 26 moved and none removed, so its ``eco_cells``
figure is 266 against the goal's 300 (diodes left out, resized cells that legalization shifted counted as moved
too). ``scripts/eco_cells.tcl``
against ECO 1's final database counts 237 added (94 of the patch, the 20 threshold flops, 92 repair buffers and
31 antenna diodes), 34 old cells resized, none moved and none removed: 271. Macros stay in place. The 8 scan
chains keep their 2,879 old flops in their order; the 20 new ones joined them two or three to a chain.

The repair buffers are the cost of the threshold's two crossings. The input register's threshold field lies
770 um north of the configuration registers' clock leaves, and the magnitude register 800 um east of them,
so each of the 20 threshold bits travels about 1 mm, and round 1 buffers those wires on placement estimates,
which read about 1.7 times the wire capacitance of a met2 estimate (``flow/open.tcl``). The later rounds, on
extracted wires, found no setup or hold endpoint to repair, so some of round 1's buffers may be more than the
routed wires need. That margin was not pursued: the count is within the goal.

Slack at the changed endpoints
------------------------------

Setup slack at ss in the functional mode, in ns, by ``scripts/eco_slack.tcl`` on sign-off's own extraction of
each layout in run r7 (see ``eco1_step_clamp.rst`` for the script's agreement with sign-off).

===================================  ==================  ==================  ==================
Endpoints                            Revision A          ECO 1               Revision B
===================================  ==================  ==================  ==================
result tag (quality bit)             +9.332              +9.332              +4.055
tracker seed                         +2.008              +0.715              +0.291
shadow threshold                     none                none                +6.811
active threshold                     none                none                +8.835
warp post centre address             +1.639              +0.164              +0.137
warp post offset                     +1.663              +0.197              +0.170
result axial                         +2.297              +1.154              +1.121
shift integer (L + 8)                +3.399              +1.958              +1.964
===================================  ==================  ==================  ==================

The threshold compare and the hold's select cost about 5.3 ns at the quality bit and 0.4 ns at the seed, whose
select already carried ECO 1's limit. The warp's address registers, which ECO 2 does not change, lost 27 ps to
the new wires and repairs around them.

Sign-off
--------

SIGNOFF PASS on ``signoff/dse_eco2.toml``: 30 passed; rebuilt, levels and faults not applicable, record written
(``runs/signoff.csv`` under ``dse_eco2``). drc took 46 minutes, lvs 25.

* equiv and rtl: the final netlist equals revision B's synthesized netlist and its RTL (with ``scan_en`` and
  ``scan_mode`` at 0). frozen: outline, pins, pin order, the clock tree and met5 as in ECO 1, with the 20
  threshold flops listed under ``except`` as new sinks of the tree.
* bench: 12 runs on the patched RTL, with the new ``hold`` run; coverage 100% (435 of 435 lines, 180 of 180
  branches); mutants 28 of 30 and 19 of 20, with the same three survivors as revision A; gatesim: slot 352 and
  latency 354 cycles on the synthesized and the final netlists.
* slack: setup +0.137 ns at ss (``steer_step[4]`` to the warp's centre address register, ECO 1's path), hold
  +0.061 ns at ff.
* electrical: clean, worst slew 0.434 ns at an SRAM address pin. antenna: clean. clocks: port skew 0.162 ns
  (limit 0.5), clock-pin slew 139.7 ps at tt at ``u_input.shadow_threshold[3]_reg`` (limit 150).
* ir: 0.63% on VPWR and on VGND at 108.5 mW.
* 0.461 mm2 of cells, 2.165 m of wire.

The five worst paths per mode and corner and the IR summary are in ``eco2_signoff.txt``.

Own checks
----------

=================================  =====================================================================
Check                              Result on revision B's final layout and netlist (run r7)
=================================  =====================================================================
``tests/scan_shift.sh``            8 chains passed (362, 363, 363, 363, 362, 362, 362, 362 flops)
``tests/xcheck.sh``                pass
``scripts/clock_report.tcl``       fail: skew 367.6 ps at ss against 250 ps (tt 250.9, ff 204.5); 2,915
                                   sinks, the latest at 4029.4 ps (ECO 1: 3990.4)
``scripts/check_floorplan.tcl``    pass, with 2,899 scan flops in chains within 2 of each other
``scripts/eco_cells.tcl``          pass: 271 cells, macros in place, scan order kept
``tests/loop_length.sh``           pass on revision B's RTL: 14 cycles (``make loop-length``)
=================================  =====================================================================

The skew at ss in the clock report grows by 38.7 ps over ECO 1's. The report reads the flow's nominal
extraction at every corner, and there the 20 new flops are the latest sinks of the block (4029.4 ps). Their leaf,
``clock_tap14339`` (a clkbuf_16, now 30 pins), was balanced for its 10 scale registers, which now arrive 110 to
114 ps later than in ECO 1. On sign-off's ss extraction the new flops arrive about 20 ps before the latest sink
(the warp's ``fraction`` registers), so the growth is smaller there.

Two rules that spread the new flops over the configuration gate's nine leaves were tried on run r7's ECO 1
database, through round 1 only, and judged by the clock report on the round's ss extraction, where run r7's own
round 1 reads 332.2 ps:

=====  ==================================================  ==================================================
Trial  Rule                                                Result
=====  ==================================================  ==================================================
s1     each flop to the leaf whose latest sink is          16 flops on a clkbuf_4 leaf that drove one scale
       earliest in the placement estimate, among leaves    register. Once routed it was 290 ps later, twice
       with a scale register within 150 um of the          the estimate, and its sinks became the latest:
       nearest one                                         355.5 ps
s2     as s1, among leaves with a clkbuf_16 at the root    all 20 on ``clock_tap14339`` again, as in run r7,
                                                           so the trial was stopped
=====  ==================================================  ==================================================

Neither was adopted. The placement estimate does not rank the leaves as the routed layout does, so a rule based
on it cannot balance them. The leaf's buffer is already the largest clock buffer of the library. What remains
is a leaf buffer of its own for the new flops, or a choice based on extracted arrivals, and neither was tried.
The skew target was missed before the ECO (see ``signoff/pending``).

.. image:: eco2_cells.png

The picture shows the cells between the input register's threshold field and the magnitude register (1284 to
2735 um in x, 720 to 1513 um in y), with the patch's cells marked; the threshold flops and repair buffers are
not marked. ``eco2_route.png`` is the whole routed layout.
