"""Equalizer: pass sweeps into the engine and symbol-by-symbol decisions.

Bit-exact with nopal_eq. Y and W are given by address as in est.py.
"""

import numpy as np

from . import fixed
from .est import PAIRS, WORD_BITS, cmul, pair_addresses

# A = W Y / 2^10 puts a unit pseudo-symbol at 256 after the inverse transform
EQ_SHIFT = 10
PRODUCT_BITS = 17
BUS_BITS = 14
LLR_BITS = 16
# the decoder takes sign and magnitude with a 15-bit magnitude
DECISION_FLOOR = -(1 << (LLR_BITS - 1)) + 1


def interference_parts(word):
    """I(f') and I(f'+128) of one interference-bus word."""
    low = fixed.unpack_complex(word & ((1 << 28) - 1), BUS_BITS)
    high = fixed.unpack_complex((word >> 28) & ((1 << 28) - 1), BUS_BITS)
    return low, high


def pass_sweep(y_re, y_im, w_re, w_im, interference=None, num_components=1):
    """The 256 engine inputs of a pass sweep, A0(f') then A1(f') for f' = 0..127.

    interference is None in pass 1, else the 128 interference-bus words.
    """
    out_re = np.zeros(2 * PAIRS, dtype=np.int64)
    out_im = np.zeros(2 * PAIRS, dtype=np.int64)
    for f_prime in range(PAIRS):
        addresses = pair_addresses(f_prime)
        residual = []
        for side, address in enumerate(addresses):
            r_re, r_im = int(y_re[address]), int(y_im[address])
            if interference is not None:
                i_re, i_im = interference_parts(interference[f_prime])[side]
                r_re = fixed.saturate(r_re - i_re, WORD_BITS)
                r_im = fixed.saturate(r_im - i_im, WORD_BITS)
            residual.append((r_re, r_im))
        for k in range(num_components):
            total_re = 0
            total_im = 0
            for (r_re, r_im), address in zip(residual, addresses):
                p_re, p_im = cmul(r_re, r_im, w_re[k][address], w_im[k][address], EQ_SHIFT, PRODUCT_BITS)
                total_re += p_re
                total_im += p_im
            out_re[2 * f_prime + k] = fixed.saturate(total_re, WORD_BITS)
            out_im[2 * f_prime + k] = fixed.saturate(total_im, WORD_BITS)
    return out_re, out_im


def decision_store(eng_re, eng_im):
    """rxspec words of a symbol-by-symbol block: a0(m) at address m.

    eng_re and eng_im are the 256 engine outputs in output order; component 0
    sits at even positions, symbol bitrev7(n // 2).
    """
    store_re = np.zeros(PAIRS, dtype=np.int64)
    store_im = np.zeros(PAIRS, dtype=np.int64)
    for n in range(0, 2 * PAIRS, 2):
        symbol = fixed.bitrev7(n >> 1)
        store_re[symbol] = eng_re[n]
        store_im[symbol] = eng_im[n]
    return store_re, store_im


def decisions(store_re, store_im):
    """LLR of bit m from a0(m) and a0(m+1): the real parts for even m, else the imaginary.

    A sum saturated at -32768 leaves as -32767.
    """
    llr = np.zeros(PAIRS, dtype=np.int64)
    for m in range(PAIRS):
        following = (m + 1) % PAIRS
        if m % 2 == 0:
            total = int(store_re[m]) + int(store_re[following])
        else:
            total = int(store_im[m]) + int(store_im[following])
        llr[m] = max(fixed.saturate(total, LLR_BITS), DECISION_FLOOR)
    return llr
