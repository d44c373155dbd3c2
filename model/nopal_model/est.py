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


def _signed_length(value):
    """Bits of a signed value without its sign bit."""
    value = int(value)
    return (value if value >= 0 else ~value).bit_length()


def _weights_two(g_re, g_im, sigma2_word):
    """2 x 2 solution per pair through det(G) and one reciprocal per pair.

    With D = det(G), the adjugate numerators reduce to c conj(D) + sigma^2 conj(g)
    and the determinant of G G^H + sigma^2 I to |D|^2 + sigma^2 E, with
    E = sum |g|^2 + sigma^2. D is exact. Its parts are brought within 16 bits
    by a shift of b (Dn), and the determinant is scaled by 2^-2s, with s at
    least b and large enough that sigma^2 E / 2^2s stays below 2^31. The scaled
    determinant is inverted once, and each weight is
    (c conj(q) + conj(g) t) 2^(k + u + b - 23 - 2s) with q = Dn r / 2^u and
    t = sigma^2 r / 2^(b + u), where u brings q and t within 16 bits and every
    shift truncates.
    """
    mantissa = int(sigma2_word) & 0xFFF
    exponent = (int(sigma2_word) >> 12) & 0xF
    sigma2 = mantissa << exponent
    w_re = np.zeros((2, BINS), dtype=np.int64)
    w_im = np.zeros((2, BINS), dtype=np.int64)
    for pair in range(PAIRS):
        first, second = 2 * pair, 2 * pair + 1
        g = [[(int(g_re[k, address]), int(g_im[k, address])) for address in (first, second)] for k in range(2)]
        (g0a, g0b), (g1a, g1b) = g
        d_re = (g0a[0] * g1b[0] - g0a[1] * g1b[1]) - (g1a[0] * g0b[0] - g1a[1] * g0b[1])
        d_im = (g0a[0] * g1b[1] + g0a[1] * g1b[0]) - (g1a[0] * g0b[1] + g1a[1] * g0b[0])
        power = sum(re * re + im * im for re, im in (g0a, g0b, g1a, g1b))
        noise = (mantissa * (power + sigma2)) << exponent
        noise_shift = (max(0, noise.bit_length() - 31) + 1) >> 1
        det_shift = max(0, max(_signed_length(d_re), _signed_length(d_im)) - 15)
        shift = max(noise_shift, det_shift)
        dn_re = d_re >> det_shift
        dn_im = d_im >> det_shift
        dm_re = dn_re >> (shift - det_shift)
        dm_im = dn_im >> (shift - det_shift)
        denominator = dm_re * dm_re + dm_im * dm_im + (noise >> (2 * shift))
        r, k = reciprocal(denominator)
        q_re = dn_re * r
        q_im = dn_im * r
        t = ((mantissa * r) << exponent) >> det_shift
        scale_shift = max(0, max(_signed_length(q_re), _signed_length(q_im), t.bit_length()) - 16)
        q_re >>= scale_shift
        q_im >>= scale_shift
        t >>= scale_shift
        amount = 23 + 2 * shift - det_shift - scale_shift - k
        # weight (component, address): c, its sign, and g
        terms = (
            (0, first, g1b, 1, g0a),
            (0, second, g1a, -1, g0b),
            (1, first, g0b, -1, g1a),
            (1, second, g0a, 1, g1b),
        )
        for k_out, address, c, sign, own in terms:
            v_re = sign * (c[0] * q_re + c[1] * q_im) + own[0] * t
            v_im = sign * (c[1] * q_re - c[0] * q_im) - own[1] * t
            w_re[k_out, address] = _align(v_re, amount)
            w_im[k_out, address] = _align(v_im, amount)
    return w_re, w_im


def _align(value, amount):
    """round(value / 2^amount), or value * 2^-amount for a non-positive amount, saturated."""
    if amount >= 1:
        return fixed.saturate((value + (1 << (amount - 1))) >> amount, WORD_BITS)
    return fixed.saturate(value << -amount, WORD_BITS)


def pair_weights(g_re, g_im, sigma2_word, num_components=1):
    """Wk by address at 2^18 per unit (symbol per unit of Y), 16-bit parts."""
    if num_components == 1:
        w_re, w_im = _weights_one(g_re[0], g_im[0], config_value(sigma2_word))
        return w_re[np.newaxis, :], w_im[np.newaxis, :]
    return _weights_two(g_re, g_im, sigma2_word)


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
