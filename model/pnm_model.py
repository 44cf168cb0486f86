#!/usr/bin/env python3
"""Greisen-PNM reference model."""

import argparse
import functools
import math
import sys
import time

import numpy as np

FFT_POINTS = 4096
FFT_LOG2 = 12
BEATS = 1024
LANES = 4
ROTATION_C = 23170
ROUND_Q15 = 1 << 14
INT16_MIN = -32768
INT16_MAX = 32767
POWER_MAX = (1 << 24) - 1
COUNT_MAX = (1 << 32) - 1
RXMER_PASS_POINTS = 4096


def bitrev(values, width):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for bit in range(width):
        result |= ((values >> bit) & 1) << (width - 1 - bit)
    return result


def sat16(values):
    clamped = np.clip(values, INT16_MIN, INT16_MAX)
    return clamped, np.any(clamped != values, axis=-1)


# Tables

def window_coefficients():
    k = np.arange(FFT_POINTS // 2)
    shape = 0.5 * (1.0 - np.cos(2.0 * np.pi * (k + 0.5) / FFT_POINTS))
    return np.floor(65535.0 * shape + 0.5).astype(np.int64)


@functools.lru_cache(maxsize=None)
def octant_table(points):
    cos_values = []
    sin_values = []
    for r in range(points // 8):
        angle = 2.0 * math.pi * r / points
        cos_values.append(min(round(32768.0 * math.cos(angle)), INT16_MAX))
        sin_values.append(round(32768.0 * math.sin(angle)))
    return np.array(cos_values, dtype=np.int64), np.array(sin_values, dtype=np.int64)


def twiddle_words(table=None):
    cos_values, sin_values = octant_table(FFT_POINTS) if table is None else table
    return ((sin_values & 0xFFFF) << 16) | (cos_values & 0xFFFF)


def twiddle_from_words(words):
    words = np.asarray(words, dtype=np.int64)
    cos_values = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    sin_values = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return cos_values, sin_values


def twiddle_factors(points, exponent, table):
    cos_table, sin_table = table
    exponent = np.asarray(exponent, dtype=np.int64)
    quarter = points // 4
    eighth = points // 8
    quadrant = exponent // quarter
    offset = exponent % quarter

    # fold the quadrant offset onto the octant
    low = offset < eighth
    edge = offset == eighth
    mirror = np.where(low, offset, quarter - offset)
    mirror = np.where(edge, 0, mirror)
    cos_unit = np.where(low, cos_table[mirror], sin_table[mirror])
    sin_unit = np.where(low, sin_table[mirror], cos_table[mirror])
    cos_unit = np.where(edge, ROTATION_C, cos_unit)
    sin_unit = np.where(edge, ROTATION_C, sin_unit)

    # rotate by the quadrant
    cos_value = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cos_unit, -sin_unit, -cos_unit], sin_unit)
    sin_value = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [sin_unit, cos_unit, -sin_unit], -cos_unit)
    return cos_value, sin_value


# FFT plan

@functools.lru_cache(maxsize=None)
def fft_plan():
    """Per stage: half-span, rotation kind and per-position exponent."""
    position = np.arange(FFT_POINTS)
    stages = []
    for stage in range(1, FFT_LOG2 + 1):
        group = (stage - 1) // 3
        step = (stage - 1) % 3
        span_log2 = FFT_LOG2 - 3 * group
        points = 1 << span_log2
        t = position % points
        n1 = (t >> (span_log2 - 1)) & 1
        n2 = (t >> (span_log2 - 2)) & 1
        n3 = (t >> (span_log2 - 3)) & 1
        n4 = t & (points // 8 - 1)
        half_span = FFT_POINTS >> stage
        if step == 0:
            stages.append((half_span, "minus_j", points, n1 & n2))
        elif step == 1:
            stages.append((half_span, "w8", points, n3 * (n1 + 2 * n2)))
        elif group < 3:
            stages.append((half_span, "twiddle", points, n4 * (n1 + 2 * n2 + 4 * n3)))
        else:
            stages.append((half_span, "none", points, None))
    return stages


# Arithmetic

def cmul(re, im, cos_value, sin_value):
    product_re = (re * cos_value + im * sin_value + ROUND_Q15) >> 15
    product_im = (im * cos_value - re * sin_value + ROUND_Q15) >> 15
    out_re, flag_re = sat16(product_re)
    out_im, flag_im = sat16(product_im)
    return out_re, out_im, flag_re | flag_im


def minus_j(re, im):
    out_im, flag = sat16(-re)
    return im.copy(), out_im, flag


def window(samples_i, samples_q, coef):
    coef = np.asarray(coef, dtype=np.int64)
    n = np.arange(FFT_POINTS)
    weight = coef[np.minimum(n, FFT_POINTS - 1 - n)]
    out_re = (np.asarray(samples_i, dtype=np.int64) * weight + 2048) >> 12
    out_im = (np.asarray(samples_q, dtype=np.int64) * weight + 2048) >> 12
    return out_re, out_im


def butterfly_stage(re, im, half_span, shift):
    lead = re.shape[:-1]
    blocks = (*lead, FFT_POINTS // (2 * half_span), 2, half_span)
    re = re.reshape(blocks)
    im = im.reshape(blocks)
    rounding = 1 if shift else 0
    overflow = np.zeros(lead, dtype=bool)
    result = []
    for part in (re, im):
        top = part[..., 0, :]
        bottom = part[..., 1, :]
        total, flag_total = sat16((top + bottom + rounding) >> shift)
        difference, flag_difference = sat16((top - bottom + rounding) >> shift)
        overflow |= np.any(flag_total, axis=-1) | np.any(flag_difference, axis=-1)
        result.append(np.stack([total, difference], axis=-2).reshape(*lead, FFT_POINTS))
    return result[0], result[1], overflow


def rotate(re, im, kind, points, exponent, table):
    overflow = np.zeros(re.shape[:-1], dtype=bool)
    if kind == "none":
        return re, im, overflow
    re = re.copy()
    im = im.copy()

    # apply -j to the selected positions
    if kind == "minus_j":
        chosen = np.nonzero(exponent)[0]
        re[..., chosen], im[..., chosen], overflow = minus_j(re[..., chosen], im[..., chosen])
        return re, im, overflow

    # apply W8 or the general twiddle
    if kind == "w8":
        chosen = np.nonzero(exponent == 2)[0]
        re[..., chosen], im[..., chosen], overflow = minus_j(re[..., chosen], im[..., chosen])
        chosen = np.nonzero((exponent == 1) | (exponent == 3))[0]
        cos_value = np.where(exponent[chosen] == 1, ROTATION_C, -ROTATION_C)
        sin_value = np.full(chosen.shape, ROTATION_C)
    else:
        chosen = np.arange(FFT_POINTS)
        cos_value, sin_value = twiddle_factors(points, exponent, table)
    re[..., chosen], im[..., chosen], flag = cmul(re[..., chosen], im[..., chosen], cos_value, sin_value)
    return re, im, overflow | flag


def fft(re, im, shifts, t4096=None):
    """Positions in output order (position p holds bin bitrev12(p)) and overflow per frame."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    tables = {FFT_POINTS: octant_table(FFT_POINTS) if t4096 is None else t4096}
    overflow = np.zeros(re.shape[:-1], dtype=bool)
    for stage, (half_span, kind, points, exponent) in enumerate(fft_plan(), start=1):
        shift = (shifts >> (stage - 1)) & 1
        re, im, flag = butterfly_stage(re, im, half_span, shift)
        overflow |= flag
        table = tables[points] if points in tables else octant_table(points)
        re, im, flag = rotate(re, im, kind, points, exponent, table)
        overflow |= flag
    return re, im, overflow


def to_bin_order(values):
    return np.asarray(values)[..., bitrev(np.arange(FFT_POINTS), FFT_LOG2)]


def magnitude(re, im, mag_shift):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return np.minimum((re * re + im * im) >> mag_shift, POWER_MAX)


def spectrum_power(samples_i, samples_q, coef, shifts, mag_shift, t4096=None):
    """Powers indexed by bin, one row per frame, and the overflow flag of each frame."""
    samples_i = np.asarray(samples_i, dtype=np.int64).reshape(-1, FFT_POINTS)
    samples_q = np.asarray(samples_q, dtype=np.int64).reshape(-1, FFT_POINTS)
    re, im = window(samples_i, samples_q, coef)
    re, im, overflow = fft(re, im, shifts, t4096)
    return to_bin_order(magnitude(re, im, mag_shift)), overflow


# Averages and beats

def average(powers):
    return np.asarray(powers, dtype=np.int64).sum(axis=0)


def beats(bins):
    """Lane values of beats 0..1023 (shape 1024 x 4) and the result_last flags."""
    bins = np.asarray(bins, dtype=np.int64)
    row = bitrev(np.arange(BEATS), 10)
    lanes = bins[row[:, None] + BEATS * np.arange(LANES)[None, :]]
    last = np.zeros(BEATS, dtype=bool)
    last[-1] = True
    return lanes, last


def beat_words(bins):
    lanes, _ = beats(bins)
    return [sum(int(lane[index]) << (32 * index) for index in range(LANES)) for lane in lanes]


def spectrum_capture(powers, frames_per_average):
    """Averages emitted by a capture that accepted the complete frames in powers.

    Average a is frames aN..aN+N-1. The fused drain emits it during frame
    (a+1)N. Without that frame the stop sweep emits it, and the frames of
    an unfinished average are discarded.
    """
    powers = np.asarray(powers, dtype=np.int64).reshape(-1, FFT_POINTS)
    frames = powers.shape[0]
    count = frames // frames_per_average
    result = []
    for index in range(count):
        first = index * frames_per_average
        source = "fused" if first + frames_per_average < frames else "sweep"
        result.append({
            "index": index,
            "frames": (first, first + frames_per_average),
            "bins": average(powers[first:first + frames_per_average]),
            "emitted_by": source,
        })
    return result


def complete_frames(samples):
    samples = np.asarray(samples)
    return samples[: (samples.shape[0] // FFT_POINTS) * FFT_POINTS]


# RxMER

def rxmer_capture(index, power, last, symbols_per_average, pass_number):
    """Averages of one RxMER capture, given the subcarriers accepted from its start.

    Subcarriers up to and including the first rxmer_last are discarded.
    Averages of N symbols follow back to back, and an unfinished average
    is discarded at the stop.
    """
    index = np.asarray(index, dtype=np.int64)
    power = np.asarray(power, dtype=np.int64)
    last = np.asarray(last, dtype=bool)
    ends = np.nonzero(last)[0]
    result = []
    if ends.size == 0:
        return result
    start = ends[0] + 1
    symbol_ends = ends[1:]
    for number in range(symbol_ends.size // symbols_per_average):
        stop = symbol_ends[(number + 1) * symbols_per_average - 1] + 1
        selected = index[start:stop] - RXMER_PASS_POINTS * pass_number
        inside = (selected >= 0) & (selected < RXMER_PASS_POINTS)
        bins = np.zeros(FFT_POINTS, dtype=np.int64)
        np.add.at(bins, selected[inside], power[start:stop][inside])
        result.append({"index": number, "subcarriers": (int(start), int(stop)), "bins": bins & COUNT_MAX})
        start = stop
    return result


# Histogram

def histogram_bins(samples_i, samples_q):
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    amplitude = np.minimum(np.maximum(np.abs(samples_i), np.abs(samples_q)), 2047)
    return amplitude >> 3


def histogram(samples_i, samples_q, counts=None):
    start = np.zeros(256, dtype=np.int64) if counts is None else np.asarray(counts, dtype=np.int64)
    hits = np.bincount(histogram_bins(samples_i, samples_q).ravel(), minlength=256)
    return np.minimum(start + hits, COUNT_MAX)


# Self-test

def fft_float(values):
    """Same plan in complex floating point, with exact rotations and exact halving."""
    x = np.array(values, dtype=np.complex128)
    for half_span, kind, points, exponent in fft_plan():
        blocks = x.reshape(-1, 2, half_span)
        top = blocks[:, 0, :].copy()
        bottom = blocks[:, 1, :].copy()
        blocks[:, 0, :] = (top + bottom) / 2
        blocks[:, 1, :] = (top - bottom) / 2
        x = blocks.reshape(FFT_POINTS)
        if kind == "minus_j":
            x = np.where(exponent == 1, -1j * x, x)
        elif kind == "w8":
            x = x * np.exp(-2j * np.pi * exponent / 8)
        elif kind == "twiddle":
            x = x * np.exp(-2j * np.pi * exponent / points)
    return x


def fft_literal(re, im, shifts, t4096):
    """Element-by-element reading of the arithmetic rules, for comparison only."""
    x_re = [int(value) for value in re]
    x_im = [int(value) for value in im]
    overflow = False

    def clamp(value):
        nonlocal overflow
        if value > 32767 or value < -32768:
            overflow = True
            return 32767 if value > 0 else -32768
        return value

    def multiply(a, b, c, s):
        return clamp((a * c + b * s + 16384) // 32768), clamp((b * c - a * s + 16384) // 32768)

    def table_entry(points, r):
        if points == 4096:
            return int(t4096[0][r]), int(t4096[1][r])
        angle = 2 * math.pi * r / points
        return min(round(32768 * math.cos(angle)), 32767), round(32768 * math.sin(angle))

    def twiddle(points, e):
        q, u = divmod(e, points // 4)
        if u < points // 8:
            cu, su = table_entry(points, u)
        elif u == points // 8:
            cu, su = 23170, 23170
        else:
            entry = table_entry(points, points // 4 - u)
            cu, su = entry[1], entry[0]
        return [(cu, su), (-su, cu), (-cu, -su), (su, -cu)][q]

    for s in range(1, 13):
        d = 2048 // 2 ** (s - 1)
        sh = (shifts // 2 ** (s - 1)) % 2
        r = 1 if sh else 0
        for b in range(0, 4096, 2 * d):
            for n in range(d):
                a_re, a_im = x_re[b + n], x_im[b + n]
                c_re, c_im = x_re[b + n + d], x_im[b + n + d]
                x_re[b + n] = clamp((a_re + c_re + r) // 2 ** sh)
                x_im[b + n] = clamp((a_im + c_im + r) // 2 ** sh)
                x_re[b + n + d] = clamp((a_re - c_re + r) // 2 ** sh)
                x_im[b + n + d] = clamp((a_im - c_im + r) // 2 ** sh)
        g = (s - 1) // 3 + 1
        m = 4096 // 8 ** (g - 1)
        for j in range(4096):
            t = j % m
            n1 = t // (m // 2)
            n2 = t // (m // 4) % 2
            n3 = t // (m // 8) % 2
            n4 = t % (m // 8)
            a, b = x_re[j], x_im[j]
            if s % 3 == 1:
                if n1 == 1 and n2 == 1:
                    x_re[j], x_im[j] = b, clamp(-a)
            elif s % 3 == 2:
                e = n1 + 2 * n2
                if n3 == 1 and e == 2:
                    x_re[j], x_im[j] = b, clamp(-a)
                elif n3 == 1 and e == 1:
                    x_re[j], x_im[j] = multiply(a, b, 23170, 23170)
                elif n3 == 1 and e == 3:
                    x_re[j], x_im[j] = multiply(a, b, -23170, 23170)
            elif g < 4:
                c, sn = twiddle(m, n4 * (n1 + 2 * n2 + 4 * n3))
                x_re[j], x_im[j] = multiply(a, b, c, sn)
    return np.array(x_re), np.array(x_im), overflow


class SelfTest:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        print(f"  {'pass' if passed else 'FAIL'}  {name}{'  (' + detail + ')' if detail else ''}")
        if not passed:
            self.failures += 1


def self_test():
    test = SelfTest()
    rng = np.random.default_rng(20240611)
    table = octant_table(FFT_POINTS)
    position = np.arange(FFT_POINTS)
    to_bin = bitrev(position, FFT_LOG2)

    print("decomposition against numpy.fft")
    worst = 0.0
    for _ in range(4):
        values = rng.normal(size=FFT_POINTS) + 1j * rng.normal(size=FFT_POINTS)
        expected = np.fft.fft(values) / FFT_POINTS
        worst = max(worst, np.max(np.abs(to_bin_order(fft_float(values)) - expected)))
    test.check("float plan equals fft/4096", worst < 1e-12, f"max error {worst:.2e}")

    print("twiddle factors from the octant tables")
    for points in (4096, 512, 64):
        exponent = np.arange(points)
        cos_value, sin_value = twiddle_factors(points, exponent, octant_table(points))
        exact_cos = np.round(32768 * np.cos(2 * np.pi * exponent / points))
        exact_sin = np.round(32768 * np.sin(2 * np.pi * exponent / points))
        error = np.maximum(np.abs(cos_value - exact_cos), np.abs(sin_value - exact_sin))
        full = (np.abs(exact_cos) == 32768) | (np.abs(exact_sin) == 32768)
        edge_ok = np.all((cos_value[points // 8::points // 4] != 0)
                         & (np.abs(cos_value[points // 8::points // 4]) == ROTATION_C))
        test.check(f"W{points} equals round(32768 W) away from +-1", np.all(error[~full] <= 0.5) and edge_ok,
                   f"max error {error[~full].max():.0f}")
        test.check(f"W{points} within 1 at +-1", np.all(error[full] <= 1) and np.all(np.abs(cos_value) <= 32767))

    print("integer model against the element-by-element rules")
    cases = [
        ("random, shifts 0xFFF", rng.integers(-32767, 32753, size=(2, FFT_POINTS)), 0xFFF),
        ("random, shifts 0x5A3", rng.integers(-4000, 4000, size=(2, FFT_POINTS)), 0x5A3),
        ("full scale, shifts 0x000", np.where(rng.random((2, FFT_POINTS)) < 0.5, 32752, -32767), 0x000),
    ]
    for name, values, shifts in cases:
        out_re, out_im, overflow = fft(values[0], values[1], shifts, table)
        ref_re, ref_im, ref_overflow = fft_literal(values[0], values[1], shifts, table)
        same = np.array_equal(out_re, ref_re) and np.array_equal(out_im, ref_im) and bool(overflow) == ref_overflow
        test.check(f"{name}: bit exact", same, f"overflow {bool(overflow)}")

    print("integer model against the exact transform")
    values_re = rng.integers(-23000, 23001, size=(8, FFT_POINTS))
    values_im = rng.integers(-23000, 23001, size=(8, FFT_POINTS))
    out_re, out_im, overflow = fft(values_re, values_im, 0xFFF, table)
    expected = np.fft.fft(values_re + 1j * values_im, axis=-1)[:, to_bin] / FFT_POINTS
    error = (out_re + 1j * out_im) - expected
    rms = np.sqrt(np.mean(np.abs(error) ** 2))
    bias = np.array([np.mean(error.real), np.mean(error.imag)])

    # expect a mean error near +0.5 LSB, because every shifted stage rounds half up
    test.check("shifts 0xFFF: rms error below 2 LSB", rms < 2.0, f"rms {rms:.3f}")
    test.check("shifts 0xFFF: mean error 0.4 to 0.6 LSB", np.all((bias > 0.4) & (bias < 0.6)),
               f"mean {bias[0]:.3f}, {bias[1]:.3f}")
    test.check("shifts 0xFFF: no overflow", not np.any(overflow))

    print("hand-worked values")
    out_re, out_im, flag = cmul(np.array([[32752]]), np.array([[32752]]), ROTATION_C, ROTATION_C)
    test.check("W8 of (32752, 32752) clamps to (32767, 0)", out_re[0, 0] == 32767 and out_im[0, 0] == 0 and flag[0])
    out_re, out_im, flag = minus_j(np.array([[-32768]]), np.array([[5]]))
    test.check("-j of (-32768, 5) is (5, 32767) with overflow", out_re[0, 0] == 5 and out_im[0, 0] == 32767 and flag[0])
    out_re, out_im = window(np.full(FFT_POINTS, -2048), np.full(FFT_POINTS, 2047), np.full(2048, 65535))
    test.check("window extremes -32767 and 32752", out_re[0] == -32767 and out_im[4095] == 32752)
    coef = window_coefficients()
    test.check("window table rises from 0 to 65535", coef[0] == 0 and coef[2047] == 65535 and np.all(np.diff(coef) >= 0))
    out_re, out_im, overflow = fft(np.full(FFT_POINTS, 4096), np.zeros(FFT_POINTS, dtype=np.int64), 0xFFF, table)
    test.check("constant 4096 gives 4096 at position 0 only", out_re[0] == 4096 and np.count_nonzero(out_re) == 1
               and np.count_nonzero(out_im) == 0 and not overflow)
    tone = np.exp(2j * np.pi * 3 * position / FFT_POINTS) * 16000
    out_re, out_im, overflow = fft(np.round(tone.real), np.round(tone.imag), 0xFFF, table)
    peak = int(np.argmax(out_re ** 2 + out_im ** 2))
    test.check("tone at bin 3 peaks at position 3072", peak == 3072, f"peak at {peak}")
    test.check("magnitude of (-32768, -32768) saturates below shift 8", magnitude(-32768, -32768, 7) == POWER_MAX
               and magnitude(-32768, -32768, 8) == 1 << 23 and magnitude(3, 4, 0) == 25)
    lanes, last = beats(np.arange(FFT_POINTS))
    test.check("beat 1 carries bins 512, 1536, 2560, 3584", list(lanes[1]) == [512, 1536, 2560, 3584]
               and list(lanes[1023]) == [1023, 2047, 3071, 4095] and last[1023] and not last[1022])
    test.check("histogram bins 0, 0, 1, 254, 255, 255", list(histogram_bins([7, 0, -8, 2039, 2040, -2048],
                                                                            [0, -7, 3, 5, 0, 0])) == [0, 0, 1, 254, 255, 255])
    counts = histogram([1, 1, 1], [0, 0, 0], np.r_[np.zeros(255, dtype=np.int64), COUNT_MAX - 1])
    counts_top = histogram([2047, -2048], [0, 0], np.r_[np.zeros(255, dtype=np.int64), COUNT_MAX - 1])
    test.check("histogram counts saturate", counts[0] == 3 and counts_top[255] == COUNT_MAX)

    print("capture sequences")
    powers = np.arange(7)[:, None] + np.zeros((7, FFT_POINTS), dtype=np.int64)
    emitted = spectrum_capture(powers, 3)
    test.check("7 frames, N = 3: averages 0 and 1 by the fused drain", [item["emitted_by"] for item in emitted] == ["fused", "fused"]
               and emitted[0]["bins"][0] == 3 and emitted[1]["bins"][0] == 12)
    emitted = spectrum_capture(powers[:6], 3)
    test.check("6 frames, N = 3: average 1 by the stop sweep", [item["emitted_by"] for item in emitted] == ["fused", "sweep"])
    emitted = spectrum_capture(powers[:2], 3)
    test.check("2 frames, N = 3: nothing", emitted == [])
    index = [9, 10, 8191, 0, 4096, 1, 4097, 5, 2, 3]
    power = [1, 1, 1, 10, 20, 30, 40, 50, 60, 70]
    last = [0, 0, 1, 0, 0, 0, 1, 0, 0, 1]
    pass0 = rxmer_capture(index, power, last, 1, 0)
    pass1 = rxmer_capture(index, power, last, 1, 1)
    test.check("RxMER resync and pass 0", len(pass0) == 2 and pass0[0]["bins"][0] == 10 and pass0[0]["bins"][1] == 30
               and pass0[0]["bins"].sum() == 40 and pass0[1]["bins"][5] == 50 and pass0[1]["bins"].sum() == 180)
    test.check("RxMER pass 1", pass1[0]["bins"][0] == 20 and pass1[0]["bins"][1] == 40 and pass1[0]["bins"].sum() == 60
               and pass1[1]["bins"].sum() == 0)
    test.check("RxMER N = 2 discards the unfinished average", len(rxmer_capture(index, power, last, 2, 0)) == 1)

    print("speed")
    samples = rng.integers(-2048, 2048, size=(12, FFT_POINTS))
    begin = time.perf_counter()
    spectrum_power(samples, samples[::-1], coef, 0xFFF, 7, table)
    elapsed = time.perf_counter() - begin
    test.check("12 frames in under 1 s", elapsed < 1.0, f"{elapsed * 1000:.0f} ms")

    print(f"SELF-TEST {'PASS' if test.failures == 0 else 'FAIL'} ({test.failures} failed)")
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Greisen-PNM reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
