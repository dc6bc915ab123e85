Run r16: scan shift in the bench and the bypass reset timed, on a rebuild of all three revisions
=================================================================================================

Two faults were found in release 1.3, both outside the layout. The refinement unit's loop assertion stopped every RTL
simulation of a legal scan shift, and no timing mode checked the release of ``rst_n`` against ``clk`` with
``scan_mode`` high, where the reset skips the synchroniser. Neither fix changes a netlist, but the machine that held
release 1.3's databases had been replaced, so run r16 built all three revisions again from an empty folder and signed
each off once with the new constraints.

Host (``scripts/host_record.sh``): AMD EPYC, 15 cores, 47 GiB (46 GiB available at the start); OpenROAD 26Q2, Yosys
0.69+post, signoff 1.6d, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8, Python 3.11.7. Runs r9 to r14 ran on a
Xeon host of the same kind with the same tools.

The loop assertion in shift
---------------------------

With ``scan_mode`` and ``scan_en`` high, ``scan_en`` opens the refinement unit's clock gate, so ``test_clk`` clocks
the unit. The RTL has no chains, and its kernel cycle counter runs from its idle value without a kernel. In the
bench's shift ``first_next`` fires about 280 ``test_clk`` cycles in, with ``loop_gap`` at its saturation value of 15,
because only a kernel start or an accumulate strobe clears it, and ``assert (loop_gap <= 4'd13)`` fails. Commit
84f0a77 guards the check with ``~scan_en`` and with a flop that a shift sets and only reset clears, since the state
after a shift is whatever the chains held. The check still acts in functional use and in capture after a reset.

A guard that synthesis could see changed revision A's netlist, although the check itself is removed: Yosys numbers its
cells in the order that it reads them, and the extra cells renumbered the rest, which gave 67,341 cells instead of
67,941 (67,941 with the guard out of its view). The guard is therefore under ``ifndef SYNTHESIS`` and synthesis reads
the check as the frozen RTL has it. Revision A's synthesized netlist of commit 84f0a77 equals that of commit 0458ff3
byte for byte, and so do ECO 1's and revision B's (``cmp`` on ``1_synth.v``). In run r16 each revision's sign-off
resynthesized it from the new sources, and make rebuilt no layout stage after it.

Commit b6239b2 ends the bench's ``bypass`` run with a scan shift of 1,520 ``test_clk`` cycles in four parts, with 1, 2
and 3 capture pulses of ``clk`` between them, both clocks stopped low while ``scan_en`` changes, then a reset and two
kernels checked against the model. The assertion stays live throughout. On the refinement unit of commit 0458ff3 the
run fails::

    FAIL  bypass      0.03 s  %Error: /tmp/hb_prev/rtl/dse_refine.v:294: Verilog $stop
    [65300000] %Error: dse_refine.v:294: Assertion failed in dse_tb.dut.u_refine: 'assert' failed.

and with commit 84f0a77 all 11 runs pass (``tests/run_bench.sh``), as do the 12 of each ECO revision. The ECO bench
patches were regenerated on the new bench. In RTL the state after a shift is not random, so a mend that guarded only
the cycles with ``scan_en`` high would pass this run too. Sign-off's gate-level runs (check ``gatesim``) ran the new
``bypass`` run on every revision's netlists, through the real chains, and passed.

The bypass reset
----------------

``dse_reset_sync`` passes ``rst_n`` to every reset pin when ``scan_mode`` is high. The functional SDC holds
``scan_mode`` at 0, and the shift SDC defines only ``test_clk`` and bounds ``rst_n`` with ``set_max_delay 20.0`` and
no hold check, so recovery and removal of that release against ``clk`` were checked in no mode. Commit 73e6f86 adds
the mode ``bypass`` (``constraints/bypass.sdc``: ``scan_mode`` 1, ``scan_en`` 0, ``clk`` at 12.5 ns) to each
revision's sign-off configuration and hand-off, with ``rst_n`` an input of ``clk``.

A window measured from the ``clk`` pin was tried first. Sign-off's lock check refuses ``against = "pin"`` in a file
that is not locked, and every port budget then counts from the registers' mean clock arrival, so the SDC gives
``rst_n`` 1.3 to 6.8 ns from that reference. On the clock tree stage's placement estimates, a window of 3.0 to 9.375
ns from the pin missed removal at ss by 1.164 ns at the synchroniser's own two flops, whose clocks arrive late (3.76
ns) and whose reset comes straight from the input buffer. The bounds were then chosen for about 0.5 ns of removal and
0.7 ns of recovery at ss on those estimates.

Sign-off reads the rise of ``rst_n`` at these times after the ``clk`` pin's edge on its worst paths (the excerpts'
sections on ``rst_n`` at the worst recovery and removal paths), which gives the window at the pins:

=========  =====================  =====================  ======================  ======================
Revision   Removal at ss: taken   Recovery at ff: taken  Removal slack           Recovery slack
           at (ns), slack (ns)    at (ns), slack (ns)    ss, tt, ff (ns)         ss, tt, ff (ns)
=========  =====================  =====================  ======================  ======================
A          4.706, +0.354          8.162, +3.849          +0.354, +0.768, +0.933  +0.990, +2.995, +3.849
ECO 1      4.706, +0.355          8.162, +3.839          +0.355, +0.768, +0.933  +0.948, +2.974, +3.839
B          4.722, +0.368          8.167, +3.825          +0.368, +0.775, +0.937  +0.893, +2.948, +3.825
=========  =====================  =====================  ======================  ======================

Every corner's timed window holds 5.0 to 8.0 ns after the pin's edge, which is what the interface and the integration
notes now state. The worst removal paths are the synchroniser's flops at every corner, and the worst recovery paths
end at ``out_valid_reg`` or ``result_valid_reg``, across the block from the reset buffer.

Run r16
-------

``make final eco1 eco2`` built the three layouts at commit 0458ff3, in a fresh clone with an empty build folder, from
17:05 to 19:52 UTC. The sign-offs ran in a clone at commit b6239b2 (ECO 1's and revision B's at 7366fe7, which changes
only the excerpt script) whose build folder links to those revisions: ``make signoff-dse``, ``make signoff-eco1`` and
``make signoff-eco2``, each with ``SIGNOFF_ARGS=--record``, then ``signoff run --release`` on each, ``make
loop-length`` and ``make handoff``. Each sign-off target resynthesized its revision from the new sources into the same
netlist, so make rebuilt nothing else, and commits 0458ff3 and b6239b2 differ in no input of a layout stage.

The layouts are release 1.3's. Revision A's ECO stage changed 228 cells with 10 antenna diodes, then 5, then none,
with 142 delay cells in the skew step, as in run r11. ECO 1 needed its fifth round, and revision B's stage changed 217
cells, then 8, then none, as in run r14. Revision A's SDC headers give the same reference register and mean arrivals
as release 1.1's (3.585, 1.966 and 1.296 ns at ss, tt and ff). Of the figures that ``--record`` writes, only two moved
from release 1.3's, both counts that take in the new mode: the exceptions (7 to 9) and the timed endpoints (15,648 to
22,033).

=======================  ==================  ==================  ==================
Figure                   Revision A          A with ECO 1        Revision B
=======================  ==================  ==================  ==================
sign-off                 PASS, 29 passed     PASS, 30 passed     PASS, 30 passed
``--release``            PASS, 30 passed     PASS, 31 passed     PASS, 31 passed
setup at ss (func)       +0.306 ns           +0.044 ns           +0.029 ns
hold at ff               +0.058 ns           +0.058 ns           +0.053 ns
ECO cells (own count)    n/a                 207 (sign-off 201)  295 (sign-off 231)
skew at ss (own report)  275.5 ps            275.5 ps            299.0 ps
chains                   359 to 360          359 to 360          362 to 363
=======================  ==================  ==================  ==================

Release 1.3 had no bypass mode, so its sign-offs have no recovery or removal figure to compare with. ``make
loop-length`` measured a loop of 14 cycles in each revision's RTL, and ``make handoff`` built all 36 views (12 a
revision). Revision B's SDC headers give the reference register and mean arrivals of release 1.3's revision B.

What was not run
----------------

The scan shift of the ``bypass`` run was run on netlists only by sign-off's ``gatesim`` check, not by
``tests/run_bench.sh``. The repeat of the stages at another load was not made for this run; the databases were not
compared with release 1.3's, which were no longer on the machine, and the equality above rests on the figures and
logs.

Files
-----

``r16_revA_signoff.txt``, ``r16_eco1_signoff.txt`` and ``r16_eco2_signoff.txt`` are the sign-off excerpts
(``scripts/signoff_excerpt.sh``), and ``signoff.csv`` holds the three revisions' figures as ``--record`` wrote them.