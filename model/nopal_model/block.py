from dataclasses import dataclass, field

import numpy as np

from . import det, eq, est, fft, fixed, ic, modem

BLOCK = modem.BLOCK_SAMPLES
PREFIX = modem.PREFIX_SAMPLES
STRIDE = BLOCK + PREFIX
SYMBOLS = modem.BLOCK_BITS
LLR_BITS = 16
BUS_BITS = 14
INPUT_SHIFT = 4


@dataclass
class Settings:
    """What software writes before a stream, in the model's units.

    sigma2 is the complex noise variance per input sample in LSB^2, counting
    the part of the signal that the L components leave out. delta is the
    regularization of Rp relative to the mean of |Xp|^2.
    """

    num_components: int = 1
    frame_blocks: int = 8
    sigma2: float = 100.0
    delta: float = 1e-3
    llr_scale: int = 64
    pilot_word: int = 0

    def pilot_bits(self):
        return np.array([(self.pilot_word >> m) & 1 for m in range(SYMBOLS)], dtype=np.int64)

    def sigma2_word(self):
        # the estimator's G is 4 times the sample-spectrum G and its
        # denominator counts 2 sigma2 per bin pair, so the register holds 16 * 2 * sigma2
        return est.config_word(32.0 * self.sigma2)

    def delta_word(self):
        return est.config_word(self.delta * _pilot_power_exact(self))


def _pilot_power_exact(settings):
    """Mean of |X_p|^2 in the estimator's units (64 times the sample-spectrum Xp)."""
    spectrum = _pilot_spectrum(settings.pilot_bits(), settings.num_components)
    return float(np.mean(np.abs(64.0 * spectrum) ** 2))


def _pilot_spectrum(bits, num_components):
    rho = modem.block_pseudo_symbols(bits)[:num_components]
    spectrum = np.zeros(BLOCK, dtype=complex)
    for symbols, half in zip(rho, modem.pulses(num_components)):
        spectrum += modem.pulse_spectrum(half) * np.tile(np.fft.fft(symbols), 2)
    return spectrum


@dataclass
class BlockResult:
    pilot: bool
    region_on: bool
    llr: np.ndarray = None
    llr_pass1: np.ndarray = None
    extra: dict = field(default_factory=dict)


def split_blocks(samples):
    """Blocks of 256 samples after prefix removal."""
    count = len(samples) // STRIDE
    return [samples[b * STRIDE + PREFIX : (b + 1) * STRIDE] for b in range(count)]


def block_kinds(block_count, frame_blocks):
    """True for a pilot block, for a stream of whole and partial frames."""
    return [b % (frame_blocks + 1) == 0 for b in range(block_count)]


def stream_words(samples, frame_blocks):
    """26-bit input words {tuser, tlast, q, i} of a well-formed stream."""
    real = np.real(samples).astype(np.int64)
    imag = np.imag(samples).astype(np.int64)
    data = fixed.to_unsigned(real, 12) | (fixed.to_unsigned(imag, 12) << 12)
    index = np.arange(len(samples))
    position = index % STRIDE
    block = index // STRIDE
    tlast = (position == STRIDE - 1).astype(np.int64)
    tuser = ((position == 0) & (block % (frame_blocks + 1) == 0)).astype(np.int64)
    return data | (tlast << 24) | (tuser << 25)


def parse_stream(words):
    """Blocks that the input buffer accepts, as (pilot, 256 samples) pairs.

    Samples before the first tuser are discarded. A tuser starts a pilot
    block and drops any partial block. A block whose tlast does not fall on
    its 288th sample is dropped, and the next block starts after that tlast.
    """
    blocks = []
    current = None
    pilot = False
    started = False
    for word in words:
        word = int(word)
        tuser = (word >> 25) & 1
        tlast = (word >> 24) & 1
        if tuser:
            started = True
            current = []
            pilot = True
        if not started:
            continue
        if current is None:
            current = []
            pilot = False
        real = fixed.from_unsigned(word & 0xFFF, 12)
        imag = fixed.from_unsigned((word >> 12) & 0xFFF, 12)
        current.append(complex(real, imag))
        if tlast:
            if len(current) == STRIDE:
                blocks.append((pilot, np.array(current[PREFIX:])))
            current = None
    return blocks


def well_formed(samples, frame_blocks):
    blocks = split_blocks(np.asarray(samples))
    return list(zip(block_kinds(len(blocks), frame_blocks), blocks))


def output_words(results):
    """(llr, tuser, tlast) words of the data blocks in order."""
    words = []
    for result in results:
        if result.pilot:
            continue
        tuser = 0 if result.region_on else 1
        for m, value in enumerate(result.llr):
            words.append((int(value), tuser, int(m == SYMBOLS - 1)))
    return words


def _region_flags(region_on, block_count):
    if callable(region_on):
        return [bool(region_on(b)) for b in range(block_count)]
    if isinstance(region_on, (bool, int)):
        return [bool(region_on)] * block_count
    return [bool(flag) for flag in region_on]


# floating-point reference


def soft_symbol_means(llr, num_components):
    """E[rho0(m)] and E[rho1(m)] from bit LLRs, bits taken as independent."""
    probability_zero = 0.5 * (1.0 + np.tanh(np.asarray(llr, dtype=float) / 2.0))
    mean0 = np.zeros(SYMBOLS, dtype=complex)
    mean1 = np.zeros(SYMBOLS, dtype=complex)
    for pattern in range(8):
        bits = [(pattern >> shift) & 1 for shift in range(3)]
        # bits are d(m), d(m-1), d(m-2)
        weight = np.ones(SYMBOLS)
        for lag, bit in enumerate(bits):
            p = np.roll(probability_zero, lag)
            weight = weight * (p if bit == 0 else 1.0 - p)
        for parity in range(2):
            levels = np.array([1 - 2 * bits[2], 1 - 2 * bits[1], 1 - 2 * bits[0]])
            rho0, rho1 = modem.pseudo_symbols(levels[2:], parity, (levels[0], levels[1]))
            select = np.arange(SYMBOLS) % 2 == parity
            mean0[select] += weight[select] * rho0[0]
            mean1[select] += weight[select] * rho1[0]
    if num_components == 1:
        mean1[:] = 0
    return mean0, mean1


def branch_table(num_components):
    """rho_k of every (parity, state, bit); state = 2 d(m-1) + d(m-2)."""
    table = np.zeros((2, 4, 2, 2), dtype=complex)
    for parity in range(2):
        for state in range(4):
            for bit in range(2):
                previous = (1 - 2 * (state & 1), 1 - 2 * (state >> 1))
                rho0, rho1 = modem.pseudo_symbols(np.array([1 - 2 * bit]), parity, previous)
                table[parity, state, bit] = (rho0[0], rho1[0])
    if num_components == 1:
        table[..., 1] = 0
    return table


def maxlog_bcjr(z, mu, noise, num_components):
    """Max-log APP of every bit, LLR = ln P(d=0)/P(d=1) in nats.

    z has shape (2, 128): the equalized rho0 and rho1 estimates, modelled as
    mu_k rho_k + noise with variance noise_k. Both recursions start from equal
    metrics, as the block is cyclic and its ends are unknown.
    """
    table = branch_table(num_components)
    parity = np.arange(SYMBOLS) % 2
    rho = table[parity]
    metric = np.zeros((SYMBOLS, 4, 2))
    for k in range(num_components):
        expected = mu[k] * rho[..., k]
        metric -= np.abs(z[k][:, None, None] - expected) ** 2 / noise[k]

    forward = np.zeros((SYMBOLS + 1, 4))
    for m in range(SYMBOLS):
        following = np.full(4, -np.inf)
        for state in range(4):
            for bit in range(2):
                target = 2 * bit + (state >> 1)
                following[target] = max(following[target], forward[m, state] + metric[m, state, bit])
        forward[m + 1] = following - following.max()

    backward = np.zeros(4)
    llr = np.zeros(SYMBOLS)
    for m in range(SYMBOLS - 1, -1, -1):
        best = np.full(2, -np.inf)
        previous = np.full(4, -np.inf)
        for state in range(4):
            for bit in range(2):
                target = 2 * bit + (state >> 1)
                total = forward[m, state] + metric[m, state, bit] + backward[target]
                best[bit] = max(best[bit], total)
                previous[state] = max(previous[state], metric[m, state, bit] + backward[target])
        llr[m] = best[0] - best[1]
        backward = previous - previous.max()
    return llr


class FloatReceiver:
    """Float FFT, pilot estimate, exact MMSE over bin pairs and max-log BCJR."""

    def __init__(self, settings):
        self.settings = settings
        count = settings.num_components
        self.pulses = [modem.pulse_spectrum(half) for half in modem.pulses(count)]
        pilot = _pilot_spectrum(settings.pilot_bits(), count)
        delta = settings.delta * np.mean(np.abs(pilot) ** 2)
        self.reciprocal = np.conj(pilot) / (np.abs(pilot) ** 2 + delta)
        self.ready = False

    def pilot(self, samples):
        count = self.settings.num_components
        spectrum = np.fft.fft(np.asarray(samples, dtype=complex))
        self.channel = spectrum * self.reciprocal
        self.gains = np.array([self.channel * pulse for pulse in self.pulses])
        noise = 2.0 * self.settings.sigma2
        self.weights = np.zeros((count, BLOCK), dtype=complex)
        for f in range(SYMBOLS):
            pair = [f, f + SYMBOLS]
            matrix = self.gains[:, pair].T
            inverse = np.linalg.inv(matrix @ matrix.conj().T + noise * np.eye(2))
            self.weights[:, pair] = matrix.conj().T @ inverse
        self.mu = np.real(np.sum(self.weights * self.gains, axis=1)) / SYMBOLS

        # error variance of each equalized component, split into noise and interference
        folded = self.weights[:, :SYMBOLS] * self.gains[:, :SYMBOLS] + self.weights[:, SYMBOLS:] * self.gains[:, SYMBOLS:]
        self.noise_part = noise * np.sum(np.abs(self.weights) ** 2, axis=1) / SYMBOLS
        self.interference_part = np.maximum(np.sum(np.abs(folded) ** 2, axis=1) / SYMBOLS - self.mu**2, 0.0)
        self.ready = True

    def _equalize(self, spectrum):
        count = self.settings.num_components
        estimates = np.zeros((2, SYMBOLS), dtype=complex)
        for k in range(count):
            folded = self.weights[k, :SYMBOLS] * spectrum[:SYMBOLS] + self.weights[k, SYMBOLS:] * spectrum[SYMBOLS:]
            estimates[k] = np.fft.ifft(folded)
        return estimates

    def data(self, samples, region_on):
        count = self.settings.num_components
        spectrum = np.fft.fft(np.asarray(samples, dtype=complex))
        first = self._equalize(spectrum)
        mu = np.ones(2)
        mu[:count] = self.mu
        noise1 = np.ones(2)
        noise1[:count] = np.maximum(self.noise_part + self.interference_part, 1e-6)

        if not region_on:
            # bit m sits in rho0(m) and rho0(m+1), in the real parts for even m
            following = np.roll(first[0], -1)
            total = np.where(np.arange(SYMBOLS) % 2 == 0, first[0].real + following.real, first[0].imag + following.imag)
            llr = 2.0 * np.sqrt(2.0) * self.mu[0] / noise1[0] * total / 2.0
            return BlockResult(False, False, llr=llr, llr_pass1=llr, extra={"a": first})

        llr1 = maxlog_bcjr(first, mu, noise1, count)
        mean0, mean1 = soft_symbol_means(llr1, count)
        means = np.array([mean0, mean1])

        interference = np.zeros(BLOCK, dtype=complex)
        for k in range(count):
            interference += self.gains[k] * np.tile(np.fft.fft(means[k]), 2)
        second = self._equalize(spectrum - interference)
        for k in range(count):
            second[k] += self.mu[k] * means[k]
        residual = np.mean(1.0 - np.abs(means[:count]) ** 2 / np.array([1.0, 0.5])[:count, None], axis=1)
        noise2 = np.ones(2)
        noise2[:count] = np.maximum(self.noise_part + self.interference_part * np.clip(residual, 0.0, 1.0), 1e-6)
        llr2 = maxlog_bcjr(second, mu, noise2, count)
        return BlockResult(False, True, llr=llr2, llr_pass1=llr1, extra={"a": first, "a2": second, "means": means})


def run(receiver, stream, settings, region_on):
    """Process a stream, given as samples of whole frames or as accepted blocks."""
    if not isinstance(stream, list):
        stream = well_formed(stream, settings.frame_blocks)
    flags = _region_flags(region_on, len(stream))
    results = []
    for (pilot, block), flag in zip(stream, flags):
        if pilot:
            receiver.pilot(block)
            results.append(BlockResult(True, flag, extra={"mu": receiver.mu}))
        elif receiver.ready:
            results.append(receiver.data(block, flag))
    return results


def run_float(stream, settings, region_on=True):
    """Float reference; LLRs in nats."""
    return run(FloatReceiver(settings), stream, settings, region_on)


# bit-exact receiver


def engine_forward_256(real, imag):
    """Received transform; output n holds bin bitrev8(n), which is also its rxspec address."""
    return fft.transform(real, imag, inverse=False, pairs=False)


def engine_two_component(real, imag, inverse):
    """Two interleaved 128-point transforms; output n is component n % 2 at bin bitrev7(n // 2)."""
    return fft.transform(real, imag, inverse=inverse, pairs=True)


def by_bin(values_by_address):
    """Reorder a 256-entry array from memory address to bin order."""
    values = np.asarray(values_by_address)
    result = np.zeros_like(values)
    for address in range(BLOCK):
        result[..., est.address_bin(address)] = values[..., address]
    return result


def by_symbol(outputs_re, outputs_im, bits=BUS_BITS):
    """Component arrays a_k(m) from two-component engine outputs, saturated to bits."""
    parts = []
    for k in range(2):
        re = np.zeros(SYMBOLS, dtype=np.int64)
        im = np.zeros(SYMBOLS, dtype=np.int64)
        for n in range(k, BLOCK, 2):
            symbol = fixed.bitrev7(n >> 1)
            re[symbol] = fixed.saturate(int(outputs_re[n]), bits)
            im[symbol] = fixed.saturate(int(outputs_im[n]), bits)
        parts.append((re, im))
    return parts


def soft_mean_word(means, m):
    """Soft-mean bus word of symbol m: rho0 in 27:0 and rho1 in 55:28, 8-bit parts sign-extended."""
    mask = (1 << BUS_BITS) - 1
    parts = [int(means[index][m]) & mask for index in range(4)]
    return parts[0] | (parts[1] << 14) | (parts[2] << 28) | (parts[3] << 42)


class ExactReceiver:
    def __init__(self, settings):
        self.settings = settings
        count = settings.num_components
        self.tables = modem.pulse_table(count)
        self.sigma2_word = settings.sigma2_word()
        self.delta_word = settings.delta_word()
        feed_re, feed_im = est.pilot_feed(settings.pilot_bits(), count)
        pilot_re, pilot_im = engine_two_component(feed_re, feed_im, inverse=False)
        self.rp = est.init_reciprocal(pilot_re, pilot_im, self.tables, self.delta_word, count)
        self.ready = False

    def _spectrum(self, samples):
        samples = np.asarray(samples)
        real = np.real(samples).astype(np.int64) << INPUT_SHIFT
        imag = np.imag(samples).astype(np.int64) << INPUT_SHIFT
        return engine_forward_256(real, imag)

    def pilot(self, samples):
        count = self.settings.num_components
        y_re, y_im = self._spectrum(samples)
        self.sweep = est.pilot_sweep(y_re, y_im, self.rp[0], self.rp[1], self.tables, self.sigma2_word, count)
        g_re, g_im = self.sweep["g"]
        self.channel_bus = (by_bin(fixed.saturate(g_re, BUS_BITS)), by_bin(fixed.saturate(g_im, BUS_BITS)))
        self.mu = tuple(int(value) for value in self.sweep["mu"])
        self.ready = True

    def _pass(self, y_re, y_im, interference):
        count = self.settings.num_components
        w_re, w_im = self.sweep["w"]
        in_re, in_im = eq.pass_sweep(y_re, y_im, w_re, w_im, interference, count)
        return engine_two_component(in_re, in_im, inverse=True)

    def data(self, samples, region_on):
        count = self.settings.num_components
        scale = self.settings.llr_scale
        y_re, y_im = self._spectrum(samples)
        out_re, out_im = self._pass(y_re, y_im, None)

        if not region_on:
            store_re, store_im = eq.decision_store(out_re, out_im)
            llr = eq.decisions(store_re, store_im)
            return BlockResult(False, False, llr=llr, llr_pass1=llr)

        a0, a1 = by_symbol(out_re, out_im)
        zero = np.zeros(SYMBOLS, dtype=np.int64)
        llr1, means = det.detect(a0, a1, (zero, zero, zero, zero), self.mu, scale, False, count)

        words = [soft_mean_word(means, m) for m in range(SYMBOLS)]
        feed_re, feed_im = fft.soft_mean_inputs(words)
        s_out_re, s_out_im = engine_two_component(feed_re, feed_im, inverse=False)
        spectra = by_symbol(s_out_re, s_out_im)
        s_re = np.array([spectra[k][0] for k in range(count)])
        s_im = np.array([spectra[k][1] for k in range(count)])

        g_re, g_im = self.channel_bus
        i_re, i_im = ic.interference(g_re[:count], g_im[:count], s_re, s_im, count)
        words = [ic.pack_bus_pair(i_re[f], i_im[f], i_re[f + SYMBOLS], i_im[f + SYMBOLS]) for f in range(SYMBOLS)]

        out_re, out_im = self._pass(y_re, y_im, words)
        b0, b1 = by_symbol(out_re, out_im)
        llr2, _ = det.detect(b0, b1, means, self.mu, scale, True, count)
        return BlockResult(False, True, llr=llr2, llr_pass1=llr1, extra={"a": (a0, a1), "a2": (b0, b1), "means": means})


def run_exact(stream, settings, region_on=True):
    """Bit-exact receiver; LLRs are the output words."""
    return run(ExactReceiver(settings), stream, settings, region_on)


# streams


@dataclass
class Link:
    """A transmitted stream of frames through a channel, as 12-bit samples."""

    frames: int
    frame_blocks: int
    channel: str = "flat"
    es_n0_db: float = 20.0
    seed: int = 1
    extra_blocks: int = 0
    gain: float = modem.INPUT_GAIN
    pilot_word: int = None

    def build(self):
        rng = np.random.default_rng(self.seed)
        if self.pilot_word is None:
            pilot = modem.pilot_bits()
        else:
            pilot = np.array([(self.pilot_word >> m) & 1 for m in range(SYMBOLS)], dtype=np.int64)
        blocks = []
        data = []
        total = self.frames * (self.frame_blocks + 1) + self.extra_blocks
        for b in range(total):
            if b % (self.frame_blocks + 1) == 0:
                blocks.append(pilot)
            else:
                bits = rng.integers(0, 2, SYMBOLS)
                blocks.append(bits)
                data.append(bits)
        clean = modem.apply_channel(modem.transmit(blocks), modem.channel_taps(self.channel))
        noisy = modem.add_noise(clean, self.es_n0_db, rng)
        real, imag = modem.quantize_samples(noisy, self.gain)
        self.bits = data
        self.samples = real + 1j * imag
        self.real = real
        self.imag = imag
        return self

    def settings(self, num_components=1):
        """Register settings as software would write them for this link."""
        captured = modem.captured_energy(num_components)
        sigma2 = self.gain**2 * (modem.noise_variance(self.es_n0_db) + (1.0 - captured))
        pilot_word = modem.bits_to_word(modem.pilot_bits()) if self.pilot_word is None else self.pilot_word
        settings = Settings(num_components=num_components, frame_blocks=self.frame_blocks, sigma2=sigma2, pilot_word=pilot_word)

        receiver = FloatReceiver(settings)
        receiver.pilot(split_blocks(self.samples)[0])
        noise = receiver.noise_part[0] + receiver.interference_part[0]
        settings.llr_scale = llr_scale_for(receiver.mu[0], noise, num_components)
        return settings


def llr_scale_for(mu, noise, num_components=1):
    """LLR_SCALE that makes output words 1/16 nat, within the register's 1 to 255.

    A metric part is ak shifted right by the detector's metric shift and
    leaves out the 1/sqrt(2) of rho0, so one raw step is
    2 mu / noise / (sqrt(2) part_unit) nats.
    """
    part_unit = det.DETIN_UNIT / 2.0 ** det.metric_shift(num_components)
    words_per_raw = 16.0 * (2.0 * mu / noise) / (np.sqrt(2.0) * part_unit)
    return int(np.clip(np.floor(64.0 * words_per_raw + 0.5), 1, 255))


def bit_errors(results, bits, pass1=False):
    """Bit errors of the data blocks, decisions from the LLR signs."""
    errors = 0
    data = [r for r in results if not r.pilot]
    for result, reference in zip(data, bits):
        llr = result.llr_pass1 if pass1 else result.llr
        decided = (np.asarray(llr) < 0).astype(np.int64)
        errors += int(np.sum(decided != reference))
    return errors
