import math

import numpy as np
import pytest

from nopal_model import fft
from nopal_model.fixed import bitrev7, bitrev8

# Each of the eight stage roundings adds at most sqrt(2)/2 and each of the three
# twiddle products at most sqrt(2)/2 plus |x| sqrt(2) 2^-15 for the table step,
# and nothing after a source enlarges an error. Inputs below AMPLITUDE in
# magnitude cannot saturate, which gives the bound in output LSB.
AMPLITUDE = 31744
ERROR_BOUND = 8 * math.sqrt(0.5) + 3 * (math.sqrt(0.5) + AMPLITUDE * math.sqrt(2) / 2**15)


def random_input(generator, amplitude=AMPLITUDE):
    radius = amplitude * np.sqrt(generator.uniform(0, 1, fft.POINTS))
    angle = generator.uniform(0, 2 * np.pi, fft.POINTS)
    values = radius * np.exp(1j * angle)
    return np.trunc(values.real).astype(np.int64), np.trunc(values.imag).astype(np.int64)


def reference(re, im, inverse, pairs):
    """Floating transform in the engine's output order."""
    x = np.asarray(re, dtype=float) + 1j * np.asarray(im, dtype=float)
    result = np.empty(fft.POINTS, dtype=complex)
    if pairs:
        for component in range(2):
            sequence = x[component::2]
            spectrum = np.fft.ifft(sequence) if inverse else np.fft.fft(sequence) / 128
            for i in range(128):
                result[2 * i + component] = spectrum[bitrev7(i)]
    else:
        spectrum = np.fft.ifft(x) if inverse else np.fft.fft(x) / 256
        for n in range(fft.POINTS):
            result[n] = spectrum[bitrev8(n)]
    return result


def worst_error(inverse, pairs, count, table=None, seed=1):
    generator = np.random.default_rng(seed)
    worst = 0.0
    for _ in range(count):
        re, im = random_input(generator)
        out_re, out_im = fft.transform(re, im, inverse, pairs, table)
        error = np.abs(out_re + 1j * out_im - reference(re, im, inverse, pairs))
        worst = max(worst, float(error.max()))
    return worst


@pytest.mark.parametrize("inverse", [False, True])
@pytest.mark.parametrize("pairs", [False, True])
def test_against_floating_transform(inverse, pairs):
    assert worst_error(inverse, pairs, 40) <= ERROR_BOUND


def test_bound_catches_wrong_twiddle():
    table = list(fft.QUARTER_WAVE)
    table[16] = round(table[16] * 1.01)
    assert worst_error(False, False, 40, table) > ERROR_BOUND


def test_table_is_quarter_wave():
    assert fft.QUARTER_WAVE[0] == 16384
    assert fft.QUARTER_WAVE[64] == 0
    assert fft.QUARTER_WAVE[32] == 11585


@pytest.mark.parametrize("inverse", [False, True])
def test_twiddle_fold_matches_exponential(inverse):
    sign = 1 if inverse else -1
    for exponent in range(256):
        w_re, w_im = fft.twiddle(exponent, inverse)
        exact = 16384 * np.exp(sign * 2j * np.pi * exponent / 256)
        assert abs(w_re - exact.real) <= 0.5 and abs(w_im - exact.imag) <= 0.5


def test_constant_input_is_exact():
    out_re, out_im = fft.transform([16384] * 256, [-8192] * 256)
    assert out_re[0] == 16384 and out_im[0] == -8192
    assert not out_re[1:].any() and not out_im[1:].any()


def test_pair_mode_keeps_components_apart():
    re = [0] * 256
    im = [0] * 256
    re[1] = 12800
    out_re, out_im = fft.transform(re, im, pairs=True)
    assert not out_re[0::2].any() and not out_im[0::2].any()
    assert (out_re[1::2] == 100).all() and not out_im[1::2].any()


def test_full_scale_extreme_saturates():
    re = [32767 if n < 128 else -32768 for n in range(256)]
    out_re, _ = fft.transform(re, [0] * 256)
    assert out_re.max() <= 32767 and out_re.min() >= -32768


def test_soft_mean_expansion_and_bus_packing():
    word = (0x3FFF & -3) | (5 << 14) | ((127 & 0x3FFF) << 28) | ((0x3FFF & -128) << 42)
    re, im = fft.soft_mean_inputs([word])
    assert re == [-192, 127 * 64] and im == [320, -128 * 64]
    words, kind = fft.engine_out_words([9000, -1] + [0] * 254, [-9000, 2] + [0] * 254, fft.SOURCE_SM)
    assert kind == fft.KIND_SPECTRA
    assert words[0] == 0x1FFF | (0x2000 << 14) | (0x3FFF << 28) | (2 << 42)
    assert fft.engine_out_words([0] * 256, [0] * 256, fft.SOURCE_EQ | 8) == ([], None)
