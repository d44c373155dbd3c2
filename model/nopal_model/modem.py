import numpy as np

from . import fixed

# tg pulse parameters
ROLL_OFF = 0.7
BANDWIDTH = 1.25
TIME_FLAT = 1.5
TIME_TAPER = 0.5

SAMPLES_PER_SYMBOL = 2
BLOCK_BITS = 128
PREFIX_BITS = 16
BLOCK_SAMPLES = BLOCK_BITS * SAMPLES_PER_SYMBOL
PREFIX_SAMPLES = PREFIX_BITS * SAMPLES_PER_SYMBOL
FFT_SIZE = BLOCK_SAMPLES

# the frequency pulse lasts 2 * (TIME_FLAT + TIME_TAPER) * 2 = 8 symbols
PULSE_HALF_SPAN = 2.0 * (TIME_FLAT + TIME_TAPER)
PHASE_GRID = 4096

# symbol m's frequency pulse is centred half a symbol before sample 2m, so
# that the first laurent pulse is symmetric about sample 2m
PULSE_CENTRE_OFFSET = -0.5

INITIAL_PHASE = np.pi / 4

# a symbol's frequency pulse ends 4.5 symbols after sample 2m, hence 5 symbols
WINDOW_DELAY = 10

PULSE_HALF_WIDTH = 8
PULSE_TAP_FRACTION = 15
PULSE_TABLE_FRACTION = 13
PULSE_TABLE_BITS = 16


def frequency_pulse(t):
    """The TG frequency pulse g(t) before normalization, t in symbol periods."""
    t = np.asarray(t, dtype=float)
    x = t / 2.0
    u = ROLL_OFF * BANDWIDTH * x
    denominator = 1.0 - 4.0 * u * u
    near_pole = np.abs(denominator) < 1e-12
    safe = np.where(near_pole, 1.0, denominator)
    shaping = np.where(near_pole, np.pi / 4, np.cos(np.pi * u) / safe)
    spectral = np.sinc(BANDWIDTH * x)
    distance = np.abs(x)
    window = np.where(
        distance < TIME_FLAT,
        1.0,
        np.where(
            distance <= TIME_FLAT + TIME_TAPER,
            0.5 + 0.5 * np.cos(np.pi / TIME_TAPER * (distance - TIME_FLAT)),
            0.0,
        ),
    )
    return shaping * spectral * window


def _phase_pulse_table():
    count = int(2 * PULSE_HALF_SPAN * PHASE_GRID)
    times = (np.arange(count + 1) - count // 2) / PHASE_GRID
    pulse = frequency_pulse(times)
    area = np.concatenate([[0.0], np.cumsum(0.5 * (pulse[1:] + pulse[:-1])) / PHASE_GRID])
    return times, 0.5 * area / area[-1]


_PHASE_TIMES, _PHASE_VALUES = _phase_pulse_table()


def phase_pulse(t):
    """q(t), rising from 0 to 1/2 over the pulse, t in symbol periods from its centre."""
    return np.interp(t, _PHASE_TIMES, _PHASE_VALUES, left=0.0, right=0.5)


def bits_to_levels(bits):
    return 1 - 2 * np.asarray(bits, dtype=np.int64)


def precode(levels, first_index=0, previous=(1, 1)):
    """Ternary symbols alpha(m) for levels a(m), with a(first-2), a(first-1) = previous."""
    padded = np.concatenate([np.asarray(previous, dtype=np.int64), np.asarray(levels, dtype=np.int64)])
    index = first_index + np.arange(len(levels))
    sign = np.where(index % 2 == 1, 1, -1)
    return sign * padded[1:-1] * (padded[2:] - padded[:-2]) // 2


def phase_states(alpha, initial=INITIAL_PHASE):
    return initial + 0.5 * np.pi * np.cumsum(alpha)


def pseudo_symbols(levels, first_index=0, previous=(1, 1)):
    """rho0(m) and rho1(m) of a bit stream (not cyclic)."""
    levels = np.asarray(levels, dtype=np.int64)
    padded = np.concatenate([np.asarray(previous, dtype=np.int64), levels])
    index = first_index + np.arange(len(levels))
    current = padded[2:]
    last = padded[1:-1]
    even = np.where(index % 2 == 0, current, last)
    odd = np.where(index % 2 == 1, current, last)
    rho0 = (even + 1j * odd) / np.sqrt(2)

    before = padded[:-2]
    even_before = np.where(index % 2 == 0, before, last)
    odd_before = np.where(index % 2 == 1, before, last)
    rho0_before = (even_before + 1j * odd_before) / np.sqrt(2)

    # mid-phase of a transition, on an axis, zero where alpha(m) = 0
    alpha = precode(levels, first_index, previous)
    rho1 = np.abs(alpha) * rho0_before * np.exp(0.25j * np.pi * alpha)
    return rho0, np.round(rho1.real) + 1j * np.round(rho1.imag)


def block_pseudo_symbols(bits):
    """Cyclic pseudo-symbols of one 128-bit block, as the prefix makes them."""
    levels = bits_to_levels(bits)
    return pseudo_symbols(levels, 0, (levels[-2], levels[-1]))


def modulate(levels, first_index=0, previous=(1, 1), initial=INITIAL_PHASE):
    """Complex baseband at two samples per symbol, unit envelope."""
    levels = np.asarray(levels, dtype=np.int64)
    alpha = precode(levels, first_index, previous).astype(float)
    count = len(levels)
    times = np.arange(SAMPLES_PER_SYMBOL * count) / SAMPLES_PER_SYMBOL
    completed = np.concatenate([[0.0], np.cumsum(alpha)])
    reach = int(np.ceil(PULSE_HALF_SPAN - PULSE_CENTRE_OFFSET)) + 1
    latest = np.floor(times).astype(np.int64) + reach
    oldest = latest - 2 * reach

    # symbols whose pulse has ended count in full
    phase = initial + 0.5 * np.pi * completed[np.clip(oldest, 0, count)]
    for offset in range(2 * reach):
        symbol = oldest + offset
        valid = (symbol >= 0) & (symbol < count)
        centre = symbol[valid] + PULSE_CENTRE_OFFSET
        phase[valid] += np.pi * alpha[symbol[valid]] * phase_pulse(times[valid] - centre)
    return np.exp(1j * phase)


def transmit_bits(blocks):
    """Bit stream of a list of 128-bit blocks, each preceded by its last 16 bits."""
    stream = []
    for bits in blocks:
        bits = np.asarray(bits, dtype=np.int64)
        stream.append(bits[-PREFIX_BITS:])
        stream.append(bits)
    return np.concatenate(stream)


def transmit(blocks):
    """Samples of a block stream as the block receives them.

    The front end places each block's window WINDOW_DELAY samples late, so
    that the pulses' early halves and the last symbols' frequency pulses
    end inside the block and the window is cyclic. The samples before the
    stream carry a constant phase.
    """
    levels = bits_to_levels(transmit_bits(blocks))
    lead = WINDOW_DELAY // SAMPLES_PER_SYMBOL
    padded = np.concatenate([np.ones(lead, dtype=np.int64), levels])
    return modulate(padded, first_index=-lead)[: SAMPLES_PER_SYMBOL * len(levels)]


def pam_synthesis(rho, pulses, count):
    """sum_k sum_m rho_k(m) c_k(n - 2m) over a linear stream of count samples."""
    result = np.zeros(count, dtype=complex)
    for symbols, pulse in zip(rho, pulses):
        spread = np.zeros(count, dtype=complex)
        spread[::SAMPLES_PER_SYMBOL] = symbols[: (count + 1) // SAMPLES_PER_SYMBOL]
        half = (len(pulse) - 1) // 2
        result += np.convolve(spread, pulse)[half : half + count]
    return result


def symmetric_pulse(taps):
    """Full pulse c(-W..W) from its half c(0..W)."""
    taps = np.asarray(taps, dtype=float)
    return np.concatenate([taps[:0:-1], taps])


def fit_pulses(num_components, symbols=40000, half_width=PULSE_HALF_WIDTH, seed=7):
    """Least-squares real symmetric pulses c0 (and c1) on a random stream.

    Returns the half pulses c_k(0..half_width) and the fraction of the
    signal energy that the fitted components capture.
    """
    rng = np.random.default_rng(seed)
    levels = bits_to_levels(rng.integers(0, 2, symbols))
    signal = modulate(levels)
    rho = pseudo_symbols(levels)[:num_components]
    count = len(signal)
    margin = 4 * half_width
    target = signal[margin:-margin]

    columns = []
    for symbols_k in rho:
        spread = np.zeros(count, dtype=complex)
        spread[::SAMPLES_PER_SYMBOL] = symbols_k
        for delay in range(half_width + 1):
            column = np.roll(spread, delay)
            if delay:
                column = column + np.roll(spread, -delay)
            columns.append(column[margin:-margin])
    matrix = np.array(columns).T
    stacked = np.concatenate([matrix.real, matrix.imag])
    wanted = np.concatenate([target.real, target.imag])
    solution = np.linalg.lstsq(stacked, wanted, rcond=None)[0]
    residual = wanted - stacked @ solution
    captured = 1.0 - np.sum(residual**2) / np.sum(wanted**2)
    halves = solution.reshape(num_components, half_width + 1)
    return halves, captured


def captured_energy(num_components):
    from .pulse_taps import CAPTURED

    return CAPTURED[num_components]


def pulse_spectrum(half, size=FFT_SIZE):
    """P(f) = c(0) + 2 sum_d c(d) cos(2 pi f d / size), real and even."""
    half = np.asarray(half, dtype=float)
    bins = np.arange(size)
    delays = np.arange(1, len(half))
    return half[0] + 2.0 * np.cos(2 * np.pi * np.outer(bins, delays) / size) @ half[1:]


def pulses(num_components):
    """Committed pulse halves as floats, from their Q15 integers."""
    from .pulse_taps import PULSE_TAPS

    taps = PULSE_TAPS[num_components]
    return [np.asarray(t, dtype=float) / (1 << PULSE_TAP_FRACTION) for t in taps]


def pulse_table(num_components):
    """Pk(f) for f = 0..255 as integers, 2**13 per unit, one array per component."""
    tables = []
    for half in pulses(num_components):
        spectrum = pulse_spectrum(half)
        tables.append(fixed.quantize(spectrum, 1 << PULSE_TABLE_FRACTION, PULSE_TABLE_BITS))
    return tables


def pulse_table_float(num_components):
    return [table / float(1 << PULSE_TABLE_FRACTION) for table in pulse_table(num_components)]


def pilot_bits():
    """Pilot bits d(0..127), bit m of the committed word being d(m)."""
    from .pulse_taps import PILOT_WORD as word

    return np.array([(word >> m) & 1 for m in range(BLOCK_BITS)], dtype=np.int64)


def pilot_flatness(bits):
    """Flatness of the pilot's B0 once the factor common to every block is removed.

    rho0 holds each bit for two symbols, so every B0(f') carries the factor
    1 + exp(-j 2 pi f' / 128), which is zero at f' = 64. The score is the
    minimum over the other bins of |B0|^2 divided by that factor, over the mean.
    """
    rho0 = block_pseudo_symbols(bits)[0]
    bins = np.arange(BLOCK_BITS)
    common = np.abs(1.0 + np.exp(-2j * np.pi * bins / BLOCK_BITS)) ** 2
    keep = bins != BLOCK_BITS // 2
    power = np.abs(np.fft.fft(rho0))[keep] ** 2 / common[keep]
    return power.min() / power.mean()


def search_pilot(trials=4000, seed=11):
    rng = np.random.default_rng(seed)
    best = None
    best_score = -1.0
    for _ in range(trials):
        bits = rng.integers(0, 2, BLOCK_BITS)
        score = pilot_flatness(bits)
        if score > best_score:
            best, best_score = bits, score

    # single bit flips until no flip helps
    improved = True
    while improved:
        improved = False
        for m in range(BLOCK_BITS):
            trial = best.copy()
            trial[m] ^= 1
            score = pilot_flatness(trial)
            if score > best_score + 1e-12:
                best, best_score, improved = trial, score, True
    return best, best_score


def bits_to_word(bits):
    return sum(int(b) << m for m, b in enumerate(bits))


# channels, in taps at two samples per symbol
CHANNELS = {
    "flat": {0: 1.0},
    "ground_bounce": {0: 1.0, 5: -0.9 * np.exp(0.6j)},
    "three_ray": {0: 0.85, 3: 0.45 * np.exp(-1.1j), 9: -0.3 * np.exp(0.4j)},
}


def channel_taps(name):
    taps = CHANNELS[name]
    length = max(taps) + 1
    response = np.zeros(length, dtype=complex)
    for delay, gain in taps.items():
        response[delay] = gain
    return response / np.sqrt(np.sum(np.abs(response) ** 2))


def apply_channel(signal, response):
    return np.convolve(signal, response)[: len(signal)]


def noise_variance(es_n0_db):
    """Complex noise variance per sample for a unit-power signal at 2 samples per symbol."""
    return SAMPLES_PER_SYMBOL / 10.0 ** (es_n0_db / 10.0)


def add_noise(signal, es_n0_db, rng):
    variance = noise_variance(es_n0_db)
    noise = rng.normal(size=len(signal)) + 1j * rng.normal(size=len(signal))
    return signal + np.sqrt(variance / 2.0) * noise


SAMPLE_BITS = 12
# a unit envelope gives parts of 362 rms, 15 dB below full scale, and the
# estimator's G of 4 * 2.21 * gain * |H| stays within 14 bits up to |H| = 1.8
INPUT_GAIN = 512.0


def quantize_samples(signal, gain=INPUT_GAIN):
    """12-bit I and Q, round half up, saturated."""
    return fixed.quantize_complex(signal, gain, SAMPLE_BITS)


def strip_prefix(samples, block):
    start = block * (BLOCK_SAMPLES + PREFIX_SAMPLES) + PREFIX_SAMPLES
    return samples[start : start + BLOCK_SAMPLES]
