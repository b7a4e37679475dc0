#!/usr/bin/env python3
# Model arithmetic and FFT tests

import os
import pathlib
import sys

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

# keep bytecode out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy as np  # noqa: E402

import render_model as rm  # noqa: E402
from runner import run_all  # noqa: E402

# Seven roundings of at most half an LSB each, plus twiddle coefficient error
FFT_TOLERANCE = 4.0
FFT_RMS_TOLERANCE = 1.0


# Rounding and saturation

def test_rne_ties_go_to_even():
    assert rm.rne(3, 1) == 2
    assert rm.rne(5, 1) == 2
    assert rm.rne(-3, 1) == -2
    assert rm.rne(-5, 1) == -2
    assert rm.rne(-1, 1) == 0
    assert rm.rne(6, 2) == 2
    assert rm.rne(10, 2) == 2
    assert rm.rne(-6, 2) == -2
    assert rm.rne(2048, 12) == 0
    assert rm.rne(6144, 12) == 2


def test_rne_rounds_to_nearest():
    assert rm.rne(7, 2) == 2
    assert rm.rne(5, 2) == 1
    assert rm.rne(-7, 2) == -2
    assert rm.rne(-5, 2) == -1
    assert rm.rne(12, 0) == 12
    values = np.arange(-5000, 5000)
    assert np.all(np.abs(rm.rne(values, 3) - values / 8.0) <= 0.5)


def test_halving_saturates():
    assert rm.halve(16383) == 8191
    assert rm.halve(16382) == 8191
    assert rm.halve(-16384) == -8192
    assert rm.sat14(8192) == 8191
    assert rm.sat14(-8193) == -8192


def test_butterfly_difference_saturates():
    total, difference = rm.butterfly((8191, -8192), (-8192, 8191))
    assert total == (0, 0)
    assert difference == (8191, -8192)


def test_rotation_saturates_at_minus_8192():
    assert rm.rotate_minus_j((-8192, 5)) == (5, 8191)
    assert rm.rotate_minus_j((3, -8192)) == (-8192, -3)
    assert rm.rotate_plus_j((5, -8192)) == (8191, 5)
    assert rm.rotate_plus_j((-8192, 3)) == (-3, -8192)


def test_complex_product():
    assert rm.multiply((-8192, -8192), rm.W32[0]) == (-8192, -8192)
    assert rm.multiply((-8192, -8192), rm.W32[8]) == (-8192, 8191)
    assert rm.multiply((8191, 8191), rm.W32[4]) == (8191, 0)
    assert rm.multiply((1, 0), (2048, 0)) == (0, 0)
    assert rm.multiply((3, 0), (2048, 0)) == (2, 0)
    assert rm.multiply((1, 1), (2048, 2048)) == (0, 1)


def test_intensity_at_extreme_is_two_to_27():
    assert rm.intensity((-8192, -8192)) == 1 << 27
    term = rm.weighted_term(1 << 27, 65535)
    assert term == 65535 << 11
    assert term < 1 << 28


def test_weighted_term_rounds_to_even():
    assert rm.weighted_term(1, 32768) == 0
    assert rm.weighted_term(3, 32768) == 2
    assert rm.weighted_term(64, 65535) == 64


def test_sum_saturates_at_32_bits():
    assert rm.accumulate(rm.SUM_MAX - 10, 100) == rm.SUM_MAX
    assert rm.accumulate(rm.SUM_MAX - 100, 100) == rm.SUM_MAX
    assert rm.accumulate(5, 7) == 12


def test_output_shift_rounds_half_up_and_saturates():
    assert rm.output_pixel(5, 1) == 3
    assert rm.output_pixel(3, 1) == 2
    assert rm.output_pixel(4, 1) == 2
    assert rm.output_pixel(6, 2) == 2
    assert rm.output_pixel(5, 2) == 1
    assert rm.output_pixel(131068, 1) == 65534
    assert rm.output_pixel(131069, 1) == 65535
    assert rm.output_pixel(131071, 1) == 65535
    assert rm.output_pixel(rm.SUM_MAX, 31) == 2
    assert rm.output_pixel(rm.SUM_MAX, 16) == 65535
    assert rm.output_pixel(65535, 0) == 65535
    assert rm.output_pixel(65536, 0) == 65535


# Twiddles and ordering

def test_twiddle_table():
    assert rm.W32[0] == (4096, 0)
    assert rm.W32[4] == (2896, -2896)
    assert rm.W32[8] == (0, -4096)
    assert rm.W32[1] == (4017, -799)
    assert rm.W8[1] == rm.W32[4]
    for m in range(32):
        angle = 2 * np.pi * m / 32
        for exact in (4096 * np.cos(angle), -4096 * np.sin(angle)):
            assert abs(abs(exact - np.floor(exact)) - 0.5) > 1e-6


def test_bit_reversal():
    assert [rm.bitrev5(p) for p in (0, 1, 2, 3, 16, 31)] == [0, 16, 8, 24, 1, 31]
    n = np.arange(32)
    for index in range(32):
        tone = np.rint(4000 * np.exp(2j * np.pi * index * n / 32))
        output = rm.fft32(tone)
        assert np.argmax(np.abs(output)) == rm.bitrev5(index)
        assert abs(output[rm.bitrev5(index)] - 4000) <= FFT_TOLERANCE


# FFT against numpy

def random_samples(rng, amplitude, shape):
    return rng.integers(-amplitude, amplitude + 1, shape) + 1j * rng.integers(-amplitude, amplitude + 1, shape)


def check_fft(output, reference):
    difference = output[..., rm.BITREV5] - reference
    worst = max(np.max(np.abs(difference.real)), np.max(np.abs(difference.imag)))
    rms = np.sqrt(np.mean(np.abs(difference) ** 2))
    print(f"  worst {worst:.2f} LSB, rms {rms:.2f} LSB")
    assert worst <= FFT_TOLERANCE
    assert rms <= FFT_RMS_TOLERANCE


def test_fft_matches_numpy_forward():
    samples = random_samples(np.random.default_rng(1), 2000, (2000, 32))
    check_fft(rm.fft32(samples), np.fft.fft(samples) / 32)


def test_fft_matches_numpy_inverse():
    samples = random_samples(np.random.default_rng(2), 2000, (2000, 32))
    check_fft(rm.fft32(samples, inverse=True), np.fft.ifft(samples))


def test_fft_steps():
    samples = random_samples(np.random.default_rng(3), 8000, (4, 32))
    output, steps = rm.fft32(samples, steps=True)
    assert len(steps) == 7
    assert np.array_equal(steps[-1], output)

    # check stage 1 against exact halving
    expected = np.concatenate([samples[:, :16] + samples[:, 16:], samples[:, :16] - samples[:, 16:]], axis=1) / 2
    assert np.all(np.abs(steps[0] - expected) <= 0.75)


def test_fft_stream_order():
    rng = np.random.default_rng(4)
    transforms = random_samples(rng, 8192, (8, 4, 32))
    transforms = np.clip(transforms.real, -8192, 8191) + 1j * np.clip(transforms.imag, -8192, 8191)
    stream_in, stream_out = rm.fft_pass_streams(transforms)
    expected = rm.fft32(transforms)
    for g, t, i in [(0, 0, 0), (0, 3, 1), (2, 1, 5), (7, 3, 31), (5, 2, 17)]:
        index = 128 * g + 4 * i + t
        assert stream_in[0][index] + 1j * stream_in[1][index] == transforms[g, t, i]
        assert stream_out[0][index] + 1j * stream_out[1][index] == expected[g, t, i]


if __name__ == "__main__":
    sys.exit(run_all(dict(globals())))
