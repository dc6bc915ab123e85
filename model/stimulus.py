"""Synthetic speckle echoes and an input stream builder for the model tests and the bench cases."""

import math

import numpy as np

from dse_model import (COLUMNS, KERNEL_LENGTH, KIND_POST, KIND_PRE, KIND_UNKNOWN,
                       QUADRANTS, TILE_LENGTH, TILE_MARGIN, pack_config, pack_sample)


def scale_for(ratio):
    """Scale word for an axial sampling rate of ratio times the carrier, k = fs / (2 pi f0)."""
    return int(round(ratio / (2 * math.pi) * 16384))


def pack_words(samples):
    """Words from an array of complex integer samples [quadrant][word]."""
    words = []
    for j in range(samples.shape[1]):
        word = 0
        for q in range(QUADRANTS):
            word |= pack_sample(int(samples[q, j].real), int(samples[q, j].imag)) << (24 * q)
        words.append(word)
    return words


def quantize(field, factor):
    real = np.clip(np.round(field.real * factor), -2048, 2047)
    imaginary = np.clip(np.round(field.imag * factor), -2048, 2047)
    return real + 1j * imaginary


def echo_kernel(rng, shift, ratio=4.0, amplitude=200.0, lateral=0.0, elevational=0.0,
                noise=0.03, pulse=None, density=1.5, baseband=False):
    """Pre and post words of one kernel of speckle whose tissue moved by shift samples.

    The echoes keep their carrier (ratio samples per carrier period) unless baseband is set.
    Lateral and elevational shifts, in samples at the scale of this ratio, appear as phase
    offsets between the halves of the aperture.
    """
    omega = 2 * math.pi / ratio
    sigma = pulse if pulse is not None else 0.8 * ratio
    pre_depth = np.arange(KERNEL_LENGTH, dtype=float)
    tile_depth = np.arange(TILE_LENGTH, dtype=float) - TILE_MARGIN
    extent = (-TILE_MARGIN - abs(shift) - 4 * sigma, KERNEL_LENGTH + TILE_MARGIN + abs(shift) + 4 * sigma)
    count = int((extent[1] - extent[0]) * density)

    pre = np.zeros((QUADRANTS, COLUMNS * KERNEL_LENGTH), dtype=complex)
    post = np.zeros((QUADRANTS, COLUMNS * TILE_LENGTH), dtype=complex)
    for q in range(QUADRANTS):
        lateral_sign = 1 if q & 1 else -1
        elevational_sign = 1 if q & 2 else -1
        offset = omega * (lateral_sign * lateral + elevational_sign * elevational) / 2
        for c in range(COLUMNS):
            positions = rng.uniform(extent[0], extent[1], count)
            weights = rng.normal(size=count)

            def field(depth):
                distance = depth[:, None] - positions[None, :]
                pulses = np.exp(-distance ** 2 / (2 * sigma ** 2)) * np.exp(1j * omega * distance)
                return pulses @ weights

            pre[q, KERNEL_LENGTH * c:KERNEL_LENGTH * (c + 1)] = field(pre_depth)
            post[q, TILE_LENGTH * c:TILE_LENGTH * (c + 1)] = field(tile_depth - shift) * np.exp(-1j * offset)

    level = math.sqrt(np.mean(np.abs(pre) ** 2))
    if noise:
        post += level * noise * (rng.normal(size=post.shape) + 1j * rng.normal(size=post.shape)) / math.sqrt(2)
    if baseband:
        pre *= np.tile(np.exp(-1j * omega * pre_depth), COLUMNS)[None, :]
        post *= np.tile(np.exp(-1j * omega * tile_depth), COLUMNS)[None, :]

    factor = amplitude / level
    return pack_words(quantize(pre, factor)), pack_words(quantize(post, factor))


def constant_kernel(pre_sample, post_sample, quadrants=range(QUADRANTS)):
    """Kernel with the same sample in every word of the given quadrants and zero elsewhere."""
    pre_word = 0
    post_word = 0
    for q in quadrants:
        pre_word |= pack_sample(*pre_sample) << (24 * q)
        post_word |= pack_sample(*post_sample) << (24 * q)
    return [pre_word] * (COLUMNS * KERNEL_LENGTH), [post_word] * (COLUMNS * TILE_LENGTH)


def split_samples(words):
    """(I, Q) pairs [quadrant][word] of a list of words, as the model's kernel arithmetic takes them."""
    from dse_model import word_samples
    per_word = [word_samples(w) for w in words]
    return [[per_word[j][q] for j in range(len(words))] for q in range(QUADRANTS)]


class Stream:
    """Input stream, one (rst_n, in_valid, in_data) entry per cycle.

    Bits that the block ignores (in_data while in_valid is low, reserved bits) carry
    random values from the stream's own generator. scan_mode is held for the whole stream.
    """

    def __init__(self, seed=1, scan_mode=False):
        self.scan_mode = scan_mode
        self.cycles = []
        self.rng = np.random.default_rng(seed)
        self.marks = {}

    def junk(self, bits):
        value = 0
        for _ in range((bits + 31) // 32):
            value = (value << 32) | int(self.rng.integers(0, 1 << 32))
        return value & ((1 << bits) - 1)

    @property
    def now(self):
        return len(self.cycles)

    def reset(self, length=2):
        for _ in range(length):
            self.cycles.append((0, int(self.rng.integers(0, 2)), self.junk(104)))

    def idle(self, count=1):
        for _ in range(count):
            self.cycles.append((1, 0, self.junk(104)))

    def word(self, data):
        self.cycles.append((1, 1, data | (self.junk(6) << 98)))

    def pre(self, sample_word):
        self.word((KIND_PRE << 96) | sample_word)

    def post(self, sample_word):
        self.word((KIND_POST << 96) | sample_word)

    def config(self, scale, line_start=False, threshold=0):
        reserved = self.junk(96) & ~((0x3FF << 32) | 0x1FFFF)
        self.word(pack_config(scale, line_start, threshold) | reserved)

    def unknown(self):
        self.word((KIND_UNKNOWN << 96) | self.junk(96))

    def pad_to(self, cycle):
        assert cycle >= self.now, "stream already past cycle %d" % cycle
        self.idle(cycle - self.now)

    def kernel(self, pre_words, post_words, inserts=None, last_at=None):
        """Send a kernel's words, with inserts[i] (a list of entries) sent before word i of the 288.

        An entry is 'idle', 'unknown', or ('config', scale, line_start, threshold). With last_at,
        idle cycles before the kernel put its last word at that cycle. Returns the last word's cycle.
        """
        inserts = inserts or {}
        words = [(KIND_PRE, w) for w in pre_words] + [(KIND_POST, w) for w in post_words]
        length = len(words) + sum(len(v) for v in inserts.values())
        if last_at is not None:
            self.pad_to(last_at - length + 1)
        for i, (kind, sample_word) in enumerate(words):
            for entry in inserts.get(i, []):
                self.entry(entry)
            self.word((kind << 96) | sample_word)
        return self.now - 1

    def entry(self, entry):
        if entry == "idle":
            self.idle()
        elif entry == "unknown":
            self.unknown()
        elif entry[0] == "config":
            self.config(*entry[1:])
        else:
            raise ValueError(entry)

    def spread(self, count, extra_entries=(), first=1, last=287):
        """Inserts that spread count free cycles (idle, plus the given entries) over word positions."""
        entries = list(extra_entries) + ["idle"] * (count - len(extra_entries))
        inserts = {}
        for entry in entries:
            position = int(self.rng.integers(first, last + 1))
            inserts.setdefault(position, []).append(entry)
        return inserts
