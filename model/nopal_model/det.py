"""SISO detector of the switched region.

The trellis state at step m is (d(m-1), d(m-2)), numbered 2 d(m-1) + d(m-2),
and the branch is d(m). Bit d maps to a = 1 - 2 d. Symbol indices are cyclic
in the block, but the recursions start from equal metrics at both ends.

The pseudo-symbols are those of modem.block_pseudo_symbols. Written with the
bits, rho0(m) = (a_even + j a_odd) / sqrt(2) and rho1(m) = |alpha(m)| a(m-1)
times j for even m and 1 for odd m, where |alpha(m)| = (1 - a(m) a(m-2)) / 2.

The bit-exact functions follow the region's RTL. Their rounding is half up
(fixed.round_shift) unless a comment says otherwise, and the state metrics
wrap at METRIC_BITS.
"""

import numpy as np

from .fixed import round_shift, saturate, wrap

SYMBOLS = 128
STATES = 4
METRIC_BITS = 12
DETIN_BITS = 14
DETIN_UNIT = 256
SOFT_MEAN_BITS = 8
LLR_BITS = 16
MU_SHIFT = 13
LLR_SCALE_SHIFT = 6
SOFT_MEAN_UNIT = 127
# sqrt(2) of the second component, because the 1/sqrt(2) of rho0 is left out
ROOT2_GAIN = 181
ROOT2_SHIFT = 7


def metric_shift(num_components):
    """Right shift from the detector input to a branch-metric part."""
    return num_components


def metric_part_bits(num_components):
    """Width of a quantized branch-metric part."""
    return 8 - (num_components - 1)


def _tanh_tables():
    index = np.arange(64)
    rho0_part = np.floor(SOFT_MEAN_UNIT / np.sqrt(2.0) * np.tanh(index / 16.0) + 0.5)
    bit_mean = np.floor(SOFT_MEAN_UNIT * np.tanh(index / 16.0) + 0.5)
    return rho0_part.astype(np.int64), bit_mean.astype(np.int64)


# tanh(L/2) of an LLR L in 1/16 nat, indexed by min(|L|, 127) >> 1
TANH_RHO0, TANH_BIT = _tanh_tables()


def _branch_levels():
    """a(m), a(m-1) and a(m-2) of each (state, branch) pair."""
    a_now = np.zeros((STATES, 2), dtype=np.int64)
    a_prev = np.zeros((STATES, 2), dtype=np.int64)
    a_prev2 = np.zeros((STATES, 2), dtype=np.int64)
    for state in range(STATES):
        for bit in range(2):
            a_now[state, bit] = 1 - 2 * bit
            a_prev[state, bit] = 1 - 2 * (state >> 1)
            a_prev2[state, bit] = 1 - 2 * (state & 1)
    return a_now, a_prev, a_prev2


A_NOW, A_PREV, A_PREV2 = _branch_levels()


def next_state(state, bit):
    return 2 * bit + (state >> 1)


def branch_metrics(x0, y0, x1, y1, m, num_components):
    """Metrics of the eight branches at step m, shape (STATES, 2).

    x and y are the quantized real and imaginary parts of z0 and z1, the
    parts of z1 already carrying sqrt(2). The metric is sqrt(2) times
    Re{z0 conj(rho0)} + Re{z1 conj(rho1)}.
    """
    even = m % 2 == 0
    coef_now, coef_prev = (x0, y0) if even else (y0, x0)
    metric = coef_now * A_NOW + coef_prev * A_PREV
    if num_components > 1:
        axis = y1 if even else x1
        transition = (A_NOW != A_PREV2).astype(np.int64)
        metric = metric + transition * A_PREV * axis
    return metric


def front_end(a_re, a_im, soft_mean_re, soft_mean_im, mu, pass2, num_components, component=0):
    """Quantized branch-metric parts of one component, for every symbol.

    In pass 2, z = a + round(mu * soft_mean / 2^13), which is mu times the
    soft mean at 256 per unit when the soft mean is taken as 128 per unit.
    Component 1 is multiplied by 181/128 before the shift.
    """
    a_re = np.asarray(a_re, dtype=np.int64)
    a_im = np.asarray(a_im, dtype=np.int64)
    if pass2:
        z_re = a_re + round_shift(int(mu) * np.asarray(soft_mean_re, dtype=np.int64), MU_SHIFT)
        z_im = a_im + round_shift(int(mu) * np.asarray(soft_mean_im, dtype=np.int64), MU_SHIFT)
    else:
        z_re = a_re
        z_im = a_im
    shift = metric_shift(num_components)
    bits = metric_part_bits(num_components)
    if component == 1:
        z_re = z_re * ROOT2_GAIN
        z_im = z_im * ROOT2_GAIN
        shift += ROOT2_SHIFT
    return saturate(round_shift(z_re, shift), bits), saturate(round_shift(z_im, shift), bits)


def _select(candidate0, candidate1):
    """Larger of two modulo metrics, by the sign of their wrapped difference."""
    take1 = wrap(candidate0 - candidate1, METRIC_BITS) < 0
    return np.where(take1, candidate1, candidate0)


def forward(metrics):
    """Forward metrics alpha_m for m = 0..127, each wrapped to METRIC_BITS."""
    alpha = np.zeros((SYMBOLS, STATES), dtype=np.int64)
    current = np.zeros(STATES, dtype=np.int64)
    for m in range(SYMBOLS):
        alpha[m] = current
        following = np.zeros(STATES, dtype=np.int64)
        for target in range(STATES):
            bit = target >> 1
            prev_bit = target & 1
            state0 = 2 * prev_bit
            state1 = 2 * prev_bit + 1
            candidate0 = current[state0] + metrics[m][state0, bit]
            candidate1 = current[state1] + metrics[m][state1, bit]
            following[target] = wrap(_select(candidate0, candidate1), METRIC_BITS)
        current = following
    return alpha


def backward(metrics, alpha):
    """Backward recursion, giving the raw LLR of every bit (metric units)."""
    beta = np.zeros(STATES, dtype=np.int64)
    raw = np.zeros(SYMBOLS, dtype=np.int64)
    for m in range(SYMBOLS - 1, -1, -1):
        alpha_norm = wrap(alpha[m] - alpha[m][0], METRIC_BITS)
        beta_norm = wrap(beta - beta[0], METRIC_BITS)
        best = [None, None]
        for bit in range(2):
            for state in range(STATES):
                total = alpha_norm[state] + metrics[m][state, bit] + beta_norm[next_state(state, bit)]
                if best[bit] is None or total > best[bit]:
                    best[bit] = total
        raw[m] = best[0] - best[1]
        previous = np.zeros(STATES, dtype=np.int64)
        for state in range(STATES):
            candidate0 = metrics[m][state, 0] + beta[next_state(state, 0)]
            candidate1 = metrics[m][state, 1] + beta[next_state(state, 1)]
            previous[state] = wrap(_select(candidate0, candidate1), METRIC_BITS)
        beta = previous
    return raw


def scale_llr(raw, llr_scale):
    """LLR word in 1/16 nat: raw times llr_scale / 64, saturated to 16 bits."""
    return saturate(round_shift(np.asarray(raw, dtype=np.int64) * int(llr_scale), LLR_SCALE_SHIFT), LLR_BITS)


def tanh_index(llr):
    return np.minimum(np.abs(np.asarray(llr, dtype=np.int64)), 127) >> 1


def soft_bits(llr, table):
    """Signed table value of tanh(LLR/2) for every bit."""
    llr = np.asarray(llr, dtype=np.int64)
    magnitude = table[tanh_index(llr)]
    return np.where(llr < 0, -magnitude, magnitude)


def soft_means(llr, num_components):
    """Soft means of rho0 and rho1 at 127 per unit, 8-bit parts.

    The mean of rho1 is u(m-1) g(m) / 2^7 with g(m) = (16384 - u(m) u(m-2)) >> 8
    (truncated), from the bit means u at 127 per unit, on the imaginary axis
    for even m.
    """
    t = soft_bits(llr, TANH_RHO0)
    t_prev = np.roll(t, 1)
    even = np.arange(SYMBOLS) % 2 == 0
    rho0_re = np.where(even, t, t_prev)
    rho0_im = np.where(even, t_prev, t)
    if num_components == 1:
        zero = np.zeros(SYMBOLS, dtype=np.int64)
        return rho0_re, rho0_im, zero, zero
    u = soft_bits(llr, TANH_BIT)
    gate = (16384 - u * np.roll(u, 2)) >> 8
    gated = round_shift(np.roll(u, 1) * gate, 7)
    zero = np.zeros(SYMBOLS, dtype=np.int64)
    return rho0_re, rho0_im, np.where(even, zero, gated), np.where(even, gated, zero)


def detect(a0, a1, soft_mean, mu, llr_scale, pass2, num_components=1):
    """One detector pass.

    a0 and a1 are (re, im) pairs of detector-input arrays at 256 per unit in
    symbol order, soft_mean the four soft-mean arrays of pass 1 (rho0 re, rho0
    im, rho1 re, rho1 im), mu the pair (mu0, mu1) at 16384 per unit. Returns
    the LLR words and the four soft-mean arrays.
    """
    sm0_re, sm0_im, sm1_re, sm1_im = soft_mean
    x0, y0 = front_end(a0[0], a0[1], sm0_re, sm0_im, mu[0], pass2, num_components)
    if num_components > 1:
        x1, y1 = front_end(a1[0], a1[1], sm1_re, sm1_im, mu[1], pass2, num_components, 1)
    else:
        x1 = np.zeros(SYMBOLS, dtype=np.int64)
        y1 = np.zeros(SYMBOLS, dtype=np.int64)
    metrics = [branch_metrics(int(x0[m]), int(y0[m]), int(x1[m]), int(y1[m]), m, num_components)
               for m in range(SYMBOLS)]
    alpha = forward(metrics)
    raw = backward(metrics, alpha)
    llr = scale_llr(raw, llr_scale)
    return llr, soft_means(llr, num_components)


def pack_soft_mean_word(rho0_re, rho0_im, rho1_re, rho1_im):
    """smean word: rho0 in 15:0 and rho1 in 31:16, real parts low."""
    mask = (1 << SOFT_MEAN_BITS) - 1
    return ((rho0_re & mask) | ((rho0_im & mask) << 8)
            | ((rho1_re & mask) << 16) | ((rho1_im & mask) << 24))


def maxlog_float(z, scale, num_components=1):
    """Floating-point max-log BCJR of the same trellis.

    z has shape (num_components, 128), complex, at unit scale per symbol. The
    branch metric is scale * sum_k Re{z_k conj(rho_k)}, and both recursions
    start from equal metrics. With z = mu rho + n and E|n|^2 = N0, a scale of
    2 mu / N0 gives LLRs in nats. Returns the LLRs and the soft means of rho0
    and rho1 from the exact tanh.
    """
    z = np.atleast_2d(np.asarray(z, dtype=complex))
    metrics = np.zeros((SYMBOLS, STATES, 2))
    for m in range(SYMBOLS):
        for state in range(STATES):
            for bit in range(2):
                a_now = 1 - 2 * bit
                a_prev = 1 - 2 * (state >> 1)
                a_prev2 = 1 - 2 * (state & 1)
                if m % 2 == 0:
                    rho0 = (a_now + 1j * a_prev) / np.sqrt(2.0)
                else:
                    rho0 = (a_prev + 1j * a_now) / np.sqrt(2.0)
                value = np.real(z[0, m] * np.conj(rho0))
                if num_components > 1 and a_now != a_prev2:
                    rho1 = a_prev * (1j if m % 2 == 0 else 1)
                    value += np.real(z[1, m] * np.conj(rho1))
                metrics[m, state, bit] = scale * value
    alpha = np.zeros((SYMBOLS + 1, STATES))
    for m in range(SYMBOLS):
        for target in range(STATES):
            bit = target >> 1
            prev_bit = target & 1
            alpha[m + 1, target] = max(alpha[m, 2 * prev_bit + k] + metrics[m, 2 * prev_bit + k, bit]
                                       for k in range(2))
    beta = np.zeros(STATES)
    llr = np.zeros(SYMBOLS)
    for m in range(SYMBOLS - 1, -1, -1):
        best = [max(alpha[m, s] + metrics[m, s, bit] + beta[next_state(s, bit)] for s in range(STATES))
                for bit in range(2)]
        llr[m] = best[0] - best[1]
        beta = np.array([max(metrics[m, s, bit] + beta[next_state(s, bit)] for bit in range(2))
                         for s in range(STATES)])
    bit_mean = np.tanh(llr / 2.0)
    previous = np.roll(bit_mean, 1)
    even = np.arange(SYMBOLS) % 2 == 0
    mean0 = (np.where(even, bit_mean, previous) + 1j * np.where(even, previous, bit_mean)) / np.sqrt(2.0)
    if num_components == 1:
        return llr, mean0, np.zeros(SYMBOLS, dtype=complex)
    gated = previous * (1.0 - bit_mean * np.roll(bit_mean, 2)) / 2.0
    return llr, mean0, np.where(even, 1j * gated, gated)
