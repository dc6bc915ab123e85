"""Checks of the reference model against the physics and the rules of the specification."""

import math

import numpy as np
import pytest

from dse_model import (DEFAULT_SCALE, LATENCY_CYCLES, SLOT_CYCLES, angle_table, cordic, normalize,
                       process_kernel, run, unpack_result)
from stimulus import Stream, constant_kernel, echo_kernel, scale_for, split_samples

WIDE = 8.0
WIDE_SCALE = scale_for(WIDE)


def kernel_at(shift, seed=0, ratio=WIDE, **options):
    rng = np.random.default_rng(seed)
    pre, post = echo_kernel(rng, shift, ratio=ratio, **options)
    return split_samples(pre), split_samples(post)


def first_of_line(shift, seed=0, ratio=WIDE, step_clamp=False, **options):
    pre, post = kernel_at(shift, seed, ratio, **options)
    return process_kernel(pre, post, scale_for(ratio), 0, True, step_clamp)


# Physics

@pytest.mark.parametrize("truth", [1.0, 3.0, -2.5])
@pytest.mark.parametrize("seed", [0, 1, 2])
def test_axial_shift_found(truth, seed):
    kernel = first_of_line(truth, seed)
    assert abs(kernel["axial"] / 256 - truth) < 0.1
    assert abs(kernel["shifts"][2] / 256 - truth) < 0.15
    assert not kernel["margin"]


@pytest.mark.parametrize("truth", [1.0, 3.0, -2.5])
def test_passes_converge(truth):
    kernel = first_of_line(truth)
    errors = [abs(s / 256 - truth) for s in kernel["shifts"]]
    assert errors[1] < 0.25 * errors[0]
    assert abs(kernel["steps"][1]) < 0.1 * abs(kernel["steps"][0])


@pytest.mark.parametrize("truth", [1.0, -0.5])
def test_baseband_adds_the_whole_shift_every_pass(truth):
    # Without the carrier the warp no longer removes the phase of the shift
    kernel = first_of_line(truth, baseband=True)
    first, second = kernel["steps"]
    assert abs(second - first) < 0.05 * abs(first)
    assert abs(kernel["axial"] / 256 - 3 * truth) < 0.1 * abs(truth)


def test_phase_wraps_beyond_half_a_carrier_period():
    # At fs = 4 f0 the scaled phase spans only 2 samples either way
    kernel = first_of_line(3.0, ratio=4.0)
    assert abs(kernel["axial"] / 256 + 1.0) < 0.2


def test_seed_carries_tracking_past_the_wrap():
    pre, post = kernel_at(3.0, ratio=4.0)
    kernel = process_kernel(pre, post, scale_for(4.0), 640, False)
    assert abs(kernel["axial"] / 256 - 3.0) < 0.1


def test_lateral_and_elevational_from_quadrant_phases():
    kernel = first_of_line(0.8, lateral=0.3, elevational=-0.2)
    assert abs(kernel["lateral"] / 64 - 0.3) < 0.03
    assert abs(kernel["elevational"] / 64 + 0.2) < 0.03
    assert abs(kernel["axial"] / 256 - 0.8) < 0.1


def test_magnitude_at_amplitude_128():
    pre, post = kernel_at(0.0, ratio=4.0, amplitude=128, noise=0)
    kernel = process_kernel(pre, post, DEFAULT_SCALE, 0, True)
    assert 2300 < kernel["magnitude"] < 2700


def test_magnitude_saturates():
    pre, post = constant_kernel((-2048, -2048), (-2048, -2048))
    kernel = process_kernel(split_samples(pre), split_samples(post), DEFAULT_SCALE, 0, True)
    assert kernel["magnitude"] == 65535


# Arithmetic corners

def test_zero_kernel_has_phase_zero():
    pre, post = constant_kernel((0, 0), (0, 0))
    kernel = process_kernel(split_samples(pre), split_samples(post), DEFAULT_SCALE, 300, False)
    assert kernel["phases"] == [0, 0, 0, 0]
    assert kernel["steps"] == [0, 0]
    assert kernel["shifts"] == [300, 300, 300]
    assert kernel["axial"] == 300
    assert kernel["magnitude"] == 0


def test_zero_vector_in_cordic():
    angles, half_pi = angle_table(DEFAULT_SCALE)
    assert normalize(0, 0) == (0, 0, 0)
    assert cordic(0, 0, angles, half_pi, 16) == (0, 0)


@pytest.mark.parametrize("angle", [0.0, 0.5, 1.5, 2.0, 3.1, -0.3, -1.6, -3.0, math.pi])
def test_cordic_gives_scaled_phase(angle):
    angles, half_pi = angle_table(DEFAULT_SCALE)
    x, y = round(60000 * math.cos(angle)), round(60000 * math.sin(angle))
    _, z = cordic(x, y, angles, half_pi, 16)
    expected = DEFAULT_SCALE / 16384 * math.atan2(y, x) * 65536
    assert abs(z - expected) < 40


def test_normalization_is_smallest_shift():
    assert normalize(65535, -65536) == (65535, -65536, 0)
    assert normalize(65536, 0) == (32768, 0, 1)
    assert normalize(-(1 << 33), 5) == (-65536, 0, 17)


def test_half_pi_entry():
    assert angle_table(16384)[1] == 102944
    assert round(math.pi / 2 * 65536) == 102944


# Revisions

def test_step_clamp_limits_each_update():
    free = first_of_line(3.0)
    clamped = first_of_line(3.0, step_clamp=True)
    assert free["steps"][0] > 512
    assert clamped["steps"][0] == 512
    assert abs(clamped["axial"] / 256 - 3.0) < 0.1


def test_step_clamp_limits_the_final_term():
    pre, post = constant_kernel((100, 0), (-100, 0))
    scale = 65535
    free = process_kernel(split_samples(pre), split_samples(post), scale, 0, True)
    clamped = process_kernel(split_samples(pre), split_samples(post), scale, 0, True, step_clamp=True)
    free_term = free["axial"] - free["shifts"][2]
    clamped_term = clamped["axial"] - clamped["shifts"][2]
    assert abs(free_term) > 512
    assert abs(clamped_term) == 512


def line_of(kernels, scale, threshold=0, spacing=SLOT_CYCLES, line_start_at=()):
    stream = Stream(seed=3)
    stream.reset(3)
    stream.idle(4)
    stream.config(scale, True, threshold)
    last = None
    for index, (pre, post) in enumerate(kernels):
        if index in line_start_at:
            stream.config(scale, True, threshold)
        last = stream.kernel(pre, post, last_at=None if last is None else last + spacing)
    stream.idle(LATENCY_CYCLES + 10)
    return stream


def test_threshold_hold_keeps_the_seed():
    normal = echo_kernel(np.random.default_rng(4), 1.5, ratio=WIDE)
    weak = echo_kernel(np.random.default_rng(5), 1.5, ratio=WIDE, amplitude=20)
    stream = line_of([normal, weak, normal], WIDE_SCALE, threshold=40)

    base = run(stream.cycles)
    held = run(stream.cycles, step_clamp=True, threshold_hold=True)
    assert [r.kernel["index"] for r in held] == [0, 1, 2]

    weak_result = unpack_result(held[1].data)
    assert weak_result["quality"] == 0 and (weak_result["magnitude"] >> 6) < 40
    assert held[2].kernel["shifts"][0] == held[0].kernel["axial"]
    assert base[2].kernel["shifts"][0] == base[1].kernel["axial"]
    assert unpack_result(base[1].data)["quality"] == 1


def test_threshold_hold_on_first_kernel_of_line_loads_zero():
    normal = echo_kernel(np.random.default_rng(4), 1.5, ratio=WIDE)
    weak = echo_kernel(np.random.default_rng(5), 1.5, ratio=WIDE, amplitude=20)
    stream = line_of([normal, weak, normal], WIDE_SCALE, threshold=40, line_start_at=(1,))
    held = run(stream.cycles, step_clamp=True, threshold_hold=True)
    assert held[1].kernel["line_start"]
    assert held[2].kernel["shifts"][0] == 0


# Rules at the pins

def small_kernel(seed=0):
    return echo_kernel(np.random.default_rng(seed), 0.5)


def test_latency_and_spacing_rule():
    kernels = [small_kernel(i) for i in range(4)]
    stream = Stream()
    stream.reset(2)
    lasts = [stream.kernel(*kernels[0], last_at=400)]
    lasts.append(stream.kernel(*kernels[1], last_at=lasts[-1] + 352))
    lasts.append(stream.kernel(*kernels[2], last_at=lasts[-1] + 351))
    lasts.append(stream.kernel(*kernels[3], last_at=lasts[-1] + 288))
    stream.idle(400)
    results = run(stream.cycles)
    assert [r.last_cycle for r in results] == [lasts[0], lasts[1], lasts[3]]
    assert all(r.cycle - r.last_cycle == LATENCY_CYCLES for r in results)
    assert [unpack_result(r.data)["overrun"] for r in results] == [0, 0, 1]


def test_words_in_the_two_cycles_after_reset_are_ignored():
    pre, post = small_kernel()
    stream = Stream()
    stream.reset(2)
    stream.pre(pre[0])
    stream.pre(pre[0])
    stream.kernel(pre, post)
    stream.idle(400)
    assert len(run(stream.cycles)) == 1

    stream = Stream()
    stream.reset(2)
    stream.pre(pre[0])
    stream.idle()
    stream.pre(pre[0])
    stream.kernel(pre, post)
    stream.idle(400)
    assert run(stream.cycles) == []


def test_bypassed_reset_accepts_the_first_cycle():
    # With scan_mode high, a kernel from the first cycle with rst_n high is whole
    pre, post = small_kernel()
    stream = Stream(scan_mode=True)
    stream.reset(2)
    last = stream.kernel(pre, post)
    stream.idle(400)
    assert [r.last_cycle for r in run(stream.cycles, scan_mode=True)] == [last]
    assert run(stream.cycles) == []


def test_reset_kills_results_in_flight():
    pre, post = small_kernel()
    stream = Stream()
    stream.reset(2)
    last = stream.kernel(pre, post, last_at=300)
    stream.pad_to(last + LATENCY_CYCLES)
    stream.reset(2)
    stream.idle(400)
    assert run(stream.cycles) == []


def test_configuration_after_last_word_applies_to_next_kernel():
    kernels = [small_kernel(i) for i in range(2)]
    stream = Stream()
    stream.reset(2)
    last = stream.kernel(*kernels[0], last_at=300)
    stream.config(20000, True)
    stream.kernel(*kernels[1], last_at=last + 352)
    stream.idle(400)
    results = run(stream.cycles)
    assert [r.kernel["scale"] for r in results] == [DEFAULT_SCALE, 20000]
    assert [r.kernel["line_start"] for r in results] == [True, True]


def test_line_start_survives_a_later_configuration_word():
    kernels = [small_kernel(i) for i in range(3)]
    stream = Stream()
    stream.reset(2)
    last = stream.kernel(*kernels[0], last_at=300)
    last = stream.kernel(*kernels[1], last_at=last + 352)
    stream.config(12000, True)
    stream.config(13000, False)
    stream.kernel(*kernels[2], last_at=last + 352)
    stream.idle(400)
    results = run(stream.cycles)
    tags = [unpack_result(r.data) for r in results]
    assert [t["line_start"] for t in tags] == [1, 0, 1]
    assert [t["sequence"] for t in tags] == [0, 1, 0]
    assert results[2].kernel["scale"] == 13000


def test_framing_drop_goes_to_next_accepted_kernel():
    kernels = [small_kernel(i) for i in range(3)]
    stream = Stream()
    stream.reset(2)
    last = stream.kernel(*kernels[0], last_at=300)
    for word in kernels[1][0][:50]:
        stream.pre(word)
    stream.config(DEFAULT_SCALE, True)
    stream.kernel(*kernels[2], last_at=last + 400)
    stream.idle(400)
    tags = [unpack_result(r.data) for r in run(stream.cycles)]
    assert [t["framing"] for t in tags] == [0, 1]
    assert [t["line_start"] for t in tags] == [1, 1]


@pytest.mark.parametrize("fault", ["short_pre", "long_pre", "short_post"])
def test_kernel_with_a_word_missing_or_extra_is_dropped(fault):
    good = small_kernel(1)
    pre, post = small_kernel(2)
    if fault == "short_pre":
        pre = pre[:-1]
    elif fault == "long_pre":
        pre = pre + pre[:1]
    else:
        post = post[:-1]
    stream = Stream()
    stream.reset(2)
    last = stream.kernel(*good, last_at=300)
    stream.kernel(pre, post, last_at=last + 400)
    stream.kernel(*good, last_at=last + 800)
    stream.idle(400)
    tags = [unpack_result(r.data) for r in run(stream.cycles)]
    assert [t["framing"] for t in tags] == [0, 1]
