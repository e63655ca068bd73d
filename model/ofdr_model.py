# OFDR engine reference model

import math
import os

# Pin the numeric library to two threads before it loads.
for _variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "2")

import numpy as np

RECORD = 4096
BINS = 64
GAUGE_BINS = 32
GAUGE_STRIDE = 16
TABLE_WORDS = 256
TABLE_AMPLITUDE = 2047
TWIDDLE_AMPLITUDE = 16384
PHASE_MASK = (1 << 33) - 1
FREQUENCY_MASK = (1 << 32) - 1
PRODUCT_BITS = 25
ACCUMULATOR_BITS = 36


# Arithmetic primitives

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    if isinstance(value, np.ndarray):
        return np.clip(value, -32768, 32767)
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def negate12(value):
    return ((2048 - value) & 4095) - 2048


def fits(value, bits):
    limit = 1 << (bits - 1)
    return bool(np.all(value >= -limit)) and bool(np.all(value < limit))


# Chirp table

def standard_chirp_table():
    words = []
    for index in range(TABLE_WORDS):
        angle = 2 * math.pi * index / 1024
        cosine = math.floor(TABLE_AMPLITUDE * math.cos(angle) + 0.5)
        sine = math.floor(TABLE_AMPLITUDE * math.sin(angle) + 0.5)
        words.append(((cosine & 0xFFF) << 16) | (sine & 0xFFF))
    return words


def table_values(chirp_table):
    if len(chirp_table) != TABLE_WORDS:
        raise ValueError("chirp table needs 256 words")
    cosine = np.array([signed(word >> 16, 12) for word in chirp_table], dtype=np.int64)
    sine = np.array([signed(word, 12) for word in chirp_table], dtype=np.int64)
    if np.abs(cosine).max() > TABLE_AMPLITUDE or np.abs(sine).max() > TABLE_AMPLITUDE:
        raise ValueError("chirp table values must lie within -2047 to 2047")
    return cosine, sine


def lookup(phase, table):
    cosine, sine = table
    phase = np.asarray(phase, dtype=np.int64)
    quadrant = (phase >> 31) & 3
    index = (phase >> 23) & 255
    c = cosine[index]
    s = sine[index]
    choices = [quadrant == 0, quadrant == 1, quadrant == 2]
    real = np.select(choices, [c, negate12(s), negate12(c)], s)
    imag = np.select(choices, [s, c, negate12(s)], negate12(c))
    return real, imag


# Phases, closed form

def window_start(zoom_start, zoom_step, window):
    return (zoom_start + BINS * window * zoom_step) & FREQUENCY_MASK


def prechirp_phase(start, step, n):
    return (2 * start * n + step * n * n) & PHASE_MASK


def kernel_phase(step, m):
    return (step * m * m) & PHASE_MASK


# Phases, second-order recursion

def recursion(phase, delta, second, count):
    phases = []
    for _ in range(count):
        phases.append(phase)
        phase = (phase + delta) & PHASE_MASK
        delta = (delta + second) & PHASE_MASK
    return phases


def prechirp_phases(start, step):
    return recursion(0, (2 * start + step) & PHASE_MASK, (2 * step) & PHASE_MASK, RECORD)


def kernel_phases(step, first_phase, first_delta, count):
    # Walk m downwards from the index of first_phase.
    return recursion(first_phase, first_delta, (2 * step) & PHASE_MASK, count)


def kernel_pass_starts(step, lanes):
    passes = -(-BINS // lanes)
    starts = []
    phase = (step * (lanes - 1) ** 2) & PHASE_MASK
    phase_delta = (step * (3 * lanes * lanes - 2 * lanes)) & PHASE_MASK
    first_delta = (step * (3 - 2 * lanes)) & PHASE_MASK
    for p in range(passes):
        starts.append((p * lanes + lanes - 1, phase, first_delta))
        phase = (phase + phase_delta) & PHASE_MASK
        phase_delta = (phase_delta + 2 * step * lanes * lanes) & PHASE_MASK
        first_delta = (first_delta - 2 * step * lanes) & PHASE_MASK
    return starts


def kernel_pass_phases(step, lanes, pass_index):
    _, first_phase, first_delta = kernel_pass_starts(step, lanes)[pass_index]
    return kernel_phases(step, first_phase, first_delta, RECORD + lanes - 1)


# Pre-chirp

def prechirp(samples, pre_real, pre_imag):
    samples = np.asarray(samples, dtype=np.int64)
    return rnd(samples * pre_real, 15), rnd(-(samples * pre_imag), 15)


# Kernel for every bin and sample

def kernel_matrix(step, table):
    # Index 63 - m holds h(m) for m = 63 down to -4095.
    first = BINS - 1
    count = BINS + RECORD - 1
    phases = kernel_phases(step, kernel_phase(step, first), (step * (1 - 2 * first)) & PHASE_MASK, count)
    real, imag = lookup(phases, table)
    offsets = first - np.arange(BINS)[:, None] + np.arange(RECORD)[None, :]
    return real[offsets], imag[offsets]


# Lane products and accumulation

def accumulate(pre_real, pre_imag, kernel):
    kernel_real, kernel_imag = kernel
    accumulator_real = kernel_real @ pre_real - kernel_imag @ pre_imag
    accumulator_imag = kernel_imag @ pre_real + kernel_real @ pre_imag
    if not (fits(accumulator_real, ACCUMULATOR_BITS) and fits(accumulator_imag, ACCUMULATOR_BITS)):
        raise OverflowError("accumulator leaves 36 bits")
    return accumulator_real, accumulator_imag


# Post-chirp

def postchirp(accumulator_real, accumulator_imag, post_real, post_imag):
    product_real = accumulator_real * post_real + accumulator_imag * post_imag
    product_imag = accumulator_imag * post_real - accumulator_real * post_imag
    return product_real, product_imag


def post_chirped(samples, zoom_start, zoom_step, windows, chirp_table):
    if len(samples) != RECORD:
        raise ValueError("a record has 4096 samples")
    samples = np.asarray(samples, dtype=np.int64)
    if samples.min() < -32768 or samples.max() > 32767:
        raise ValueError("samples are 16-bit signed")
    table = table_values(chirp_table)
    kernel = kernel_matrix(zoom_step, table)
    post_real = kernel[0][:, 0]
    post_imag = kernel[1][:, 0]
    real_parts = []
    imag_parts = []
    peak = 0
    for window in range(windows):
        start = window_start(zoom_start, zoom_step, window)
        pre_real, pre_imag = lookup(prechirp_phases(start, zoom_step), table)
        lane_real, lane_imag = prechirp(samples, pre_real, pre_imag)
        accumulator_real, accumulator_imag = accumulate(lane_real, lane_imag, kernel)
        peak = max(peak, int(np.abs(accumulator_real).max()), int(np.abs(accumulator_imag).max()))
        product_real, product_imag = postchirp(accumulator_real, accumulator_imag, post_real, post_imag)
        real_parts.append(product_real)
        imag_parts.append(product_imag)
    return np.concatenate(real_parts), np.concatenate(imag_parts), peak


# Range bins

def range_bins(product_real, product_imag, bin_shift, stats=None):
    shift = 16 + bin_shift
    rounded_real = rnd(product_real, shift)
    rounded_imag = rnd(product_imag, shift)
    bin_real = sat16(rounded_real)
    bin_imag = sat16(rounded_imag)
    if stats is not None:
        clipped = int(np.count_nonzero(bin_real != rounded_real) + np.count_nonzero(bin_imag != rounded_imag))
        stats["bin_saturations"] = stats.get("bin_saturations", 0) + clipped
    return [(int(real), int(imag)) for real, imag in zip(bin_real, bin_imag)]


def zoom_bins(samples, zoom_start, zoom_step, windows, bin_shift, chirp_table, stats=None):
    product_real, product_imag, peak = post_chirped(samples, zoom_start, zoom_step, windows, chirp_table)
    if stats is not None:
        stats["accumulator_peak"] = max(stats.get("accumulator_peak", 0), peak)
    return range_bins(product_real, product_imag, bin_shift, stats)


def smallest_bin_shift(samples, zoom_start, zoom_step, windows, chirp_table):
    product_real, product_imag, _ = post_chirped(samples, zoom_start, zoom_step, windows, chirp_table)
    for bin_shift in range(32):
        shift = 16 + bin_shift
        if fits(rnd(product_real, shift), 16) and fits(rnd(product_imag, shift), 16):
            return bin_shift
    return 31


def range_words(bins):
    return [((real & 0xFFFF) << 16) | (imag & 0xFFFF) for real, imag in bins]


# Lane chain, cycle by cycle

def lane_pass(lane_real, lane_imag, kernel_stream, lanes):
    product_limit = 1 << (PRODUCT_BITS - 1)
    accumulator_limit = 1 << (ACCUMULATOR_BITS - 1)
    chain = [(0, 0)] * lanes
    accumulators = [(0, 0)] * lanes
    post = [(0, 0)] * lanes
    stream = iter(kernel_stream)
    samples_real = [int(value) for value in lane_real]
    samples_imag = [int(value) for value in lane_imag]

    # preload lanes 1 to lanes - 1
    for _ in range(lanes - 1):
        chain = [next(stream)] + chain[:-1]

    for n in range(RECORD):
        chain = [next(stream)] + chain[:-1]
        if n == 0:
            post = list(chain)
        for lane in range(lanes):
            kernel_real, kernel_imag = chain[lane]
            product_real = samples_real[n] * kernel_real - samples_imag[n] * kernel_imag
            product_imag = samples_real[n] * kernel_imag + samples_imag[n] * kernel_real
            if max(abs(product_real), abs(product_imag)) >= product_limit:
                raise OverflowError("complex sum leaves 25 bits")
            sum_real = accumulators[lane][0] + product_real
            sum_imag = accumulators[lane][1] + product_imag
            if max(abs(sum_real), abs(sum_imag)) >= accumulator_limit:
                raise OverflowError("accumulator leaves 36 bits")
            accumulators[lane] = (sum_real, sum_imag)
    return accumulators, post


def lane_array_window(samples, start, step, lanes, chirp_table):
    table = table_values(chirp_table)
    pre_real, pre_imag = lookup(prechirp_phases(start, step), table)
    lane_real, lane_imag = prechirp(samples, pre_real, pre_imag)
    accumulators = []
    post = []
    for pass_index in range(-(-BINS // lanes)):
        kernel_real, kernel_imag = lookup(kernel_pass_phases(step, lanes, pass_index), table)
        stream = [(int(real), int(imag)) for real, imag in zip(kernel_real, kernel_imag)]
        pass_accumulators, pass_post = lane_pass(lane_real, lane_imag, stream, lanes)
        accumulators.extend(pass_accumulators)
        post.extend(pass_post)
    return accumulators[:BINS], post[:BINS]


# Gauges

def gauge_starts(gauge_first, gauge_count, filled):
    starts = []
    for gauge in range(gauge_count):
        first = gauge_first + GAUGE_STRIDE * gauge
        if first + GAUGE_BINS - 1 >= filled:
            break
        starts.append(first)
    return starts


def weight(value, coefficient):
    return rnd(value * coefficient, 16)


# Inverse transform

TWIDDLE = [
    (math.floor(TWIDDLE_AMPLITUDE * math.cos(2 * math.pi * t / 32) + 0.5),
     math.floor(TWIDDLE_AMPLITUDE * math.sin(2 * math.pi * t / 32) + 0.5))
    for t in range(16)
]


def bit_reverse5(value):
    return int(format(value, "05b")[::-1], 2)


def butterfly(a, c, t, stats=None):
    a_real, a_imag = a
    c_real, c_imag = c
    top = ((a_real + c_real + 1) >> 1, (a_imag + c_imag + 1) >> 1)
    difference_real = a_real - c_real
    difference_imag = a_imag - c_imag
    twiddle_real, twiddle_imag = TWIDDLE[t]
    rotated_real = rnd(difference_real * twiddle_real - difference_imag * twiddle_imag, 15)
    rotated_imag = rnd(difference_real * twiddle_imag + difference_imag * twiddle_real, 15)
    bottom = (sat16(rotated_real), sat16(rotated_imag))
    if stats is not None:
        clipped = (bottom[0] != rotated_real) + (bottom[1] != rotated_imag)
        stats["butterfly_saturations"] = stats.get("butterfly_saturations", 0) + clipped
    return top, bottom


def inverse_transform(values, stats=None):
    store = list(values)
    for stage in range(5):
        span = 16 >> stage
        for base in range(0, GAUGE_BINS, 2 * span):
            for i in range(span):
                top, bottom = butterfly(store[base + i], store[base + i + span], i << stage, stats)
                store[base + i] = top
                store[base + i + span] = bottom
    return [store[bit_reverse5(m)] for m in range(GAUGE_BINS)]


def gauges(bins, gauge_first, gauge_count, window_select, window_table, stats=None):
    coefficients = [window_table[GAUGE_BINS * window_select + i] & 0xFFFF for i in range(GAUGE_BINS)]
    spectra = []
    for first in gauge_starts(gauge_first, gauge_count, len(bins)):
        weighted = [
            (weight(real, coefficient), weight(imag, coefficient))
            for (real, imag), coefficient in zip(bins[first:first + GAUGE_BINS], coefficients)
        ]
        spectra.append(inverse_transform(weighted, stats))
    return spectra


# Output stream

def stream(spectra):
    words = []
    for spectrum in spectra:
        for m, (real, imag) in enumerate(spectrum):
            words.append((m == GAUGE_BINS - 1, ((real & 0xFFFF) << 16) | (imag & 0xFFFF)))
    return words


# Register settings

def decode_settings(zoom_start, zoom_step, windows_word, gauge_word):
    return {
        "zoom_start": zoom_start & FREQUENCY_MASK,
        "zoom_step": zoom_step & FREQUENCY_MASK,
        "windows": (windows_word & 3) + 1,
        "gauge_first": gauge_word & 0xFF,
        "gauge_count": (gauge_word >> 8) & 0xF,
        "window_select": (gauge_word >> 12) & 0x7,
        "bin_shift": (gauge_word >> 16) & 0x1F,
    }


def encode_settings(settings):
    gauge_word = (
        settings["gauge_first"]
        | settings["gauge_count"] << 8
        | settings["window_select"] << 12
        | settings["bin_shift"] << 16
    )
    return [settings["zoom_start"], settings["zoom_step"], settings["windows"] - 1, gauge_word]


def sweep_stream(samples, settings, chirp_table, window_table, stats=None):
    bins = zoom_bins(
        samples,
        settings["zoom_start"],
        settings["zoom_step"],
        settings["windows"],
        settings["bin_shift"],
        chirp_table,
        stats,
    )
    spectra = gauges(
        bins,
        settings["gauge_first"],
        settings["gauge_count"],
        settings["window_select"],
        window_table,
        stats,
    )
    return stream(spectra)
