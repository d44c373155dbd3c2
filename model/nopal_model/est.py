"""Channel estimator: pilot spectrum, Rp, H, Gk, the pair weights and mu.

Every function here is bit-exact with nopal_est. Arrays indexed "by address"
follow the memory layout of rxspec, chest and weights: address j holds bin
bitrev7(j // 2) + 128 (j % 2).
"""

import numpy as np

from . import fixed

BINS = 256
PAIRS = 128

# pilot pseudo-symbols into the engine, 16384 per unit of rho
PILOT_UNIT = 16384
PILOT_PART0 = 11585
PILOT_PART1 = 16384

PULSE_SHIFT = 14
H_SHIFT = 7
RP_BASE = 27
W_BASE = 23
WORD_BITS = 16
CHANNEL_BITS = 14
MU_TERM_SHIFT = 10
MU_SHIFT = 7
MU_BITS = 16
D_MAX = (1 << 32) - 1


def _reciprocal_table():
    table = []
    for index in range(64):
        divisor = 32768 + 512 * index + 256
        table.append((2 * (1 << 24) + divisor) // (2 * divisor))
    return table


RECIP_TABLE = _reciprocal_table()


def address_bin(address):
    """Bin held at a memory address."""
    return fixed.bitrev7(address >> 1) + 128 * (address & 1)


def pair_addresses(f_prime):
    """Addresses of bins f' and f'+128."""
    base = 2 * fixed.bitrev7(f_prime)
    return base, base + 1


def config_value(word):
    """sigma^2 or delta register: mantissa in 11:0, exponent in 15:12."""
    word = int(word)
    return (word & 0xFFF) << ((word >> 12) & 0xF)


def config_word(value):
    """Nearest register word for a value (rounded mantissa, smallest exponent)."""
    value = int(round(value))
    exponent = 0
    while value >= 4096 * (1 << exponent) and exponent < 15:
        exponent += 1
    mantissa = min((value + ((1 << exponent) >> 1)) >> exponent, 4095)
    return (exponent << 12) | mantissa


def reciprocal(value):
    """(r, k) with 1/value close to r * 2^(k-47); r is 16-bit, k the leading zeros.

    A 64-entry table on the normalized value and one Newton step, truncating
    every intermediate as the pipeline does. A zero value behaves like the
    smallest normalized one and gives r = 65535.
    """
    value = int(value)
    if value == 0:
        shift = 31
        normal = 0
    else:
        shift = 32 - value.bit_length()
        normal = value << shift
    d = normal >> 16
    y0 = RECIP_TABLE[(d >> 9) & 63]
    t = d * y0
    e = ((1 << 25) - t) >> 8
    y1 = y0 * e
    r = min((y1 + 256) >> 9, 65535)
    return r, shift


def scale_by_reciprocal(part, r, shift, base):
    """Saturated round(part * r * 2^(shift - base)), round half up."""
    product = int(part) * int(r)
    amount = base - shift
    if amount >= 1:
        value = (product + (1 << (amount - 1))) >> amount
    else:
        value = product << (-amount)
    return fixed.saturate(value, WORD_BITS)


def cmul(a_re, a_im, b_re, b_im, shift, bits):
    """The shared complex multiplier: round half up by 2^shift, then saturate."""
    re = fixed.round_shift_saturate(int(a_re) * int(b_re) - int(a_im) * int(b_im), shift, bits)
    im = fixed.round_shift_saturate(int(a_re) * int(b_im) + int(a_im) * int(b_re), shift, bits)
    return re, im


def pulse_product(p, z_re, z_im):
    """Real table value times a complex word, 2^14 down, 16-bit parts."""
    re = fixed.round_shift_saturate(int(p) * int(z_re), PULSE_SHIFT, WORD_BITS)
    im = fixed.round_shift_saturate(int(p) * int(z_im), PULSE_SHIFT, WORD_BITS)
    return re, im


def pilot_levels(bits):
    return 1 - 2 * np.asarray(bits, dtype=np.int64)


def pilot_bits_from_word(word):
    return np.array([(int(word) >> m) & 1 for m in range(128)], dtype=np.int64)


def pilot_feed(bits, num_components=1):
    """The 256 words fed to the engine's pilot port (component 0 at even positions)."""
    a = pilot_levels(bits)
    feed_re = np.zeros(BINS, dtype=np.int64)
    feed_im = np.zeros(BINS, dtype=np.int64)
    for m in range(128):
        previous = a[(m - 1) % 128]
        even, odd = (a[m], previous) if m % 2 == 0 else (previous, a[m])
        feed_re[2 * m] = even * PILOT_PART0
        feed_im[2 * m] = odd * PILOT_PART0
    if num_components > 1:
        from .modem import block_pseudo_symbols

        rho1 = block_pseudo_symbols(np.asarray(bits, dtype=np.int64))[1]
        feed_re[1::2] = np.round(rho1.real).astype(np.int64) * PILOT_PART1
        feed_im[1::2] = np.round(rho1.imag).astype(np.int64) * PILOT_PART1
    return feed_re, feed_im


def init_reciprocal(pilot_re, pilot_im, tables, delta_word, num_components=1):
    """Rp by address from the engine's pilot output (in output order n)."""
    delta = config_value(delta_word)
    rp_re = np.zeros(BINS, dtype=np.int64)
    rp_im = np.zeros(BINS, dtype=np.int64)
    for address in range(BINS):
        pair = address >> 1
        frequency = address_bin(address)
        x_re = 0
        x_im = 0
        if num_components == 1:
            x_re, x_im = pulse_product(tables[0][frequency], pilot_re[2 * pair], pilot_im[2 * pair])
        else:
            total_re = 0
            total_im = 0
            for k in range(num_components):
                total_re += int(tables[k][frequency]) * int(pilot_re[2 * pair + k])
                total_im += int(tables[k][frequency]) * int(pilot_im[2 * pair + k])
            x_re = fixed.round_shift_saturate(total_re, PULSE_SHIFT, WORD_BITS)
            x_im = fixed.round_shift_saturate(total_im, PULSE_SHIFT, WORD_BITS)
        d = min(x_re * x_re + x_im * x_im + delta, D_MAX)
        r, shift = reciprocal(d)
        rp_re[address] = scale_by_reciprocal(x_re, r, shift, RP_BASE)
        rp_im[address] = scale_by_reciprocal(-x_im, r, shift, RP_BASE)
    return rp_re, rp_im


def channel_estimate(y_re, y_im, rp_re, rp_im):
    """H by address, 16-bit parts at 128 per unit."""
    h_re = np.zeros(BINS, dtype=np.int64)
    h_im = np.zeros(BINS, dtype=np.int64)
    for address in range(BINS):
        h_re[address], h_im[address] = cmul(y_re[address], y_im[address], rp_re[address], rp_im[address], H_SHIFT, WORD_BITS)
    return h_re, h_im


def component_channels(h_re, h_im, tables, num_components=1):
    """Gk by address at 16 bits, shape (num_components, 256) for each part."""
    g_re = np.zeros((num_components, BINS), dtype=np.int64)
    g_im = np.zeros((num_components, BINS), dtype=np.int64)
    for k in range(num_components):
        for address in range(BINS):
            g_re[k, address], g_im[k, address] = pulse_product(tables[k][address_bin(address)], h_re[address], h_im[address])
    return g_re, g_im


def _weights_one(g_re, g_im, sigma2):
    w_re = np.zeros(BINS, dtype=np.int64)
    w_im = np.zeros(BINS, dtype=np.int64)
    for pair in range(PAIRS):
        first, second = 2 * pair, 2 * pair + 1
        power_first = int(g_re[first]) ** 2 + int(g_im[first]) ** 2
        power_second = int(g_re[second]) ** 2 + int(g_im[second]) ** 2
        d = min(power_first + sigma2 + power_second, D_MAX)
        r, shift = reciprocal(d)
        for address in (first, second):
            w_re[address] = scale_by_reciprocal(g_re[address], r, shift, W_BASE)
            w_im[address] = scale_by_reciprocal(-int(g_im[address]), r, shift, W_BASE)
    return w_re, w_im


def _weights_two(g_re, g_im, sigma2):
    """Exact 2 x 2 adjugate solution, rounded once (no RTL yet)."""
    w_re = np.zeros((2, BINS), dtype=np.int64)
    w_im = np.zeros((2, BINS), dtype=np.int64)
    for pair in range(PAIRS):
        first, second = 2 * pair, 2 * pair + 1
        a = sum(int(g_re[k, first]) ** 2 + int(g_im[k, first]) ** 2 for k in range(2)) + sigma2
        d = sum(int(g_re[k, second]) ** 2 + int(g_im[k, second]) ** 2 for k in range(2)) + sigma2
        b_re = 0
        b_im = 0
        for k in range(2):
            b_re += int(g_re[k, first]) * int(g_re[k, second]) + int(g_im[k, first]) * int(g_im[k, second])
            b_im += int(g_im[k, first]) * int(g_re[k, second]) - int(g_re[k, first]) * int(g_im[k, second])
        determinant = a * d - b_re * b_re - b_im * b_im
        for k in range(2):
            ca_re, ca_im = int(g_re[k, first]), -int(g_im[k, first])
            cb_re, cb_im = int(g_re[k, second]), -int(g_im[k, second])
            # row k of G^H adj(M): [conj(ga) d - conj(gb) conj(b), -conj(ga) b + conj(gb) a]
            n_first_re = ca_re * d - (cb_re * b_re + cb_im * b_im)
            n_first_im = ca_im * d - (cb_im * b_re - cb_re * b_im)
            n_second_re = -(ca_re * b_re - ca_im * b_im) + cb_re * a
            n_second_im = -(ca_re * b_im + ca_im * b_re) + cb_im * a
            for address, n_re, n_im in ((first, n_first_re, n_first_im), (second, n_second_re, n_second_im)):
                w_re[k, address] = fixed.saturate(_round_ratio(n_re << 24, determinant), WORD_BITS)
                w_im[k, address] = fixed.saturate(_round_ratio(n_im << 24, determinant), WORD_BITS)
    return w_re, w_im


def _round_ratio(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def pair_weights(g_re, g_im, sigma2_word, num_components=1):
    """Wk by address at 2^18 per unit (symbol per unit of Y), 16-bit parts."""
    sigma2 = config_value(sigma2_word)
    if num_components == 1:
        w_re, w_im = _weights_one(g_re[0], g_im[0], sigma2)
        return w_re[np.newaxis, :], w_im[np.newaxis, :]
    return _weights_two(g_re, g_im, sigma2)


def own_gain(w_re, w_im, g_re, g_im):
    """mu of one component: sum of Re(W G) >> 10, then round by 2^7, 16384 per unit."""
    total = 0
    for address in range(BINS):
        real = int(w_re[address]) * int(g_re[address]) - int(w_im[address]) * int(g_im[address])
        total += real >> MU_TERM_SHIFT
    return fixed.saturate_unsigned((total + (1 << (MU_SHIFT - 1))) >> MU_SHIFT, MU_BITS)


def pilot_sweep(y_re, y_im, rp_re, rp_im, tables, sigma2_word, num_components=1):
    """H, Wk and mu_k of one frame from the pilot's spectrum (by address)."""
    h_re, h_im = channel_estimate(y_re, y_im, rp_re, rp_im)
    g_re, g_im = component_channels(h_re, h_im, tables, num_components)
    w_re, w_im = pair_weights(g_re, g_im, sigma2_word, num_components)
    mu = [own_gain(w_re[k], w_im[k], g_re[k], g_im[k]) for k in range(num_components)]
    for k in range(num_components, 2):
        mu.append(0)
    return {"h": (h_re, h_im), "g": (g_re, g_im), "w": (w_re, w_im), "mu": mu}


def channel_stream(h_re, h_im, tables, num_components=1):
    """The 256 channel-bus words, in the order bins f', f'+128 for f' = 0..127."""
    words = []
    for f_prime in range(PAIRS):
        for address in pair_addresses(f_prime):
            word = 0
            for k in range(num_components):
                g_re, g_im = pulse_product(tables[k][address_bin(address)], h_re[address], h_im[address])
                part = fixed.pack_complex(fixed.saturate(g_re, CHANNEL_BITS), fixed.saturate(g_im, CHANNEL_BITS), CHANNEL_BITS)
                word |= part << (28 * k)
            words.append(word)
    return words
