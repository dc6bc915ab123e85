Interface of the DSE engine
===========================

The DSE engine takes one 104-bit word per cycle from the tile reader on its west edge and gives one 64-bit
result per kernel to the strain filter on its east edge. Both sides are valid-only streams without
backpressure. Everything here is seen at the pins of the block ``dse`` and is enough to verify the block
from. Revision A is described throughout, and the differences of the two functional ECOs are collected at the
end.

Ports
-----

=============  =========  =====  ======  =========================================================
Port           Direction  Width  Edge    Function
=============  =========  =====  ======  =========================================================
``clk``        input      1      south   functional clock, 80 MHz (12.5 ns)
``test_clk``   input      1      south   scan shift clock, 20 MHz (50 ns), unrelated to ``clk``
``rst_n``      input      1      south   reset, active low, asserted asynchronously
``scan_mode``  input      1      south   test mode, static during test, 0 in functional use
``scan_en``    input      1      south   scan shift enable, 0 in functional use
``scan_in``    input      8      south   scan chain inputs
``scan_out``   output     8      south   scan chain outputs (0 in functional use)
``in_valid``   input      1      west    word valid
``in_data``    input      104    west    input word
``out_valid``  output     1      east    result valid, one cycle per kernel
``out_data``   output     64     east    result
=============  =========  =====  ======  =========================================================

All inputs are sampled and all outputs change on the rising edge of ``clk``. Cycle numbers below count ``clk``
cycles. In functional use ``clk`` must run without pause, because the SRAM macros' views give a minimum period
and pulse width but no behaviour for a stopped clock. A word is "at the pins in cycle t" when ``in_valid`` is
high during cycle t, so that it is sampled by the rising edge at the end of cycle t.

Input word
----------

=================  =========================================================================
Bits               Content
=================  =========================================================================
``[103:98]``       reserved, ignored
``[97:96]``        kind: 0 pre-frame sample, 1 post-frame sample, 2 configuration, 3 unknown
``[24q+23:24q]``   sample of quadrant q (q = 0 to 3), for kinds 0 and 1
=================  =========================================================================

A sample holds I in its upper 12 bits and Q in its lower 12 bits, both two's complement. The samples must
keep their carrier: they are the analytic RF signal sampled at the axial sampling rate, not IQ demodulated
to baseband. A baseband stream must be remodulated before it reaches the block (multiplied by
exp(j 2 pi f0 n / fs) for sample n). The refinement loop relies on this, because a warp by the estimated
shift removes the carrier phase of that shift and leaves the residual phase for the next pass. With
demodulated samples the measured phase would not fall as the shift converges, and every pass would add the
whole displacement again.

Quadrant q is the sub-aperture with lateral half ``q[0]`` and elevational half ``q[1]`` of the matrix
array, so quadrants 0 and 2 share the first lateral half, and quadrants 0 and 1 the first elevational half.

A configuration word (kind 2) carries these fields:

==============  ==================  ========================================================================
Bits            Field               Meaning
==============  ==================  ========================================================================
``[15:0]``      ``scale``           phase-to-shift scale k, unsigned, 14 fractional bits, in samples per radian
``[16]``        ``line_start``      1 starts a new scan line
``[41:32]``     ``threshold``       correlation threshold (revision B only, ignored by revision A)
all others      reserved            ignored
==============  ==================  ========================================================================

For a carrier at f0 and an axial sampling rate fs, k = fs / (2 pi f0). For example fs = 4 f0 gives
k = 0.6366 (``scale`` = 10430), which is also the value after reset.

A word of kind 3 is discarded. It changes no state and sets no flag.

Kernels
-------

A kernel is 288 sample words, 96 pre-frame words followed by 192 post-frame words, with configuration
words, unknown words and idle cycles allowed anywhere between them. Within each group the axial index
runs fastest, then the lateral index, then the elevational index:

* pre-frame word j (0 to 95) carries axial sample ``j mod 16`` of column ``j / 16``,
* post-frame word j (0 to 191) carries axial sample ``j mod 32`` of column ``j / 32``,
* column c (0 to 5) is lateral position ``c mod 3`` and elevational position ``c / 3``.

Post-frame sample a of a column lies at the depth of pre-frame sample a - 8 of the same column, so the tile
has 8 samples of margin above and below the kernel.

The last post-frame word of a kernel is its last word. The cycle in which the block accepts that word is
the kernel-complete event, and a kernel that is complete and accepted gives exactly one result. Between
the last words of two accepted kernels there must be at least 352 cycles, one slot. At the full rate of
one kernel per slot the block processes 227,272 kernels per second.

Framing
-------

The tile writer counts the words of the kernel in progress. The counts restart after reset, at every line
start, after every kernel-complete event and after every framing error. The following table gives the
outcome of each word for each state of the count. A dropped kernel gives no result. Its words may already
be in a memory bank, but it does not toggle the bank.

===========================================  ==================  ============================================
State                                        Word                Outcome
===========================================  ==================  ============================================
no word yet                                  pre-frame           the word starts a kernel
no word yet                                  post-frame          discarded, framing flag set
fewer than 96 pre-frame words                pre-frame           stored
fewer than 96 pre-frame words                post-frame          kernel dropped, word discarded, framing flag
96 pre-frame words                           pre-frame           kernel dropped, framing flag, the word starts
                                                                 a new kernel
96 pre-frame words, fewer than 191 post      post-frame          stored
96 pre-frame and 191 post-frame words        post-frame          stored, kernel complete (see spacing)
any post-frame word received                 pre-frame           kernel dropped, framing flag, the word starts
                                                                 a new kernel
any                                          configuration       see configuration; a line start drops a
                                                                 kernel in progress with the framing flag
any                                          unknown kind        discarded
===========================================  ==================  ============================================

So a kernel one word short, or with a pre-frame word too many, is dropped. A post-frame word after a complete
kernel is discarded and sets the framing flag. The block is in step again from the next kernel that starts
with a pre-frame word.

Spacing
-------

A kernel whose last word comes fewer than 352 cycles after the last word of the previous accepted kernel is
an overrun. It is dropped with the overrun flag, and the bank does not toggle, so the bank that is still
being read is never written. The spacing is counted only between accepted kernels, across line starts. The
first kernel after reset is never an overrun. For example, last words at cycles 0, 352 and 703 are accepted,
accepted and dropped, and a fourth at 991 is accepted, because the spacing counts from the kernel at 352.

Configuration
-------------

Configuration words write a shadow copy of the configuration. At each kernel-complete event of an accepted
kernel, the shadow copy becomes the active configuration of that kernel. A configuration word that arrives
after a kernel's last word therefore applies to the next kernel, even in the very next cycle, and every
kernel runs with the configuration words that arrived before its own last word.

The shadow line-start flag is a pending event. A configuration word with ``line_start`` = 1 sets it, a
configuration word with ``line_start`` = 0 leaves it as it is, and only the next kernel-complete event of an
accepted kernel, or reset, clears it. The scale is written by every configuration word.

A line start also restarts the word counts at once. A kernel in progress at that moment is dropped with the
framing flag, and the next kernel is the first of the new line.

Result
------

==============  ======================  =================================================================
Bits            Field                   Meaning
==============  ======================  =================================================================
``[63:48]``     ``axial``               axial shift, signed, 8 fractional bits, in samples
``[47:36]``     ``lateral``             lateral shift, signed, 6 fractional bits, in samples
``[35:24]``     ``elevational``         elevational shift, signed, 6 fractional bits, in samples
``[23:8]``      ``magnitude``           correlation magnitude, unsigned, saturated at 65535
``[7:0]``       ``tag``                 see below
==============  ======================  =================================================================

The lateral and elevational shifts are the scaled phase differences between the split apertures, in the
same units as the axial shift. The strain filter converts them with its own aperture geometry.

=========  ===============  ==========================================================================
Tag bit    Name             Set when
=========  ===============  ==========================================================================
0          ``quality``      the magnitude is not zero and the margin flag is clear
1          ``margin``       the shift of some pass of this kernel was limited to the tile margin
2          ``overrun``      a kernel was dropped as an overrun since the previous accepted kernel
3          ``framing``      a kernel was dropped, or a word discarded, for framing since the previous
                            accepted kernel
4          ``line_start``   this kernel is the first of its line
7:5        ``sequence``     accepted kernels since the line start, modulo 8 (0 for the first)
=========  ===============  ==========================================================================

The overrun and framing flags are kept by the tile writer from the drop until the next kernel-complete
event of an accepted kernel, and travel with that kernel. A drop that happens while an earlier kernel is
still being processed therefore appears in the tag of the next accepted kernel, not of the earlier one. The
flags cover drops since reset for the first kernel after reset, and reset clears them.

``out_valid`` is high for exactly one cycle per accepted kernel, 354 cycles after the cycle of the kernel's
last word at the pins. The latency is the same for every kernel. ``out_data`` holds the result during that
cycle and keeps it until the next result. It is undefined after reset until the first result.

The numerical definition of the result is in the specification, section Algorithm.

Reset
-----

``rst_n`` low resets the block at once, whatever the clock does. Its release is synchronised to ``clk`` by two
flip-flops. Reset clears the word counts and flags, the bank, the spacing history, every kernel in flight
and the seed, and sets the configuration to its defaults (``scale`` 10430, pending line start, threshold 0).
It does not clear the memories or the datapath registers. ``rst_n`` must stay low for at least 2 cycles of
``clk``.

``rst_n`` is released in cycle r when it is high at the rising edge that ends cycle r. While ``rst_n`` is low,
and in cycles r and r + 1, ``out_valid`` is low. Words in cycles r and r + 1 are ignored, and the word in cycle
r + 2 is the first accepted. A release close to that edge may count in cycle r + 1. The first accepted kernel
after reset is the first of a line, because the pending line start is set, and no result of a kernel that
completed before reset ever appears.

A reset in the middle of traffic leaves no trace: the stream restarts as after power-up, from a word that
starts a kernel. A source that resets the block in mid-kernel must therefore resend that kernel whole.

Requests that meet
------------------

Only the kernel stream and the configuration share resources inside the block. The outcome is fixed
wherever two of them meet:

=========================================================  =============================================
Case                                                       Outcome
=========================================================  =============================================
write and read on one memory bank                          never happens: the bank being read toggles only
                                                           at an accepted kernel-complete event, and the
                                                           spacing rule ends every read first
configuration word inside a kernel                         applies to that kernel, because it arrives
                                                           before the kernel's last word
configuration word in the cycle after a last word          applies to the next kernel
two configuration words before one last word               the later scale wins, and a line start set by
                                                           either stays set
line start inside a kernel                                 the kernel is dropped with the framing flag
overrun                                                    the later kernel is dropped with the overrun
                                                           flag, and the earlier one runs unchanged
reset during a kernel                                      the kernel and any result in flight are lost
=========================================================  =============================================

Scan
----

With ``scan_mode`` and ``scan_en`` high, ``test_clk`` clocks every flip-flop and the eight chains shift from
``scan_in[i]`` to ``scan_out[i]``. The memories are not in the chains, and their chip selects are inactive
during shift. With ``scan_mode`` high the reset synchroniser is bypassed, so ``rst_n`` acts directly. Capture
runs on ``clk`` with ``scan_en`` low. The tester stops both clocks while it changes ``scan_en``.

With ``scan_mode`` high and ``scan_en`` low the block works as in functional use, except that the reset acts
without the synchroniser. The word in cycle r is then accepted, and no cycle is lost. ``rst_n`` must rise
from 5.0 ns to 8.0 ns after the rising edge of ``clk`` that begins the cycle of release, both taken at the pins.

To return to functional use, the tester stops the clocks, lowers ``scan_en`` and then ``scan_mode``, and resets
the block as in functional use.

``scan_out`` is 0 whenever ``scan_mode`` is low, because each chain's last flip-flop reaches its pin through
a gate that ``scan_mode`` opens. The chains and their lengths are listed in the integration notes, section
Reset and scan.

Revisions
---------

Revision A is the base netlist. Two functional ECOs follow it.

* ECO 1, the step clamp: every pass's axial update, and the final mean axial term, saturate at 2.0 samples
  either way.
* ECO 2, the low-correlation hold (revision B, which also has the step clamp): the configuration word's
  ``threshold`` field is used. It has a shadow and an active copy like the scale, with default 0. When the
  top ten bits of the magnitude field are below the active threshold, the quality bit is clear and the
  tracker keeps the previous seed. On the first kernel of a line, a kernel below the threshold loads a seed
  of zero instead, so that the next kernel of the line starts from zero as this one did.

The numerical rules are in the specification, section Algorithm.
