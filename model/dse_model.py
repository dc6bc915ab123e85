"""Bit-exact reference model of the DSE engine, cycle by cycle at its pins."""

from collections import namedtuple

PRE_WORDS = 96
POST_WORDS = 192
KERNEL_LENGTH = 16
TILE_LENGTH = 32
COLUMNS = 6
QUADRANTS = 4
TILE_MARGIN = 8

SLOT_CYCLES = 352
LATENCY_CYCLES = 354

# Cycles after the release in which words are lost: two behind the synchroniser, none when scan_mode bypasses it
IGNORED_AFTER_RESET = 2
IGNORED_AFTER_BYPASSED_RESET = 0

DEFAULT_SCALE = 10430
ATAN_TABLE = (51472, 30386, 16055, 8150, 4091, 2047, 1024, 512,
              256, 128, 64, 32, 16, 8, 4, 2)
HALF_PI = 102944
STEERING_ITERATIONS = 12
FINAL_ITERATIONS = 16
STEP_CLAMP = 512

KIND_PRE = 0
KIND_POST = 1
KIND_CONFIG = 2
KIND_UNKNOWN = 3

# Cycles after the last word at the pins (the pre reads trail the post reads by two)
WRITE_DELAY = 2
FIRST_READ = 4
LAST_READ = 335

Result = namedtuple("Result", "cycle last_cycle data kernel")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, limit):
    return max(-limit, min(limit, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def unpack_sample(field):
    return signed(field >> 12, 12), signed(field, 12)


def pack_sample(real, imaginary):
    return ((real & 0xFFF) << 12) | (imaginary & 0xFFF)


def word_samples(word):
    return [unpack_sample((word >> (24 * q)) & 0xFFFFFF) for q in range(QUADRANTS)]


def pack_config(scale, line_start=False, threshold=0):
    return (KIND_CONFIG << 96) | ((threshold & 0x3FF) << 32) | (int(bool(line_start)) << 16) | (scale & 0xFFFF)


def pack_result(axial, lateral, elevational, magnitude, tag):
    return (((axial & 0xFFFF) << 48) | ((lateral & 0xFFF) << 36) | ((elevational & 0xFFF) << 24)
            | ((magnitude & 0xFFFF) << 8) | (tag & 0xFF))


def unpack_result(data):
    return {
        "axial": signed(data >> 48, 16),
        "lateral": signed(data >> 36, 12),
        "elevational": signed(data >> 24, 12),
        "magnitude": (data >> 8) & 0xFFFF,
        "quality": data & 1,
        "margin": (data >> 1) & 1,
        "overrun": (data >> 2) & 1,
        "framing": (data >> 3) & 1,
        "line_start": (data >> 4) & 1,
        "sequence": (data >> 5) & 7,
    }


# Arithmetic of one kernel

def angle_table(scale):
    angles = [(scale * t) >> 14 for t in ATAN_TABLE]
    return angles, (scale * HALF_PI) >> 14


def warp_sample(a, b, fraction):
    value = a + (((b - a) * fraction) >> 8)
    assert fits(value, 12)
    return value


def correlate(pre, post, shift):
    """Lane correlations (X_q, Y_q) at one pass shift; pre[q][j] and post[q][j] are (I, Q) pairs."""
    whole = shift >> 8
    fraction = shift & 255
    lanes = []
    for q in range(QUADRANTS):
        x = 0
        y = 0
        for c in range(COLUMNS):
            for n in range(KERNEL_LENGTH):
                a = post[q][TILE_LENGTH * c + n + TILE_MARGIN + whole]
                b = post[q][TILE_LENGTH * c + n + TILE_MARGIN + 1 + whole]
                wi = warp_sample(a[0], b[0], fraction)
                wq = warp_sample(a[1], b[1], fraction)
                pi, pq = pre[q][KERNEL_LENGTH * c + n]
                x += pi * wi + pq * wq
                y += pq * wi - pi * wq
        assert fits(x, 32) and fits(y, 32)
        lanes.append((x, y))
    return lanes


def lane_sum(lanes):
    x = sum(lane[0] for lane in lanes)
    y = sum(lane[1] for lane in lanes)
    assert fits(x, 34) and fits(y, 34)
    return x, y


def normalize(x, y):
    """Smallest right shift that brings both components into 17 bits; the zero vector stays zero."""
    if x == 0 and y == 0:
        return 0, 0, 0
    for n in range(18):
        xs = x >> n
        ys = y >> n
        if -65536 <= xs <= 65535 and -65536 <= ys <= 65535:
            return xs, ys, n
    raise ValueError("vector too wide for normalization")


def cordic(x0, y0, angles, half_pi, iterations):
    """Vectoring CORDIC on a normalized vector; returns (x, z) with z = k times the phase."""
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
        assert fits(x, 20) and fits(y, 20) and fits(z, 22)
    return x, z


def process_kernel(pre, post, scale, seed, line_start, step_clamp=False):
    """Three refinement passes and the final combination of one kernel."""
    angles, half_pi = angle_table(scale)
    margin = False

    if line_start:
        shift = 0
    else:
        shift = saturate(seed, 12)
        margin |= shift != seed
    shifts = [shift]
    steps = []

    # steering passes
    for _ in range(2):
        x0, y0, _ = normalize(*lane_sum(correlate(pre, post, shift)))
        _, z = cordic(x0, y0, angles, half_pi, STEERING_ITERATIONS)
        step = (z + 128) >> 8
        if step_clamp:
            step = clamp(step, STEP_CLAMP)
        steps.append(step)
        total = shift + step
        shift = saturate(total, 12)
        margin |= shift != total
        shifts.append(shift)

    # final pass: the sum, then lanes 0 to 3
    lanes = correlate(pre, post, shift)
    x0, y0, sum_shift = normalize(*lane_sum(lanes))
    x16, _ = cordic(x0, y0, angles, half_pi, FINAL_ITERATIONS)
    phases = []
    for lane in lanes:
        xq, yq, _ = normalize(*lane)
        phases.append(cordic(xq, yq, angles, half_pi, FINAL_ITERATIONS)[1])

    mean = (phases[0] + phases[1] + phases[2] + phases[3] + 512) >> 10
    if step_clamp:
        mean = clamp(mean, STEP_CLAMP)
    axial = saturate(shift + mean, 16)
    lateral = saturate((phases[1] + phases[3] - phases[0] - phases[2] + 1024) >> 11, 12)
    elevational = saturate((phases[2] + phases[3] - phases[0] - phases[1] + 1024) >> 11, 12)
    magnitude = min(65535, (x16 << sum_shift) >> 12)

    return {
        "shifts": shifts,
        "steps": steps,
        "phases": phases,
        "lanes": lanes,
        "axial": axial,
        "lateral": lateral,
        "elevational": elevational,
        "magnitude": magnitude,
        "margin": margin,
    }


# Block behaviour at the pins

class Engine:
    """Cycle-by-cycle state of the block: framing, spacing, configuration, banks, tracker and results."""

    def __init__(self, step_clamp=False, threshold_hold=False, scan_mode=False):
        self.step_clamp = step_clamp
        self.threshold_hold = threshold_hold
        self.ignored_after_reset = IGNORED_AFTER_BYPASSED_RESET if scan_mode else IGNORED_AFTER_RESET
        self.results = []
        self.kernels = 0
        # The block is taken to be in reset before cycle 0
        self.released_cycles = 0
        self.pre_memory = [[None] * 256 for _ in range(QUADRANTS)]
        self.post_memory = [[None] * 512 for _ in range(QUADRANTS)]
        self.reset()

    def reset(self):
        self.pre_count = 0
        self.post_count = 0
        self.overrun = False
        self.framing = False
        self.last_accepted = None
        self.bank = 0
        self.reads = []
        self.shadow_scale = DEFAULT_SCALE
        self.shadow_threshold = 0
        self.pending_line_start = True
        self.seed = 0
        self.sequence = 0

    def restart_counts(self):
        self.pre_count = 0
        self.post_count = 0

    def step(self, cycle, rst_n, in_valid, in_data):
        if not rst_n:
            self.reset()
            self.results = [r for r in self.results if r.cycle < cycle]
            self.released_cycles = 0
            return
        self.released_cycles += 1
        if self.released_cycles <= self.ignored_after_reset or not in_valid:
            return
        self.take_word(cycle, in_data)

    def write(self, memory, address, samples, cycle):
        # The spacing rule must keep every write off a bank that is being read
        for bank, first, last in self.reads:
            assert not (bank == self.bank and first <= cycle + WRITE_DELAY <= last), \
                "write into a bank under read at cycle %d" % cycle
        for q in range(QUADRANTS):
            memory[q][address] = samples[q]

    def take_word(self, cycle, data):
        kind = (data >> 96) & 3

        if kind == KIND_UNKNOWN:
            return

        if kind == KIND_CONFIG:
            self.shadow_scale = data & 0xFFFF
            self.shadow_threshold = (data >> 32) & 0x3FF
            if (data >> 16) & 1:
                self.pending_line_start = True
                if self.pre_count:
                    self.framing = True
                self.restart_counts()
            return

        samples = word_samples(data)

        if kind == KIND_PRE:
            if self.post_count or self.pre_count == PRE_WORDS:
                self.framing = True
                self.restart_counts()
            self.write(self.pre_memory, (self.bank << 7) | self.pre_count, samples, cycle)
            self.pre_count += 1
            return

        if self.pre_count < PRE_WORDS:
            self.framing = True
            self.restart_counts()
            return
        self.write(self.post_memory, (self.bank << 8) | self.post_count, samples, cycle)
        self.post_count += 1
        if self.post_count == POST_WORDS:
            self.restart_counts()
            self.complete(cycle)

    def complete(self, cycle):
        if self.last_accepted is not None and cycle - self.last_accepted < SLOT_CYCLES:
            self.overrun = True
            return
        self.last_accepted = cycle

        scale = self.shadow_scale
        threshold = self.shadow_threshold
        line_start = self.pending_line_start
        self.pending_line_start = False
        self.sequence = 0 if line_start else (self.sequence + 1) & 7

        pre = [self.pre_memory[q][self.bank << 7:(self.bank << 7) + PRE_WORDS] for q in range(QUADRANTS)]
        post = [self.post_memory[q][self.bank << 8:(self.bank << 8) + POST_WORDS] for q in range(QUADRANTS)]
        kernel = process_kernel(pre, post, scale, self.seed, line_start, self.step_clamp)

        quality = kernel["magnitude"] != 0 and not kernel["margin"]
        below = self.threshold_hold and (kernel["magnitude"] >> 6) < threshold
        if below:
            quality = False
            if line_start:
                self.seed = 0
        else:
            self.seed = kernel["axial"]

        tag = (int(quality) | (int(kernel["margin"]) << 1) | (int(self.overrun) << 2)
               | (int(self.framing) << 3) | (int(line_start) << 4) | (self.sequence << 5))
        self.overrun = False
        self.framing = False

        self.reads = [r for r in self.reads if r[2] >= cycle]
        self.reads.append((self.bank, cycle + FIRST_READ, cycle + LAST_READ))
        self.bank ^= 1

        kernel.update(scale=scale, threshold=threshold, line_start=line_start, quality=quality,
                      tag=tag, index=self.kernels)
        self.kernels += 1
        data = pack_result(kernel["axial"], kernel["lateral"], kernel["elevational"],
                           kernel["magnitude"], tag)
        self.results.append(Result(cycle + LATENCY_CYCLES, cycle, data, kernel))


def run(stimulus, step_clamp=False, threshold_hold=False, scan_mode=False):
    """Results of a stimulus given as (rst_n, in_valid, in_data) per cycle, from cycle 0.

    scan_mode is held for the whole stimulus, with scan_en low, so the block runs on clk with rst_n acting
    directly.
    """
    engine = Engine(step_clamp, threshold_hold, scan_mode)
    for cycle, (rst_n, in_valid, in_data) in enumerate(stimulus):
        engine.step(cycle, rst_n, in_valid, in_data)
    return engine.results


def revision_flags(revision):
    """Model options of a revision name: A, eco1 (step clamp) or B (step clamp and threshold hold)."""
    return {
        "A": (False, False),
        "eco1": (True, False),
        "B": (True, True),
    }[revision]
