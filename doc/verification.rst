Verification of the DSE engine
==============================

The DSE engine is verified at its pins by one self-checking testbench, ``tb/dse_tb.sv``, written from the
interface description and the specification. Each run drives one case from ``tests/cases`` and compares every
result with the reference model, which computes the results bit for bit from the same stimulus. The cases are
written by ``tests/make_cases.py``, which runs the model on each stream and stores the stimulus (``NAME.stim``)
and the expected results with their cycles (``NAME.exp``). ``tests/run_bench.sh`` builds and runs the bench
alone, and sign-off runs it on the RTL, for coverage and mutants, and on the synthesized and final netlists.

How a run works
---------------

A case gives ``rst_n``, ``in_valid``, ``scan_mode`` and ``in_data`` for every ``clk`` cycle, and every case
starts in reset. The bench changes its inputs a quarter period after the rising edge and reads the outputs at
three quarters, so cycle numbers are those of the interface description. ``scan_en`` is low except in the scan
shift of run ``bypass``, and ``scan_mode`` changes only while ``rst_n`` is low. Bits that the block ignores,
such as ``in_data`` in idle cycles and in reset and the reserved bits, carry random values. A stimulus word
with bit 104 set is one part of a scan shift instead of a cycle, and it counts as one cycle in the cycle numbers
of the expected results.

The bench makes these checks in every cycle from the first reset on:

=================================  ===========================================================================
Check                              Fails when
=================================  ===========================================================================
result cycle                       ``out_valid`` is high in a cycle without a result due, or low in a cycle
                                   with one, including every reset cycle and the cycles after a release
result value                       ``out_data`` differs from the model's result in its ``out_valid`` cycle
held result                        ``out_data`` changes between two results (it is not checked after a reset
                                   until the first result)
fixed latency                      the latency of a result differs from that of the run's first result
scan outputs                       ``scan_out`` is not 0 while ``scan_mode`` is low
completeness                       a result is missing at the end of the run, or the run passes its length
                                   by 2,000 cycles (watchdog)
=================================  ===========================================================================

The run ``workload`` also prints ``FIGURE slot_cycles`` (the longest spacing of two results) and
``FIGURE latency_cycles``, and its activity gives the power figure. The assertion in ``dse_refine`` that
bounds the refinement loop at 14 cycles is live in every RTL run.

Runs
----

==========  ==============================================================================================
Run         What it exercises
==========  ==============================================================================================
workload    18 kernels at the full rate, last words exactly 352 cycles apart, with configuration and
            unknown words inside each slot and a new scale with a line start at kernel 11
gaps        idle cycles and unknown words inside kernels, after the pre-frame words and before a last word,
            and kernels 352 cycles apart and later
config      a new scale and line start in the first cycle after a last word, a scale inside a kernel,
            scales 0 and 65535, threshold changes that revision A ignores
spacing     last words 351 and 288 cycles apart (overruns), an overrun while the accepted kernel is read,
            the flags in the next tag
margin      shifts up to 10 samples either way, so that the margin limit and flag act
zero        a zero kernel between two normal ones, a silent quadrant and a silent pre-frame kernel, full
            scale, the CORDIC's quadrant boundaries, rounding ties, CORDIC ``x`` above 2^17, weak echoes
framing     kernels one word short and one word over in each group, a stray post-frame word, a pre-frame
            word among the post-frame words
reset       the functional reset from a random start, in mid-traffic and in mid-kernel, and together with
            the bypass (see below)
lines       a pending line start with a later scale, a line start in mid-kernel and right after the
            pre-frame words
random      a random mix of kernels, configuration words, cut kernels and resets of 2 to 4 cycles, with
            last words 290 to 392 cycles apart
bypass      ``scan_mode`` high, so that ``rst_n`` acts without the synchroniser, and at the end a scan shift of
            1,520 ``test_clk`` cycles with captures between its parts, then a reset and two kernels
==========  ==============================================================================================

Random start state
------------------

Every run starts with every register, clock-gate latch and SRAM word at a random value. Both builds of the
bench (sign-off's and ``tests/run_bench.sh``) use Verilator's ``--x-initial unique``, and each run's entry in
``design.json`` adds ``+verilator+rand+reset+2`` with a seed of its own (``+verilator+seed+11`` for
``workload`` up to ``+verilator+seed+21`` for ``bypass``). Variables without an initial value then get random
values at time 0, among them the ``mem`` arrays of the two SRAM models in ``tb/models``. Every case asserts
``rst_n`` in its first cycle, before the first clock edge, so the first reset of every run acts on a random
state. In nine runs, ``reset``, ``bypass`` and ``random`` among them, that reset has the minimum length of
2 cycles (``workload`` has 4 and ``gaps`` 3). From then on every result and every ``out_valid`` cycle must
match the model, which knows nothing of the start state.

Note that an asynchronous reset acts in Verilator only at its falling edge. A random start can leave the
synchroniser's output low with no edge to come, and the flops behind a closed clock gate would then keep
random values through the reset. So the bench holds ``scan_mode`` high until the first cycle's inputs, and
``rst_n`` falls through the bypass at every flip-flop. The bench used to run three cycles with ``rst_n``
high before the case, and from some random starts the loop assertion in ``dse_refine`` fired in those cycles,
on a state that no reset had cleared yet.

Sign-off's gate-level runs append their own start options after a run's plusargs, so on the netlists they
keep their three random starts and the start with all ones.

Gate-level runs of the script
-----------------------------

``DESIGN=<netlist> tests/run_bench.sh`` runs the same cases on a netlist with the kit's cell models. Verilator
turns the clocked rows of the kit's flip-flop primitives into blocking assignments, so a flop took the new
value of the flop before it on the same edge and the input pipeline collapsed by a cycle (``bypass`` on the
synthesized netlist wrote its first SRAM word two cycles early). The warning that says so (``BLKSEQ``) is one
that the script's ``-Wno-style`` hides. The script now writes its own stand-ins for the kit's primitives into
the build folder, with nonblocking flops, and builds with the kit's ``NO_PRIMITIVES`` switch. Sign-off's gate
simulation builds its cell models differently and was never affected.

With the stand-ins, the RTL runs give the same logs as before, and on revision A's final netlist of run r6
all 11 runs pass with slot 352 and latency 354 cycles. The same netlist with one ``xor2`` of a correlation
lane changed to an ``or2`` fails all 11 runs on wrong results. On a netlist the shift at the end of ``bypass``
moves the 8 chains, with every ``scan_in`` bit driven. Sign-off's gate-level check runs it on each revision's
synthesized and final netlists, and this script has not run it on a netlist.

Reset tests
-----------

The specification's minimum reset is 2 cycles of ``clk``. A reset of 2 cycles in the cases holds ``rst_n``
low from a quarter period into cycle t to a quarter period into cycle t + 2, across two rising edges. With the
synchroniser, a word in either of the two cycles after the release is lost. Through the bypass, the word in
the first cycle is taken.

Run ``reset`` (``scan_mode`` low except where stated):

==============================================================  ====================================================
Reset                                                           Access after the release
==============================================================  ====================================================
2 cycles at the start, from the random state                    idle, then a configuration word with a new scale
2 cycles in mid-kernel (90 pre-frame words), 100 cycles after   idle, a pre-frame word in cycle r + 1 (lost), a
a last word, so a result is in flight                           kernel from cycle r + 2
2 cycles in the cycle after a last word                         a post-frame word in cycle r + 1 (lost), then a
                                                                kernel whose last word is within 352 cycles of the
                                                                one before the reset, which is no overrun
2 cycles in the cycle of a result                               a configuration word in cycle r (ignored, the scale
                                                                stays at its default)
3 cycles one cycle before a result, then 1 cycle high and a     pre-frame words in cycles r and r + 1 (lost), a
second pulse of 2 cycles                                        kernel from cycle r + 2
2 cycles with ``scan_mode`` rising between them                 a kernel from cycle r, taken through the bypass
2 cycles in mid-kernel with a result in flight, with            pre-frame words in cycles r and r + 1 (lost), a
``scan_mode`` falling between them                              kernel from cycle r + 2
==============================================================  ====================================================

Run ``bypass`` holds ``scan_mode`` high. Its resets of 2 cycles come at the start (with a kernel from the
first cycle after the release), in mid-kernel with a result in flight (with a configuration word in the first
cycle, which is taken), in the cycle after a last word, and in the cycle of a result (with a post-frame word in
the first cycle, which sets the framing flag). Run ``random`` adds resets of 2 to 4 cycles at random points.

After its last result, ``bypass`` stops ``clk`` low and shifts the chains in four parts of 380 ``test_clk``
cycles at 50 ns, each longer than any chain, with a new random ``scan_in`` in every cycle. Between the parts
``clk`` gives captures of 1, 2 and 3 pulses with ``scan_en`` low. Both clocks are stopped while ``scan_en``
changes, and ``rst_n`` stays high. Then ``clk`` runs again, a reset of 2 cycles follows, and the two kernels
after it must give the model's results. No output is checked from the start of the shift to that reset,
because the block then holds whatever the chains held. In the shift ``scan_en`` opens the refinement unit's
clock gate, and its kernel counter runs without a kernel. The loop assertion is not switched off for this. It
stays live throughout, so the run shows that the check leaves out the shift and the captures after it, while the
kernels after the reset run under it again.

The model treats the two sides of a ``scan_mode`` change as separate streams, each starting in reset, and a
result due in the reset between them is lost. A scan shift ends a stream in the same way, and the stream after
it starts with the reset. The block has no transfer between clocks in functional use, because ``test_clk`` only
shifts the chains, so there is no such transfer to reset in.

Surviving mutants
-----------------

Sign-off's mutant check catches 28 of 30 mutants over all modules and 19 of 20 in control logic. The three
survivors change nothing that a test at the pins can see, so no run is added for them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run catches it
   * - ``u_refine.vector_load`` stuck at 1 (the CORDIC's clock-gate enable always on)
     - The CORDIC then loads every cycle, but ``vector_sum`` and ``vector_lane`` still come at the same cycles,
       so every stage holds the same vector in the cycle where ``dse_refine`` reads it (the steering step at
       L + 8, the final vectors at 348 to 352 and ``sum_shift`` with the sum). Only the power changes.
   * - ``lane[1].u_lane.accumulate`` never reset
     - The register loads ``multiply``, which reset clears, so it is 0 after the first of the two edges of any
       reset. Before that the lane's sums can load once, but the first accumulation of every pass starts from
       zero again.
   * - ``quad[1].u_post`` write select stuck active (``write_enable & ~scan_en`` stuck at 1)
     - In functional use the write registers load every cycle, so the macro is written every cycle, but only
       in the bank being written and at addresses that the kernel's own post-frame words overwrite before any
       read. During scan shift the macro is written too. The RTL has no chains, so a shift in an RTL run does
       not do what it does on the netlist, and after a shift only a reset brings the block back, after which
       every word that is read is written first.

A check on the CORDIC's gate enable inside the block would catch the first mutant, but the bench works at the
pins only, as sign-off requires. These survivors held on scratch copies of the RTL with each mutation, over
all eleven runs from zero and from 15 random starts.

ECO revisions
-------------

Each ECO's bench patch in ``eco/`` regenerates the cases for its revision and adds one run, so that each
revision has twelve runs, the most that sign-off allows. The bench reads the cases of the patched copy through
``+cases=DIR``, and the model takes the revision as an option (``A``, ``eco1``, ``B``).

======  ==========  ==============================================================================================
Run     Revision    What it exercises
======  ==========  ==============================================================================================
clamp   ECO 1       k = 2 with a phase of 2.5 rad in every pass, so that both loop updates and the final term
                    reach the 2.0-sample limit; steps and final terms of exactly 511, 512 and 513 in both
                    signs, one kernel for each sign pair of CORDIC iterations 10 and 11; scale 65535; a
                    speckle line with jumps of 5 to 6.1 samples
hold    B           low kernels first in a line and mid-line, a low first kernel followed by another,
                    thresholds 0, 1, 341, 682 and 1023 on either side of the compare, threshold words one
                    cycle before and one to three cycles after a last word, reset back to threshold 0, and
                    the clamp's edges (revision B has no ``clamp`` run, to stay within twelve)
======  ==========  ==============================================================================================

The clamp's limits are inclusive (512 passes, 513 becomes 512), and the clamp does not set the margin flag.
Every configuration word writes the shadow threshold, as it writes the scale. With the first RTL patches (clamp
decided at L + 7) every run passed on its own revision and from five random starts each, and the new cases
failed on the revision before. With the L + 8 patches every run passes on its own revision in
``tests/run_bench.sh``.

In the release run r7 sign-off ran its bench (12 runs), coverage, mutants and gate simulation on each ECO
revision, from the patched copies under ``build/eco1`` and ``build/eco2``:

==========  ==========  ==============  ======================  ==========================================
Revision    Bench       Coverage        Mutants                 Gate simulation (synthesized and final)
==========  ==========  ==============  ======================  ==========================================
ECO 1       12 pass     100% of lines   28 of 30, 19 of 20      slot 352, latency 354 cycles, fixed
                        and branches
B           12 pass     100% of lines   28 of 30, 19 of 20      slot 352, latency 354 cycles, fixed
                        and branches
==========  ==========  ==============  ======================  ==========================================

The survivors are the three of revision A (the lane's ``accumulate`` without reset, ``vector_load`` stuck at 1,
and a post macro's write select in shift), for the reasons above. ``make loop-length`` measures the refinement
loop at 14 cycles in the RTL of each revision. The gate-level runs of ``tests/run_bench.sh`` (see above) pass on
the final netlists of runs r7, r8 and r9 as well: 12 runs each on ECO 1 and revision B, with slot 352 and
latency 354 cycles, each with its revision's patched bench and cases. The release runs r8 and r9 give the same
sign-off results as the table above on both ECO revisions.
