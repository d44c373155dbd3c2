"""Soft interference canceller of the switched region.

G on the channel bus is 64 times Y per unit of Bk, and S in smspec is 64 times
Bk, so the product carries 4096 times the scale of Y.
"""

import numpy as np

from .fixed import round_shift, saturate

BUS_BITS = 14
PRODUCT_SHIFT = 12


def _product(g_re, g_im, s_re, s_im):
    """Complex product rounded half up by 2^12, as one multiplier gives it."""
    real = round_shift(g_re * s_re - g_im * s_im, PRODUCT_SHIFT)
    imag = round_shift(g_re * s_im + g_im * s_re, PRODUCT_SHIFT)
    return real, imag


def interference(g_re, g_im, s_re, s_im, num_components=1):
    """Interference estimate of every bin.

    g_re and g_im have shape (num_components, 256) in bin order, s_re and
    s_im shape (num_components, 128) in bin order f'. Each component's product
    is rounded on its own, and the sum is saturated to 14 bits. Returns the
    real and imaginary arrays of the 256 bins.
    """
    g_re = np.asarray(g_re, dtype=np.int64)
    g_im = np.asarray(g_im, dtype=np.int64)
    s_re = np.tile(np.asarray(s_re, dtype=np.int64), 2)
    s_im = np.tile(np.asarray(s_im, dtype=np.int64), 2)
    total_re = np.zeros(g_re.shape[-1], dtype=np.int64)
    total_im = np.zeros(g_re.shape[-1], dtype=np.int64)
    for k in range(num_components):
        real, imag = _product(g_re[k], g_im[k], s_re[k], s_im[k])
        total_re = total_re + real
        total_im = total_im + imag
    return saturate(total_re, BUS_BITS), saturate(total_im, BUS_BITS)


def interference_float(g, s):
    """Unrounded interference, sum_k Gk(f) Sk(f mod 128) / 4096."""
    g = np.atleast_2d(np.asarray(g, dtype=complex))
    s = np.atleast_2d(np.asarray(s, dtype=complex))
    return np.sum(g * np.tile(s, 2), axis=0) / (1 << PRODUCT_SHIFT)


def pack_bus_pair(low_re, low_im, high_re, high_im):
    """56-bit bus word: the first value in 27:0, the second in 55:28."""
    mask = (1 << BUS_BITS) - 1
    return ((int(low_re) & mask) | ((int(low_im) & mask) << 14)
            | ((int(high_re) & mask) << 28) | ((int(high_im) & mask) << 42))
