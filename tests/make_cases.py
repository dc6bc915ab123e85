#!/usr/bin/env python3
"""Writes the bench's stimulus and expected results, tests/cases/NAME.stim and NAME.exp."""

import argparse
import contextlib
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from dse_model import (DEFAULT_SCALE, FINAL_ITERATIONS, LATENCY_CYCLES, SLOT_CYCLES,  # noqa: E402
                       STEERING_ITERATIONS, angle_table, cordic, lane_sum, normalize, revision_flags,
                       run, unpack_result)
import dse_model  # noqa: E402
from dse_model import pack_sample, process_kernel  # noqa: E402
from stimulus import Stream, constant_kernel, echo_kernel, scale_for, split_samples  # noqa: E402

SCALE = {4: scale_for(4.0), 6: scale_for(6.0), 8: scale_for(8.0)}
STIM_SENTINEL = "f" * 28
EXP_SENTINEL = "f" * 32

# stimulus bits 108:104 of a clk cycle and of a scan shift part
STEP_CYCLE = 0
STEP_SHIFT = 1


class ScanShift:
    """Parts of a scan shift, one stimulus word each, with rst_n and scan_mode high.

    A part's word gives its test_clk cycles in in_data bits 15:0, the clk pulses of the capture that follows it
    in bits 17:16, and the seed of its scan_in pattern in bits 63:32. The model does not run a shift. The block
    then holds whatever the chains held, so a reset must follow.
    """

    scan_mode = True

    def __init__(self, rng, parts):
        self.cycles = []
        for test_cycles, pulses in parts:
            assert 1 <= test_cycles < 1 << 16 and 0 <= pulses <= 3
            seed = int(rng.integers(1, 1 << 32))
            self.cycles.append((1, 0, (seed << 32) | (pulses << 16) | test_cycles))


class Case:
    """A stream with its own echo generator and the bookkeeping of one bench run."""

    def __init__(self, seed, scan_mode=False):
        self.stream = Stream(seed, scan_mode)
        self.segments = [self.stream]
        self.rng = np.random.default_rng(seed + 1000)
        self.last = None
        self.checks = []

    def switch_mode(self, scan_mode):
        """Go on with scan_mode changed while rst_n is low.

        The model holds scan_mode for a whole stream, so each mode gets a stream of its own. Both sides of the
        switch are in reset, which leaves nothing for the model to carry across.
        """
        assert self.stream.cycles and self.stream.cycles[-1][0] == 0, "scan_mode changes only in reset"
        self.stream = Stream(int(self.rng.integers(1 << 30)), scan_mode)
        self.segments.append(self.stream)
        self.stream.reset(1)
        self.last = None

    def scan_shift(self, parts):
        """Shift the chains in parts of (test_clk cycles, capture pulses), then go on with a new stream, which
        must start in reset."""
        assert self.stream.scan_mode, "a shift needs scan_mode high"
        self.segments.append(ScanShift(self.rng, parts))
        self.stream = Stream(int(self.rng.integers(1 << 30)), True)
        self.segments.append(self.stream)
        self.last = None

    def cycles(self):
        """(rst_n, in_valid, scan_mode, step, in_data) for each stimulus word."""
        words = []
        for stream in self.segments:
            step = STEP_SHIFT if isinstance(stream, ScanShift) else STEP_CYCLE
            words += [(rst_n, in_valid, int(stream.scan_mode), step, in_data)
                      for rst_n, in_valid, in_data in stream.cycles]
        return words

    def results(self, step_clamp, threshold_hold):
        results = []
        start = 0
        previous = None
        for stream in self.segments:
            # a result due in the reset that starts the next stream, or in a shift, is lost
            results = [r for r in results if r.cycle < start]
            if isinstance(previous, ScanShift):
                assert stream.cycles[0][0] == 0, "no reset after a scan shift"
            previous = stream
            if isinstance(stream, ScanShift):
                start += len(stream.cycles)
                continue
            for r in run(stream.cycles, step_clamp, threshold_hold, stream.scan_mode):
                results.append(r._replace(cycle=r.cycle + start, last_cycle=r.last_cycle + start))
            start += len(stream.cycles)
        return results

    def echoes(self, shift, ratio=4, amplitude=None, spread=0.3):
        if amplitude is None:
            amplitude = float(self.rng.uniform(150, 400))
        lateral = float(self.rng.uniform(-spread, spread))
        elevational = float(self.rng.uniform(-spread, spread))
        return echo_kernel(self.rng, shift, ratio=float(ratio), amplitude=amplitude,
                           lateral=lateral, elevational=elevational)

    def send(self, kernel, inserts=None, spacing=SLOT_CYCLES, last_at=None):
        """Send a kernel no earlier than spacing cycles after the previous last word."""
        pre, post = kernel
        inserts = inserts or {}
        length = len(pre) + len(post) + sum(len(v) for v in inserts.values())
        earliest = self.stream.now + length - 1
        if last_at is None:
            last_at = earliest if self.last is None else max(earliest, self.last + spacing)
        assert last_at >= earliest, "kernel does not fit before cycle %d" % last_at
        self.last = self.stream.kernel(pre, post, inserts, last_at)
        return self.last

    def slot_inserts(self, free=SLOT_CYCLES - 288, entries=(), first=1):
        """Inserts that fill exactly the free cycles of one slot."""
        return self.stream.spread(free, entries, first=first)

    def words(self, kind, words):
        for word in words:
            if kind == "pre":
                self.stream.pre(word)
            else:
                self.stream.post(word)

    def finish(self):
        self.stream.idle(LATENCY_CYCLES + 24)
        return self


def rounding_kernel(rng, target):
    """Constant kernel and scale whose chosen rounding lands exactly on a tie, or one below it.

    Random echoes meet these ties once in 256 to 2048 kernels, so the bench would not see a rounding
    constant that is off by one without them.
    """
    name, below = target
    modulus, tie = {"step": (256, 128), "axial": (1024, 512), "lateral": (2048, 1024),
                    "elevational": (2048, 1024)}[name]
    wanted = (tie - 1) % modulus if below else tie
    while True:
        scale = int(rng.integers(1, 65536))
        pre = [tuple(int(v) for v in rng.integers(-300, 300, 2)) for _ in range(4)]
        post = [tuple(int(v) for v in rng.integers(-300, 300, 2)) for _ in range(4)]
        lanes = [(96 * (p[0] * w[0] + p[1] * w[1]), 96 * (p[1] * w[0] - p[0] * w[1])) for p, w in zip(pre, post)]
        angles, half_pi = angle_table(scale)
        if name == "step":
            x0, y0, _ = normalize(*lane_sum(lanes))
            value = cordic(x0, y0, angles, half_pi, STEERING_ITERATIONS)[1]
        else:
            z = [cordic(*normalize(*lane)[:2], angles, half_pi, FINAL_ITERATIONS)[1] for lane in lanes]
            value = {"axial": z[0] + z[1] + z[2] + z[3], "lateral": z[1] + z[3] - z[0] - z[2],
                     "elevational": z[2] + z[3] - z[0] - z[1]}[name]
        if value % modulus == wanted:
            break
    return constant_words(pre, post) + (scale,)


def constant_words(pre, post):
    """Kernel words with sample pre[q] and post[q] in every word of quadrant q."""
    pre_word = 0
    post_word = 0
    for q in range(4):
        pre_word |= pack_sample(*pre[q]) << (24 * q)
        post_word |= pack_sample(*post[q]) << (24 * q)
    return [pre_word] * 96, [post_word] * 192


# Sensitive kernels
# The searches below keep kernels whose result changes when one internal decision is taken the other way, so
# that the bench sees that decision. Each variant replaces one function of the model while a kernel is rerun.

def cordic_without_top_step(x0, y0, angles, half_pi, iterations):
    """The CORDIC with bit 17 of x left out of y's update in iteration 7 when y is negative."""
    if x0 == 0 and y0 == 0:
        return 0, 0
    if x0 >= 0:
        x, y, z = x0, y0, 0
    elif y0 >= 0:
        x, y, z = y0, -x0, half_pi
    else:
        x, y, z = -y0, x0, -half_pi
    for i in range(iterations):
        x_step = x >> i
        if i == 7 and y < 0:
            x_step &= ~(1 << 10)
        if y >= 0:
            x, y, z = x + (y >> i), y - x_step, z + angles[i]
        else:
            x, y, z = x - (y >> i), y + x_step, z - angles[i]
    return x, z


def cordic_with_start_off(row, delta):
    """The CORDIC with -x0 - y0 off by delta after iteration 0, in row 3 (x0 < 0, y0 >= 0, where it is y1) or
    row 4 (x0 < 0, y0 < 0, where it is x1) of the first stage."""
    def cordic(x0, y0, angles, half_pi, iterations):
        if x0 == 0 and y0 == 0:
            return 0, 0
        if x0 >= 0:
            x, y, z = x0, y0, 0
        elif y0 >= 0:
            x, y, z = y0, -x0, half_pi
        else:
            x, y, z = -y0, x0, -half_pi
        for i in range(iterations):
            if y >= 0:
                x, y, z = x + (y >> i), y - (x >> i), z + angles[i]
            else:
                x, y, z = x - (y >> i), y + (x >> i), z - angles[i]
            if i == 0 and x0 < 0:
                if row == 3 and y0 >= 0:
                    y += delta
                if row == 4 and y0 < 0:
                    x += delta
        return x, z
    return cordic


def normalize_other_way(x, y):
    """Normalization with shifts 0 and 1 swapped where y alone fits 17 bits."""
    xs, ys, n = normalize(x, y)
    if (x or y) and n <= 1 and -65536 <= y <= 65535:
        n = 1 - n
        xs, ys = x >> n, y >> n
    return xs, ys, n


@contextlib.contextmanager
def model_variant(name, function):
    original = getattr(dse_model, name)
    setattr(dse_model, name, function)
    try:
        yield
    finally:
        setattr(dse_model, name, original)


def kernel_result(pre_words, post_words, scale):
    kernel = process_kernel(split_samples(pre_words), split_samples(post_words), scale, 0, True)
    return kernel["axial"], kernel["lateral"], kernel["elevational"], kernel["magnitude"], kernel["margin"]


def sensitive(pre_words, post_words, scale, name, function):
    plain = kernel_result(pre_words, post_words, scale)
    with model_variant(name, function):
        return kernel_result(pre_words, post_words, scale) != plain


def cordic_top_kernel(rng, vector):
    """Constant kernel whose sum or lane vector drives the CORDIC's x past 2^17 by iteration 7.

    That takes a normalized vector near the top of its window at a phase near 45 degrees in its quadrant,
    which speckle seldom gives.
    """
    while True:
        pre = [tuple(int(v) for v in rng.integers(-300, 300, 2)) for _ in range(4)]
        post = [tuple(int(v) for v in rng.integers(-300, 300, 2)) for _ in range(4)]
        lanes = [(96 * (p[0] * w[0] + p[1] * w[1]), 96 * (p[1] * w[0] - p[0] * w[1])) for p, w in zip(pre, post)]
        vectors = [lane_sum(lanes)] if vector == "sum" else lanes
        if not any(x * x + y * y >= 80000 ** 2 for x, y, _ in (normalize(*v) for v in vectors)):
            continue
        pre_words, post_words = constant_words(pre, post)
        scale = int(rng.integers(1, 65536))
        if sensitive(pre_words, post_words, scale, "cordic", cordic_without_top_step):
            return pre_words, post_words, scale


def cordic_start_kernel(rng, row):
    """Constant kernel whose result changes when -x0 - y0 is one off either way in the given row of the
    CORDIC's first stage.

    Only vectors with x0 < 0 take that sum, and an error of one there seldom reaches a result, so kernels
    near convergence do not show it.
    """
    while True:
        pre = [tuple(int(v) for v in rng.integers(-300, 300, 2)) for _ in range(4)]
        post = [tuple(int(v) for v in rng.integers(-300, 300, 2)) for _ in range(4)]
        pre_words, post_words = constant_words(pre, post)
        scale = int(rng.integers(1, 65536))
        if all(sensitive(pre_words, post_words, scale, "cordic", cordic_with_start_off(row, delta))
               for delta in (-1, 1)):
            return pre_words, post_words, scale


def weak_kernel(rng, shift_bits):
    """Speckle at amplitude 8 to 20 whose final sum normalizes by shift_bits (0 or 1), and whose result
    changes when the normalization takes the other of shifts 0 and 1."""
    while True:
        amplitude = float(rng.uniform(8, 20))
        pre_words, post_words = echo_kernel(rng, float(rng.uniform(-1, 1)), amplitude=amplitude)
        kernel = process_kernel(split_samples(pre_words), split_samples(post_words), DEFAULT_SCALE, 0, True)
        if normalize(*lane_sum(kernel["lanes"]))[2] != shift_bits:
            continue
        if sensitive(pre_words, post_words, DEFAULT_SCALE, "normalize", normalize_other_way):
            return pre_words, post_words


# Runs

def case_workload():
    case = Case(10)
    case.stream.reset(4)
    case.stream.idle(6)
    shifts = [-1.0 + 0.45 * i for i in range(10)] + [2.0 - 0.5 * i for i in range(8)]
    for index, shift in enumerate(shifts):
        ratio = 4 if index < 10 else 6
        scale = SCALE[ratio]
        head = [("config", scale, index == 10, 0)]
        inside = [("config", scale, False, 0), ("config", scale, False, 0), "unknown", "unknown"]
        inserts = case.slot_inserts(entries=inside)
        inserts.setdefault(0, [])
        inserts[0] = head + inserts[0]
        # the head config word takes one of the 64 free cycles
        dropped = next(p for p in sorted(inserts) if p and "idle" in inserts[p])
        inserts[dropped].remove("idle")
        case.send(case.echoes(shift, ratio), inserts, last_at=None if case.last is None else case.last + SLOT_CYCLES)
    case.checks.append(("results", 18))
    case.checks.append(("spacing", SLOT_CYCLES))
    return case.finish()


def case_gaps():
    case = Case(20)
    case.stream.reset(3)
    case.stream.idle(2)
    shift = 0.2
    for index in range(8):
        shift += float(case.rng.uniform(-0.5, 0.5))
        ratio = 6 if index >= 5 else 4
        entries = ["unknown"] * 3 + [("config", SCALE[ratio], False, 0)] * 2
        inserts = case.stream.spread(int(case.rng.integers(20, 90)), entries)
        if index == 1:
            inserts.setdefault(96, []).extend(["idle"] * 40)
        if index == 2:
            inserts.setdefault(287, []).extend(["idle"] * 25 + ["unknown"])
        if index == 3:
            inserts.setdefault(1, []).extend(["idle"] * 30)
            inserts.setdefault(200, []).extend(["idle", "unknown", "idle"] * 8)
        if index == 4:
            inserts = case.slot_inserts(entries=entries)
        spacing = SLOT_CYCLES if index in (4, 6) else SLOT_CYCLES + int(case.rng.integers(0, 120))
        case.send(case.echoes(shift, ratio), inserts, spacing)
        if index not in (3, 5, 7):
            case.stream.idle(int(case.rng.integers(0, 30)))
    case.checks.append(("results", 8))
    return case.finish()


def case_config():
    case = Case(30)
    case.stream.reset(2)
    case.stream.idle(3)
    case.stream.config(SCALE[8])
    for shift in (3.0, 3.6, 4.2):
        case.send(case.echoes(shift, 8))

    # new scale and line start in the first cycle after a last word
    case.stream.config(SCALE[6], True)
    case.send(case.echoes(0.5, 6), case.slot_inserts(63))
    case.send(case.echoes(1.0, 6))
    case.stream.config(SCALE[4], False)
    case.send(case.echoes(1.3, 4), case.slot_inserts(63))

    # new scale inside the kernel applies to that kernel
    inserts = {150: [("config", SCALE[8], False, 0)]}
    case.send(case.echoes(1.5, 8), inserts)

    case.stream.config(0)
    case.send(case.echoes(1.0, 4))
    case.stream.config(65535)
    case.send(case.echoes(0.5, 4))
    case.stream.config(SCALE[4], True)
    case.send(case.echoes(0.4, 4))

    # threshold changes right after last words (used by revision B only)
    case.stream.config(SCALE[4], False, 5)
    case.send(case.echoes(0.6, 4, amplitude=25))
    case.stream.config(SCALE[4], False, 0)
    case.send(case.echoes(0.8, 4))
    case.stream.config(SCALE[4], False, 1023)
    case.send(case.echoes(0.9, 4))
    case.checks.append(("results", 13))
    case.checks.append(("line_start", [1, 0, 0, 1, 0, 0, 0, 0, 0, 1, 0, 0, 0]))
    return case.finish()


def case_spacing():
    case = Case(40)
    case.stream.reset(2)
    case.stream.idle(5)
    case.send(case.echoes(0.3))
    case.send(case.echoes(0.6), case.slot_inserts(entries=["unknown", ("config", DEFAULT_SCALE, False, 0)]))

    # 351 cycles: overrun, its scale word stays in the shadow copy
    case.send(case.echoes(0.9), {120: [("config", SCALE[6], False, 0)]}, last_at=case.last + SLOT_CYCLES - 1)
    case.send(case.echoes(1.0, 6), last_at=case.last + 288)
    case.send(case.echoes(1.2, 6), case.slot_inserts(63) | {0: [("config", SCALE[6], True, 0)]})

    # overrun whose successor's words arrive while the accepted kernel is still read
    accepted = case.last
    case.stream.config(SCALE[4], True)
    case.send(case.echoes(0.2), last_at=accepted + 300)
    case.send(case.echoes(0.4), last_at=case.last + 288)
    case.send(case.echoes(0.7), case.slot_inserts(64), last_at=case.last + SLOT_CYCLES)
    case.send(case.echoes(0.5), last_at=case.last + 340)
    case.send(case.echoes(0.5), last_at=case.last + 300)
    case.send(case.echoes(0.6))
    case.send(case.echoes(0.8), case.slot_inserts(64), last_at=case.last + SLOT_CYCLES)
    case.checks.append(("overrun", [0, 0, 1, 0, 1, 0, 1, 0, 0]))
    case.checks.append(("line_start", [1, 0, 0, 1, 1, 0, 0, 0, 0]))
    return case.finish()


def case_margin():
    case = Case(50)
    case.stream.reset(2)
    case.stream.idle(2)
    case.stream.config(SCALE[8])
    for shift in (3.0, 5.0, 6.8, 7.7, 8.2, 9.3, 10.0, 7.5):
        case.send(case.echoes(shift, 8))
    case.stream.config(SCALE[8], True)
    for shift in (-3.0, -5.0, -6.8, -7.8, -8.3, -9.5, -7.5):
        case.send(case.echoes(shift, 8))
    case.checks.append(("results", 15))
    case.checks.append(("some_margin", True))
    return case.finish()


def case_zero():
    case = Case(60)
    case.stream.reset(2)
    case.stream.idle(2)
    zero = constant_kernel((0, 0), (0, 0))
    case.send(case.echoes(1.2))
    case.send(zero)
    case.send(case.echoes(1.4))
    case.stream.config(DEFAULT_SCALE, True)
    case.send(zero)
    case.send(case.echoes(0.3))

    # one quadrant silent, then a silent pre kernel
    pre, post = case.echoes(0.4)
    mask = ~(0xFFFFFF << 48)
    case.send(([w & mask for w in pre], [w & mask for w in post]))
    case.send(([0] * len(pre), post))

    # full scale and the CORDIC's quadrant boundaries
    case.send(constant_kernel((-2048, -2048), (-2048, -2048)))
    case.send(constant_kernel((100, 0), (-100, 0)))
    case.send(constant_kernel((100, 0), (0, 100)))
    case.send(constant_kernel((100, 0), (0, -100)))
    case.send(constant_kernel((2047, -2048), (-2048, 2047)))
    case.stream.config(DEFAULT_SCALE, True)
    case.send(case.echoes(0.5))

    # rounding ties of the step and of the final combination
    for target in ("step", "axial", "lateral", "elevational"):
        for below in (False, True):
            pre, post, scale = rounding_kernel(case.rng, (target, below))
            case.stream.config(scale, True)
            case.send((pre, post))

    # CORDIC x above 2^17, in a steering pass and in a lane's final vector
    for vector in ("sum", "lane"):
        pre, post, scale = cordic_top_kernel(case.rng, vector)
        case.stream.config(scale, True)
        case.send((pre, post))

    # -x0 - y0 in the first CORDIC stage, as y1 and as x1
    for row in (3, 4):
        pre, post, scale = cordic_start_kernel(case.rng, row)
        case.stream.config(scale, True)
        case.send((pre, post))

    # weak echoes, whose sums normalize by 0 and 1
    for shift_bits in (0, 0, 1, 1):
        case.stream.config(DEFAULT_SCALE, True)
        case.send(weak_kernel(case.rng, shift_bits))
    case.checks.append(("results", 29))
    case.checks.append(("magnitude_zero", [1, 3, 6]))
    return case.finish()


def case_framing():
    case = Case(70)
    case.stream.reset(2)
    case.stream.idle(2)

    def good(spacing=SLOT_CYCLES):
        case.send(case.echoes(float(case.rng.uniform(-0.6, 0.6))), spacing=spacing)

    good()
    pre, post = case.echoes(0.1)
    case.words("pre", pre[:-1])
    case.words("post", post)
    good()

    pre, post = case.echoes(0.1)
    case.words("pre", pre + pre[:1])
    case.words("post", post)
    good()

    # one post word over: the kernel completes and the extra word is discarded
    pre, post = case.echoes(0.2)
    case.send((pre, post + post[:1]), spacing=SLOT_CYCLES + 1)
    good()

    case.stream.idle(7)
    case.stream.post(post[5])
    case.stream.idle(7)
    good()

    pre, post = case.echoes(0.3)
    case.words("pre", pre)
    case.words("post", post[:100])
    case.words("pre", pre[:1])
    case.words("post", post[100:])
    good()

    # one post word short: the next kernel's first word drops it
    pre, post = case.echoes(0.3)
    case.words("pre", pre)
    case.words("post", post[:-1])
    good(spacing=0)
    good()
    case.checks.append(("framing", [0, 1, 1, 0, 1, 1, 1, 1, 0]))
    return case.finish()


def case_reset():
    case = Case(80)
    case.stream.reset(2)
    case.stream.idle(3)
    case.stream.config(SCALE[6], False, 0)
    case.send(case.echoes(1.0, 6))
    case.send(case.echoes(1.5, 6))

    # mid-kernel and with a result in flight, then a word in each of the first cycles
    pre, _ = case.echoes(0.0, 6)
    case.words("pre", pre[:90])
    case.stream.pad_to(case.last + 100)
    case.stream.reset(2)
    case.stream.idle()
    case.stream.pre(pre[0])
    case.last = None
    case.send(case.echoes(0.8, 4))
    case.send(case.echoes(1.0, 4))
    # the latency is over a slot, so this one comes late enough for the previous result to leave before the reset
    case.send(case.echoes(1.2, 4), spacing=LATENCY_CYCLES)

    # in the cycle after a last word, then an early kernel that is not an overrun
    case.stream.reset(2)
    case.stream.idle()
    case.stream.post(pre[3])
    case.last = None
    case.send(case.echoes(0.4, 4))
    case.send(case.echoes(0.6, 4))

    # in the cycle of a result, then a configuration word in an ignored cycle
    case.stream.pad_to(case.last + LATENCY_CYCLES)
    case.stream.reset(2)
    case.stream.config(SCALE[8], False, 0)
    case.last = None
    case.send(case.echoes(-1.0, 4))

    # one cycle before a result, with a second pulse during the release
    case.stream.pad_to(case.last + LATENCY_CYCLES - 1)
    case.stream.reset(3)
    case.stream.idle()
    case.stream.reset(2)
    case.stream.pre(pre[1])
    case.stream.pre(pre[2])
    case.last = None
    case.send(case.echoes(0.2, 4))
    case.send(case.echoes(0.5, 4), case.slot_inserts(64), last_at=case.last + SLOT_CYCLES)

    # scan_mode rises between the two cycles of a reset, so the release bypasses the synchroniser and the
    # first word after it is taken
    case.stream.pad_to(case.last + LATENCY_CYCLES + 3)
    case.stream.reset(1)
    case.switch_mode(True)
    case.send(case.echoes(0.7, 4))
    case.send(case.echoes(0.9, 4), case.slot_inserts(64), last_at=case.last + SLOT_CYCLES)

    # and falls in a reset in mid-kernel with a result in flight, so two cycles are lost again
    pre, _ = case.echoes(0.0, 4)
    case.words("pre", pre[:60])
    case.stream.reset(1)
    case.switch_mode(False)
    case.stream.pre(pre[4])
    case.stream.pre(pre[5])
    case.send(case.echoes(0.3, 4))
    case.send(case.echoes(0.5, 4))
    case.checks.append(("line_start", [1, 1, 0, 1, 1, 0, 1, 1, 0]))
    case.checks.append(("framing", [0, 0, 0, 0, 0, 0, 0, 0, 0]))
    case.checks.append(("scale", [SCALE[6]] + [DEFAULT_SCALE] * 8))
    return case.finish()


def case_lines():
    case = Case(90)
    case.stream.reset(2)
    case.stream.idle(2)
    case.send(case.echoes(0.5))
    case.send(case.echoes(0.7))

    # line start, then a scale without one: the line start stays pending
    case.stream.config(SCALE[8], True)
    case.stream.config(SCALE[6], False)
    case.send(case.echoes(1.0, 6))

    case.stream.config(SCALE[6], True)
    case.send(case.echoes(1.4, 4), {40: [("config", SCALE[4], False, 0)]})
    case.send(case.echoes(1.6, 4))

    # a line start drops the next kernel while this one is processed
    case.send(case.echoes(1.8, 4))
    in_flight = case.last
    pre, post = case.echoes(0.0)
    case.words("pre", pre)
    case.words("post", post[:40])
    case.stream.pad_to(in_flight + 160)
    case.stream.config(SCALE[4], True)
    case.send(case.echoes(0.3, 4))

    # line start with nothing in progress, right after a last word
    case.stream.config(SCALE[4], True)
    case.send(case.echoes(-0.4, 4), case.slot_inserts(63))

    # line start after exactly the pre-frame words
    case.words("pre", pre)
    case.stream.config(SCALE[4], True)
    case.send(case.echoes(0.2, 4))
    for shift in (0.5, 0.8):
        case.send(case.echoes(shift, 4))
    case.checks.append(("line_start", [1, 0, 1, 1, 0, 0, 1, 1, 1, 0, 0]))
    case.checks.append(("framing", [0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 0]))
    return case.finish()


def case_random():
    case = Case(100)
    stream = case.stream
    rng = case.rng
    stream.reset(2)
    stream.idle(2)
    ratio = 4
    shift = 0.0
    shadow = DEFAULT_SCALE
    while stream.now < 7400:
        event = rng.random()
        if event < 0.06 and case.last is not None and stream.now > case.last + 20:
            stream.reset(int(rng.integers(2, 5)))
            stream.idle(int(rng.integers(0, 3)))
            case.last = None
            ratio = 4
            shadow = DEFAULT_SCALE
            continue
        if event < 0.16:
            ratio = int(rng.choice([4, 6, 8]))
            shadow = SCALE[ratio]
            stream.config(shadow, bool(rng.random() < 0.5), int(rng.integers(0, 80)))
            shift = float(rng.uniform(-1.0, 1.0))
            continue
        if event < 0.24:
            pre, post = case.echoes(shift, ratio)
            cut = int(rng.integers(1, 287))
            words = pre + post
            for j in range(cut):
                (stream.pre if j < 96 else stream.post)(words[j])
            if rng.random() < 0.5:
                stream.config(shadow, True, 0)
            continue
        shift = float(np.clip(shift + rng.uniform(-0.4, 0.4), -1.5 * ratio / 4, 1.5 * ratio / 4))
        amplitude = float(rng.choice([20.0, 200.0, 300.0, 900.0], p=[0.1, 0.4, 0.4, 0.1]))
        kernel = case.echoes(shift, ratio, amplitude=amplitude)
        entries = ["unknown"] * int(rng.integers(0, 3))
        entries += [("config", shadow, False, int(rng.integers(0, 80)))] * int(rng.integers(0, 3))
        inserts = stream.spread(int(rng.integers(len(entries), 70)), entries)
        if case.last is not None and rng.random() < 0.1:
            length = 288 + sum(len(v) for v in inserts.values())
            case.send(kernel, inserts, last_at=max(stream.now + length - 1, case.last + int(rng.integers(290, 352))))
        else:
            case.send(kernel, inserts, spacing=SLOT_CYCLES + int(rng.choice([0, 0, 5, 40])))
    return case.finish()


def case_bypass():
    # scan_mode high and scan_en low: the block runs on clk, and rst_n acts without the synchroniser
    case = Case(110, scan_mode=True)
    case.stream.reset(2)

    # a kernel from the first cycle with rst_n high
    case.send(case.echoes(0.6))
    case.send(case.echoes(0.9), case.slot_inserts(64))

    # mid-kernel with a result in flight, then a configuration word in the first cycle
    case.send(case.echoes(1.1))
    pre, _ = case.echoes(0.0)
    case.words("pre", pre[:50])
    case.stream.pad_to(case.last + 120)
    case.stream.reset(2)
    case.stream.config(SCALE[6], False)
    case.last = None
    case.send(case.echoes(1.0, 6))
    case.send(case.echoes(1.2, 6))

    # in the cycle after a last word, then an early kernel that is not an overrun
    case.send(case.echoes(1.3, 6), spacing=LATENCY_CYCLES)
    case.stream.reset(2)
    case.last = None
    case.send(case.echoes(0.3))

    # in the cycle of a result, then a post word in the first cycle
    case.send(case.echoes(0.1))
    case.stream.pad_to(case.last + LATENCY_CYCLES)
    case.stream.reset(2)
    case.stream.post(pre[3])
    case.last = None
    case.send(case.echoes(-0.5))
    case.send(case.echoes(-0.2), case.slot_inserts(64), last_at=case.last + SLOT_CYCLES)

    # scan shift after the last result, in four parts of 380 test_clk cycles (longer than any chain) with
    # captures of 1, 2 and 3 clk pulses between them, then a reset and two kernels
    case.stream.pad_to(case.last + LATENCY_CYCLES + 2)
    case.scan_shift([(380, 1), (380, 2), (380, 3), (380, 0)])
    case.stream.reset(2)
    case.send(case.echoes(0.4))
    case.send(case.echoes(0.7), case.slot_inserts(64), last_at=case.last + SLOT_CYCLES)
    case.checks.append(("line_start", [1, 0, 1, 0, 1, 1, 0, 1, 0]))
    case.checks.append(("framing", [0, 0, 0, 0, 0, 1, 0, 0, 0]))
    case.checks.append(("scale", [DEFAULT_SCALE, DEFAULT_SCALE, SCALE[6], SCALE[6], DEFAULT_SCALE,
                                  DEFAULT_SCALE, DEFAULT_SCALE, DEFAULT_SCALE, DEFAULT_SCALE]))
    return case.finish()


CASES = {
    "workload": case_workload,
    "gaps": case_gaps,
    "config": case_config,
    "spacing": case_spacing,
    "margin": case_margin,
    "zero": case_zero,
    "framing": case_framing,
    "reset": case_reset,
    "lines": case_lines,
    "random": case_random,
    "bypass": case_bypass,
}


def check(name, case, results):
    tags = [unpack_result(r.data) for r in results]
    for kind, value in case.checks:
        if kind == "results":
            seen = len(results)
        elif kind == "spacing":
            gaps = {b.cycle - a.cycle for a, b in zip(results, results[1:])}
            seen = value if gaps == {value} else sorted(gaps)
        elif kind == "some_margin":
            seen = any(t["margin"] for t in tags)
        elif kind == "scale":
            seen = [r.kernel["scale"] for r in results]
        elif kind == "magnitude_zero":
            seen = [i for i, t in enumerate(tags) if t["magnitude"] == 0]
        else:
            seen = [t[kind] for t in tags]
        if seen != value:
            raise SystemExit("%s: %s is %s, intended %s" % (name, kind, seen, value))


def write(directory, name, cycles, results, revision):
    header = "// generated by tests/make_cases.py (run %s, revision %s)\n" % (name, revision)
    with open(os.path.join(directory, name + ".stim"), "w") as stim:
        stim.write(header)
        # {rst_n, in_valid, scan_mode, step, in_data}, and all ones after the last word
        for rst_n, in_valid, scan_mode, step, in_data in cycles:
            stim.write("%028x\n" % ((rst_n << 111) | (in_valid << 110) | (scan_mode << 109) | (step << 104)
                                     | in_data))
        stim.write(STIM_SENTINEL + "\n")
    with open(os.path.join(directory, name + ".exp"), "w") as expected:
        expected.write(header)
        for result in results:
            expected.write("%08x%08x%016x\n" % (result.cycle, result.last_cycle, result.data))
        expected.write(EXP_SENTINEL + "\n")


def listing(path, results):
    with open(path, "w") as out:
        for r in results:
            fields = unpack_result(r.data)
            kernel = r.kernel
            out.write("%6d %6d %016x axial %6d lateral %5d elevational %5d magnitude %5d "
                      "q%d m%d o%d f%d l%d s%d scale %5d shifts %s\n"
                      % (r.cycle, r.last_cycle, r.data, fields["axial"], fields["lateral"],
                         fields["elevational"], fields["magnitude"], fields["quality"], fields["margin"],
                         fields["overrun"], fields["framing"], fields["line_start"], fields["sequence"],
                         kernel["scale"], kernel["shifts"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--revision", default="A", choices=["A", "eco1", "B"])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--list", metavar="DIR", help="also write a readable list of the results")
    args = parser.parse_args()

    step_clamp, threshold_hold = revision_flags(args.revision)
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or CASES:
        case = CASES[name]()
        cycles = case.cycles()
        # the bench starts every run in reset
        assert cycles[0][0] == 0
        results = case.results(step_clamp, threshold_hold)
        assert all(r.cycle < len(cycles) for r in results)
        if args.revision == "A":
            check(name, case, results)
        write(args.out, name, cycles, results, args.revision)
        if args.list:
            os.makedirs(args.list, exist_ok=True)
            listing(os.path.join(args.list, name + ".txt"), results)
        print("%-9s %5d cycles %3d results" % (name, len(cycles), len(results)))


if __name__ == "__main__":
    main()
