"""Bit-exact model of the engine (u_fft).

The engine is a 256-point radix-2^2 single-path delay-feedback pipeline with
decimation in frequency. The model works on the 256 words in input order and
applies the same operations as the hardware stage by stage, so its result in
position order is the engine's output order.

Rounding:
  butterfly   every output is (a + b + 1) >> 1 or (a - b + 1) >> 1, saturated
              to 16 bits (only 32767 - (-32768) reaches the clip)
  -j rotation exact (+j in the inverse), folded into the butterfly's add and
              subtract
  twiddle     (x * w + 2^13) >> 14 per part, saturated to 16 bits, with w in
              steps of 2^-14 from a quarter-wave table
  region bus  engine parts saturated to 14 bits
"""

import math

import numpy as np

from .fixed import bitrev7, bitrev8, round_shift, saturate

POINTS = 256
ENGINE_BITS = 16
BUS_BITS = 14
TWIDDLE_SHIFT = 14

SOURCE_RX = 0
SOURCE_EQ = 1
SOURCE_SM = 2
SOURCE_PILOT = 3
TAG_PASS2 = 2
TAG_SBS = 3
KIND_PASS1 = 0
KIND_PASS2 = 1
KIND_SPECTRA = 2

# cos(2 pi r / 256) for r = 0..64, round half up in steps of 2^-14
QUARTER_WAVE = [math.floor((1 << TWIDDLE_SHIFT) * math.cos(2 * math.pi * r / POINTS) + 0.5)
                for r in range(65)]

# twiddle multipliers follow stages 2, 4 and 6
TWIDDLE_STAGES = (2, 4, 6)


def twiddle(exponent, inverse, table=None):
    """Twiddle exp(-+j 2 pi exponent / 256) as (re, im) ints, folded from the table."""
    table = QUARTER_WAVE if table is None else table
    exponent = int(exponent) & 0xFF
    quadrant = exponent >> 6
    offset = exponent & 0x3F
    cos_magnitude = table[offset]
    sin_magnitude = table[64 - offset]
    if quadrant & 1:
        re_magnitude, im_magnitude = sin_magnitude, cos_magnitude
    else:
        re_magnitude, im_magnitude = cos_magnitude, sin_magnitude
    re_negative = (quadrant & 1) ^ (quadrant >> 1)
    im_negative = (1 - (quadrant >> 1)) ^ int(bool(inverse))
    return (-re_magnitude if re_negative else re_magnitude,
            -im_magnitude if im_negative else im_magnitude)


def twiddle_exponents(stage, pairs):
    """Exponent of the multiplier after stage 2, 4 or 6 for every position."""
    first = stage - 1
    position = np.arange(POINTS, dtype=np.int64)
    index = position & ((1 << (7 - first)) - 1)
    if pairs:
        index &= ~1
    weight = 2 * ((position >> (7 - first)) & 1) + ((position >> (8 - first)) & 1)
    return (index * weight << (first - 1)) & 0xFF


def _butterfly(a_re, a_im, b_re, b_im):
    top_re = saturate(round_shift(a_re + b_re, 1), ENGINE_BITS)
    top_im = saturate(round_shift(a_im + b_im, 1), ENGINE_BITS)
    bottom_re = saturate(round_shift(a_re - b_re, 1), ENGINE_BITS)
    bottom_im = saturate(round_shift(a_im - b_im, 1), ENGINE_BITS)
    return top_re, top_im, bottom_re, bottom_im


def _multiply(x_re, x_im, w_re, w_im):
    p_re = saturate(round_shift(x_re * w_re - x_im * w_im, TWIDDLE_SHIFT), ENGINE_BITS)
    p_im = saturate(round_shift(x_re * w_im + x_im * w_re, TWIDDLE_SHIFT), ENGINE_BITS)
    return p_re, p_im


def transform(re, im, inverse=False, pairs=False, table=None):
    """One engine transform.

    re, im: 256 signed 16-bit ints in input order. pairs selects the
    two-component mode (two interleaved 128-point transforms, stage 8
    bypassed). Returns (re, im) int64 arrays in output order.
    """
    x_re = np.array(re, dtype=np.int64).reshape(POINTS)
    x_im = np.array(im, dtype=np.int64).reshape(POINTS)
    low, high = -(1 << (ENGINE_BITS - 1)), (1 << (ENGINE_BITS - 1)) - 1
    if x_re.min() < low or x_re.max() > high or x_im.min() < low or x_im.max() > high:
        raise ValueError("engine input outside 16 bits")

    position = np.arange(POINTS, dtype=np.int64)
    for stage in range(1, 9):
        if stage == 8 and pairs:
            break
        span = POINTS >> stage

        # -j (forward) or +j (inverse) on the last quarter of every block of four spans
        if stage % 2 == 0:
            rotate = ((position & span) != 0) & ((position & (2 * span)) != 0)
            if inverse:
                x_re, x_im = np.where(rotate, -x_im, x_re), np.where(rotate, x_re, x_im)
            else:
                x_re, x_im = np.where(rotate, x_im, x_re), np.where(rotate, -x_re, x_im)

        shape = (POINTS // (2 * span), 2, span)
        block_re = x_re.reshape(shape)
        block_im = x_im.reshape(shape)
        top_re, top_im, bottom_re, bottom_im = _butterfly(
            block_re[:, 0, :], block_im[:, 0, :], block_re[:, 1, :], block_im[:, 1, :])
        x_re = np.stack([top_re, bottom_re], axis=1).reshape(POINTS)
        x_im = np.stack([top_im, bottom_im], axis=1).reshape(POINTS)

        if stage in TWIDDLE_STAGES:
            exponents = twiddle_exponents(stage, pairs)
            factors = np.array([twiddle(e, inverse, table) for e in exponents], dtype=np.int64)
            x_re, x_im = _multiply(x_re, x_im, factors[:, 0], factors[:, 1])

    return x_re, x_im


def output_bin(index, pairs):
    """(component, bin) held by output index."""
    if pairs:
        return index & 1, bitrev7(index >> 1)
    return 0, bitrev8(index)


def mode_of_tag(tag):
    """(inverse, pairs) for a 4-bit engine tag."""
    source = tag & 3
    return source == SOURCE_EQ, source != SOURCE_RX


def soft_mean_inputs(words):
    """Engine input words (re, im) from 128 soft-mean bus words of 56 bits."""
    re, im = [], []
    for word in words:
        for component in range(2):
            part = (int(word) >> (28 * component)) & ((1 << 28) - 1)
            for value, target in ((part & 0x3FFF, re), (part >> 14, im)):
                signed = value - (1 << 14) if value & (1 << 13) else value
                target.append(signed << 6)
    return re, im


def engine_out_words(re, im, tag):
    """Engine-out bus words and their kind for one transform, or ([], None)."""
    source = tag & 3
    if source == SOURCE_SM:
        kind = KIND_SPECTRA
    elif source == SOURCE_EQ and not (tag >> TAG_SBS) & 1:
        kind = KIND_PASS2 if (tag >> TAG_PASS2) & 1 else KIND_PASS1
    else:
        return [], None
    mask = (1 << BUS_BITS) - 1
    words = []
    for pair in range(POINTS // 2):
        word = 0
        for half in range(2):
            n = 2 * pair + half
            part_re = int(saturate(int(re[n]), BUS_BITS)) & mask
            part_im = int(saturate(int(im[n]), BUS_BITS)) & mask
            word |= (part_re | (part_im << BUS_BITS)) << (2 * BUS_BITS * half)
        words.append(word)
    return words, kind
