# Reference model tests

import math
from pathlib import Path

import ofdr_model as model
import numpy as np
import pytest

CHIRP = model.standard_chirp_table()
TABLE = model.table_values(CHIRP)
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Each lookup truncates the phase to 1/1024 turn and rounds both parts to an
# integer, so one table value differs from 2047 exp(j phase) by at most EPSILON
# relative.
EPSILON = 2 * math.sin(math.pi / 1024) + math.sqrt(0.5) / model.TABLE_AMPLITUDE
TABLE_MAGNITUDE = model.TABLE_AMPLITUDE + math.sqrt(0.5)

# Three lookups with a mean truncation of half a step and a spread of about
# 0.18% each add to roughly 0.4% rms, so 2% leaves a factor of four while a
# wrong sign anywhere in the chain gives about 140%.
DFT_RMS_TOLERANCE = 0.02


# Direct DFT at the zoom frequencies

def direct_dft(samples, zoom_start, zoom_step, windows):
    frequencies = np.array(
        [(model.window_start(zoom_start, zoom_step, w) + k * zoom_step) & model.FREQUENCY_MASK
         for w in range(windows) for k in range(model.BINS)],
        dtype=np.int64,
    )
    turns = (frequencies[:, None] * np.arange(model.RECORD)[None, :]) & model.FREQUENCY_MASK
    angles = 2 * np.pi * turns / 2.0 ** 32
    return np.exp(-1j * angles) @ np.asarray(samples, dtype=np.float64)


def dft_comparison(samples, zoom_start, zoom_step, windows, bin_shift, bins):
    # Bound every bin by the worst case of the lookup and rounding errors.
    gain = model.TABLE_AMPLITUDE ** 3 / 2.0 ** (15 + 16 + bin_shift)
    reference = gain * direct_dft(samples, zoom_start, zoom_step, windows)
    measured = np.array([complex(real, imag) for real, imag in bins])
    error = np.abs(measured - reference)
    magnitude_sum = np.abs(np.asarray(samples, dtype=np.float64)).sum()
    bound = (
        gain * (2 * EPSILON + EPSILON ** 2) * (1 + EPSILON) * magnitude_sum
        + EPSILON * np.abs(reference)
        + TABLE_MAGNITUDE ** 2 * model.RECORD * math.sqrt(0.5) / 2.0 ** (16 + bin_shift)
        + math.sqrt(0.5)
    )
    worst = float((error / bound).max())
    rms = float(np.sqrt((error ** 2).sum() / (np.abs(reference) ** 2).sum()))
    return worst, rms


def dft_matches(samples, zoom_start, zoom_step, windows, bin_shift, bins):
    worst, rms = dft_comparison(samples, zoom_start, zoom_step, windows, bin_shift, bins)
    print(f"worst error / bound {worst:.3f}, rms relative error {rms:.4f}")
    return worst <= 1.0 and rms <= DFT_RMS_TOLERANCE


def tone_record(zoom_start, zoom_step, position, amplitude, noise, seed):
    rng = np.random.default_rng(seed)
    frequency = (zoom_start + round(position * zoom_step)) & model.FREQUENCY_MASK
    turns = (frequency * np.arange(model.RECORD, dtype=np.int64)) & model.FREQUENCY_MASK
    signal = amplitude * np.cos(2 * np.pi * turns / 2.0 ** 32 + 0.7) + rng.normal(0, noise, model.RECORD)
    return np.clip(np.round(signal), -32768, 32767).astype(np.int64)


def noise_record(sigma, seed):
    rng = np.random.default_rng(seed)
    return np.clip(np.round(rng.normal(0, sigma, model.RECORD)), -32768, 32767).astype(np.int64)


def unsaturated_bins(samples, zoom_start, zoom_step, windows):
    bin_shift = model.smallest_bin_shift(samples, zoom_start, zoom_step, windows, CHIRP)
    stats = {}
    bins = model.zoom_bins(samples, zoom_start, zoom_step, windows, bin_shift, CHIRP, stats)
    assert stats["bin_saturations"] == 0
    return bins, bin_shift


def wrong_sign_bins(samples, zoom_start, zoom_step, windows, bin_shift):
    # Build the bins with the pre-chirp's sine negated the wrong way.
    kernel = model.kernel_matrix(zoom_step, TABLE)
    product_real = []
    product_imag = []
    for window in range(windows):
        start = model.window_start(zoom_start, zoom_step, window)
        pre_real, pre_imag = model.lookup(model.prechirp_phases(start, zoom_step), TABLE)
        lane_real, lane_imag = model.prechirp(samples, pre_real, model.negate12(pre_imag))
        accumulator_real, accumulator_imag = model.accumulate(lane_real, lane_imag, kernel)
        real, imag = model.postchirp(accumulator_real, accumulator_imag, kernel[0][:, 0], kernel[1][:, 0])
        product_real.append(real)
        product_imag.append(imag)
    return model.range_bins(np.concatenate(product_real), np.concatenate(product_imag), bin_shift)


# Zoom bins against the direct DFT

@pytest.mark.parametrize(
    "zoom_start, zoom_step, windows, position",
    [
        (0x04000000, 0x00040000, 1, 12.0),
        (0x2B400000, 0x00031C05, 2, 93.4),
        ((1 << 32) - 40 * 0x00050001, 0x00050001, 2, 70.5),
        (0x7F800000, 0x00010003, 4, 200.25),
    ],
)
def test_zoom_bins_tone_against_dft(zoom_start, zoom_step, windows, position):
    samples = tone_record(zoom_start, zoom_step, position, 12000, 200, seed=11)
    bins, bin_shift = unsaturated_bins(samples, zoom_start, zoom_step, windows)
    print(f"tone at bin {position}, bin_shift {bin_shift}")
    assert dft_matches(samples, zoom_start, zoom_step, windows, bin_shift, bins)


@pytest.mark.parametrize("seed", [3, 4])
def test_zoom_bins_noise_against_dft(seed):
    samples = noise_record(6000, seed)
    bins, bin_shift = unsaturated_bins(samples, 0x9E3779B9, 0x00012345, 2)
    print(f"noise, bin_shift {bin_shift}")
    assert dft_matches(samples, 0x9E3779B9, 0x00012345, 2, bin_shift, bins)


@pytest.mark.parametrize("signal", ["tone", "noise"])
def test_dft_check_rejects_wrong_sign(signal):
    zoom_start, zoom_step = 0x04000000, 0x00040000
    if signal == "tone":
        samples = tone_record(zoom_start, zoom_step, 20.0, 12000, 200, seed=5)
    else:
        samples = noise_record(6000, seed=6)
    _, bin_shift = unsaturated_bins(samples, zoom_start, zoom_step, 1)
    bins = wrong_sign_bins(samples, zoom_start, zoom_step, 1, bin_shift)
    assert not dft_matches(samples, zoom_start, zoom_step, 1, bin_shift, bins)


# Phase recursions against the closed form

PHASE_SETTINGS = [
    (0, 0),
    (0xFFFFFFFF, 0xFFFFFFFF),
    (0x80000000, 0x00000001),
    (0x12345678, 0x00043A17),
    ((1 << 32) - 40 * 0x00050001, 0x00050001),
]


@pytest.mark.parametrize("zoom_start, zoom_step", PHASE_SETTINGS)
def test_prechirp_recursion(zoom_start, zoom_step):
    for window in range(4):
        start = model.window_start(zoom_start, zoom_step, window)
        closed = [model.prechirp_phase(start, zoom_step, n) for n in range(model.RECORD)]
        assert model.prechirp_phases(start, zoom_step) == closed


@pytest.mark.parametrize("zoom_step", [step for _, step in PHASE_SETTINGS])
@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_kernel_recursion(zoom_step, lanes):
    for pass_index in range(-(-model.BINS // lanes)):
        first = pass_index * lanes + lanes - 1
        closed = [model.kernel_phase(zoom_step, first - t) for t in range(model.RECORD + lanes - 1)]
        assert model.kernel_pass_phases(zoom_step, lanes, pass_index) == closed


def test_kernel_matrix_indexing():
    real, imag = model.kernel_matrix(0x00043A17, TABLE)
    for k, n in [(0, 0), (63, 0), (0, 4095), (63, 4095), (17, 1000)]:
        expected = model.lookup(model.kernel_phase(0x00043A17, k - n), TABLE)
        assert (real[k, n], imag[k, n]) == expected


# Lane chain schedule against the vectorised convolution

@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_lane_chain_matches_convolution(lanes):
    samples = noise_record(20000, seed=lanes)
    start, step = 0xFFFF0000, 0x00050001
    accumulators, post = model.lane_array_window(samples, start, step, lanes, CHIRP)
    kernel = model.kernel_matrix(step, TABLE)
    pre_real, pre_imag = model.lookup(model.prechirp_phases(start, step), TABLE)
    lane_real, lane_imag = model.prechirp(samples, pre_real, pre_imag)
    accumulator_real, accumulator_imag = model.accumulate(lane_real, lane_imag, kernel)
    assert accumulators == list(zip(accumulator_real.tolist(), accumulator_imag.tolist()))
    assert post == list(zip(kernel[0][:, 0].tolist(), kernel[1][:, 0].tolist()))


# Table contents

def test_chirp_table_contents():
    assert CHIRP[0] == 0x07FF0000
    assert CHIRP[128] == 0x05A705A7
    assert CHIRP[255] == 0x000D07FF
    cosine, sine = TABLE
    assert all(word & 0xF000F000 == 0 for word in CHIRP)
    assert cosine.min() >= 0 and sine.min() >= 0
    assert cosine.max() == 2047 and sine.max() == 2047
    assert all(cosine[i] == sine[256 - i] for i in range(1, 256))


def test_chirp_table_rejects_out_of_range():
    table = list(CHIRP)
    table[7] = 0x08000000
    with pytest.raises(ValueError):
        model.table_values(table)


def test_twiddle_table():
    assert model.TWIDDLE[0] == (16384, 0)
    assert model.TWIDDLE[2] == (15137, 6270)
    assert model.TWIDDLE[4] == (11585, 11585)
    assert model.TWIDDLE[8] == (0, 16384)
    assert model.TWIDDLE[12] == (-11585, 11585)


# Lookup and arithmetic corners

def test_lookup_quadrants():
    cases = {
        0: (2047, 0),
        1 << 31: (0, 2047),
        1 << 32: (-2047, 0),
        3 << 31: (0, -2047),
        (1 << 23) - 1: (2047, 0),
        128 << 23: (1447, 1447),
        (1 << 31) + (128 << 23): (-1447, 1447),
        (1 << 32) + (255 << 23): (-13, -2047),
        (3 << 31) + (1 << 23): (13, -2047),
    }
    for phase, expected in cases.items():
        real, imag = model.lookup(phase, TABLE)
        assert (int(real), int(imag)) == expected, hex(phase)


def test_negate_wraps_in_12_bits():
    assert model.negate12(5) == -5
    assert model.negate12(-2047) == 2047
    assert model.negate12(-2048) == -2048
    assert model.negate12(0) == 0


def test_round_half_up():
    assert [model.rnd(v, 1) for v in (1, -1, 3, -3, 2, -2)] == [1, 0, 2, -1, 1, -1]
    assert model.rnd(16384, 15) == 1
    assert model.rnd(-16384, 15) == 0
    assert model.rnd(-16385, 15) == -1
    assert model.rnd(16383, 15) == 0


def test_prechirp_full_scale():
    samples = [-32768, -32768, -32768, 32767, 16384, -16384, -32768, 32767]
    pre_real = np.array([2047, -2047, 1, 2047, 1, 1, 0, 0])
    pre_imag = np.array([0, -2047, -1, -2047, 0, 0, 2047, 2047])
    real, imag = model.prechirp(samples, pre_real, pre_imag)
    assert real.tolist() == [-2047, 2047, -1, 2047, 1, 0, 0, 0]
    assert imag.tolist() == [0, -2047, -1, 2047, 0, 0, 2047, -2047]


def test_constant_record_bins():
    # With F = S = 0 every phase is 0, so each bin is x * 2047^3 * 4096 / 2^15.
    assert model.rnd(-2047 * 4096 * 2047 * 2047, 40) == -32
    low = model.zoom_bins([-32768] * 4096, 0, 0, 1, 24, CHIRP)
    assert low == [(-32, 0)] * 64
    high = model.zoom_bins([32767] * 4096, 0, 0, 1, 24, CHIRP)
    assert high == [(32, 0)] * 64


def test_bin_saturation():
    stats = {}
    assert model.zoom_bins([-32768] * 4096, 0, 0, 1, 0, CHIRP, stats) == [(-32768, 0)] * 64
    assert model.zoom_bins([32767] * 4096, 0, 0, 1, 0, CHIRP, stats) == [(32767, 0)] * 64
    assert stats["bin_saturations"] == 128
    assert stats["accumulator_peak"] == 4096 * 2047 * 2047


def test_constant_record_stream():
    bins = model.zoom_bins([-32768] * 4096, 0, 0, 1, 0, CHIRP)
    window_table = [65535] * 256
    words = model.stream(model.gauges(bins, 0, 15, 0, window_table))
    assert len(words) == 3 * 32
    assert words[0] == (False, 0x80010000)
    assert all(word == (False, 0) for word in words[1:31])
    assert words[31] == (True, 0)
    assert words[32:64] == words[0:32]


def test_weighting_corners():
    assert model.weight(-32768, 65535) == -32767
    assert model.weight(32767, 65535) == 32767
    assert model.weight(1, 32768) == 1
    assert model.weight(-1, 32768) == 0
    assert model.weight(-3, 32768) == -1
    assert model.weight(12345, 0) == 0


def test_window_upper_bits_ignored():
    bins = [(1000 * (i % 7) - 3000, 500 - 40 * i) for i in range(64)]
    plain = [(i * 2111) & 0xFFFF for i in range(256)]
    marked = [word | 0xA5A50000 for word in plain]
    assert model.gauges(bins, 16, 2, 3, plain) == model.gauges(bins, 16, 2, 3, marked)


def test_gauge_selection():
    assert model.gauge_starts(0, 15, 64) == [0, 16, 32]
    assert model.gauge_starts(0, 2, 64) == [0, 16]
    assert model.gauge_starts(0, 0, 256) == []
    assert model.gauge_starts(33, 15, 64) == []
    assert model.gauge_starts(32, 15, 64) == [32]
    assert model.gauge_starts(8, 15, 128) == [8, 24, 40, 56, 72, 88]
    assert model.gauge_starts(0, 15, 256) == [16 * g for g in range(15)]
    assert model.gauge_starts(255, 15, 256) == []


# Inverse transform

def test_butterfly_saturation():
    stats = {}
    assert model.butterfly((32767, 0), (-32768, 0), 0, stats) == ((0, 0), (32767, 0))
    assert model.butterfly((32767, -32768), (-32768, 32767), 4, stats) == ((0, 0), (32767, 0))
    assert model.butterfly((-32768, -32768), (32767, 32767), 4, stats) == ((0, 0), (0, -32768))
    assert stats["butterfly_saturations"] == 3


def test_butterfly_rounding():
    assert model.butterfly((3, -3), (0, 0), 0) == ((2, -1), (2, -1))
    assert model.butterfly((1, 0), (0, 0), 8) == ((1, 0), (0, 1))
    assert model.butterfly((-1, 0), (0, 0), 8) == ((0, 0), (0, 0))


def test_inverse_transform_impulse():
    output = model.inverse_transform([(32767, 0)] + [(0, 0)] * 31)
    assert output == [(1024, 0)] * 32


def test_inverse_transform_single_tone():
    # A bin at index 1 turns into one positive-frequency cycle across the gauge.
    output = model.inverse_transform([(0, 0), (32000, 0)] + [(0, 0)] * 30)
    expected = 1000 * np.exp(2j * np.pi * np.arange(32) / 32)
    assert max(abs(complex(*y) - e) for y, e in zip(output, expected)) <= 3


def transform_errors(values, output):
    reference = np.fft.ifft(np.array([complex(*v) for v in values]))
    measured = np.array([complex(*y) for y in output])
    return np.abs(measured - reference)


def transform_bound(values):
    # Every stage adds at most half an LSB of rounding to each part, and the
    # twiddle quantization adds |dW| / 16384 of a half difference; neither is
    # amplified by later stages, because each output is an average or a half
    # difference of its inputs.
    radius = max(abs(complex(*v)) for v in values)
    worst_twiddle = max(
        abs(complex(*w) - 16384 * np.exp(2j * np.pi * t / 32)) for t, w in enumerate(model.TWIDDLE)
    )
    return 5 * (math.sqrt(0.5) + radius * worst_twiddle / 16384)


def random_gauge(seed, radius):
    rng = np.random.default_rng(seed)
    magnitude = radius * np.sqrt(rng.random(32))
    angle = 2 * np.pi * rng.random(32)
    return [(int(m * math.cos(a)), int(m * math.sin(a))) for m, a in zip(magnitude, angle)]


# Stage rounding gives about 0.7 LSB rms and the 14-bit twiddles up to about
# 0.8 LSB rms at a radius of 32,000, so 1.5 LSB rms is allowed. An output in the
# wrong order is off by thousands.
TRANSFORM_RMS_TOLERANCE = 1.5


@pytest.mark.parametrize("seed", range(6))
def test_inverse_transform_against_numpy(seed):
    values = random_gauge(seed, 32000)
    errors = transform_errors(values, model.inverse_transform(values))
    rms = float(np.sqrt((errors ** 2).mean()))
    print(f"max error {errors.max():.3f} (bound {transform_bound(values):.3f}), rms {rms:.3f}")
    assert errors.max() <= transform_bound(values)
    assert rms <= TRANSFORM_RMS_TOLERANCE


def test_transform_check_rejects_natural_order():
    values = random_gauge(9, 32000)
    output = model.inverse_transform(values)
    natural = [output[model.bit_reverse5(m)] for m in range(32)]
    assert transform_errors(values, natural).max() > transform_bound(values)


# Register packing

def test_settings_round_trip():
    settings = {
        "zoom_start": 0xFFFB0000,
        "zoom_step": 0x00050001,
        "windows": 2,
        "gauge_first": 8,
        "gauge_count": 15,
        "window_select": 5,
        "bin_shift": 9,
    }
    words = model.encode_settings(settings)
    assert words[2:] == [1, 0x00095F08]
    assert model.decode_settings(*words) == settings


# Generated case files against the model

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == "// generated by model/make_cases.py"
    return [int(line, 16) for line in lines[1:]], [len(line) for line in lines[1:]]


@pytest.mark.parametrize("case", ["basic", "workload", "edge", "full"])
def test_case_files(case):
    folder = CASES / case
    regs, regs_widths = read_hex(folder / "regs.hex")
    chirp, chirp_widths = read_hex(folder / "chirp.hex")
    window, window_widths = read_hex(folder / "window.hex")
    samples, sample_widths = read_hex(folder / "samples.hex")
    expect, expect_widths = read_hex(folder / "expect.hex")
    shape, shape_widths = read_hex(folder / "shape.hex")
    assert len(regs) == 4 and len(chirp) == 256 and len(window) == 256 and len(shape) == 2
    assert set(regs_widths + chirp_widths + window_widths + shape_widths) == {8}
    assert set(sample_widths) == {4} and set(expect_widths) == {9}
    sweeps, lines = shape
    assert len(samples) == sweeps * model.RECORD and len(expect) == lines

    settings = model.decode_settings(*regs)
    words = []
    for sweep in range(sweeps):
        record = [model.signed(value, 16) for value in samples[sweep * 4096:(sweep + 1) * 4096]]
        words += model.sweep_stream(record, settings, chirp, window)
    assert expect == [(last << 32) | data for last, data in words]
