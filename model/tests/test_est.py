import numpy as np
import pytest

from nopal_model import est, fixed, modem

NOMINAL_GAIN = modem.INPUT_GAIN / 16.0
W_UNIT = float(1 << 18)
G_UNIT = 64.0

HALF_TAPS = {
    1: [[0.78, 0.52, 0.14, -0.03, -0.02]],
    2: [[0.78, 0.52, 0.14, -0.03, -0.02], [0.21, 0.12, 0.01]],
}

# a pilot with min |B0|^2 at 0.155 of its mean, from a short flatness search
PILOT_WORD = 337123476780070419751258840593760627447

CHANNEL_TAPS = {0: 0.85, 3: 0.45 * np.exp(-1.1j), 9: -0.3 * np.exp(0.4j)}


def pulse_tables(num_components):
    return [
        fixed.quantize(modem.pulse_spectrum(half), 1 << modem.PULSE_TABLE_FRACTION, modem.PULSE_TABLE_BITS)
        for half in HALF_TAPS[num_components]
    ]


def channel_response():
    taps = np.zeros(16, dtype=complex)
    for delay, gain in CHANNEL_TAPS.items():
        taps[delay] = gain
    return np.fft.fft(taps, est.BINS)


def spectra(bits, num_components):
    """Bk(f') of the cyclic pseudo-symbols of a block, unit magnitude."""
    rho = modem.block_pseudo_symbols(np.asarray(bits, dtype=np.int64))
    return [np.fft.fft(rho[k]) for k in range(num_components)]


def received_spectrum(bits, tables, noise_rms, rng, num_components=1):
    """Y by address: nominal gain times H sum Pk Bk plus noise, 16-bit parts."""
    response = channel_response()
    b = spectra(bits, num_components)
    y = np.zeros(est.BINS, dtype=complex)
    for address in range(est.BINS):
        f = est.address_bin(address)
        total = sum(tables[k][f] / 8192.0 * b[k][f % 128] for k in range(num_components))
        y[address] = NOMINAL_GAIN * response[f] * total
    y += noise_rms * (rng.normal(size=est.BINS) + 1j * rng.normal(size=est.BINS)) / np.sqrt(2.0)
    return fixed.quantize_complex(y, 1.0, 16)


def pilot_engine_output(bits, num_components=1):
    """What the engine gives for the pilot feed: each component's DFT over 128, rounded."""
    feed_re, feed_im = est.pilot_feed(bits, num_components)
    out_re = np.zeros(est.BINS, dtype=np.int64)
    out_im = np.zeros(est.BINS, dtype=np.int64)
    for k in range(2):
        spectrum = np.fft.fft(feed_re[k::2] + 1j * feed_im[k::2]) / 128.0
        re, im = fixed.quantize_complex(spectrum, 1.0, 16)
        for i in range(128):
            f_prime = fixed.bitrev7(i)
            out_re[2 * i + k] = re[f_prime]
            out_im[2 * i + k] = im[f_prime]
    return out_re, out_im


def frame(num_components=1, seed=1, noise_rms=20.0, sigma2=None, delta=None):
    rng = np.random.default_rng(seed)
    bits = est.pilot_bits_from_word(PILOT_WORD)
    tables = pulse_tables(num_components)
    if sigma2 is None:
        # noise per bin over E|B|^2 = 128, in bus units squared
        sigma2 = est.config_word(4096.0 * noise_rms**2 / 128.0)
    if delta is None:
        delta = est.config_word(4096.0 * 0.01)
    pilot_re, pilot_im = pilot_engine_output(bits, num_components)
    rp_re, rp_im = est.init_reciprocal(pilot_re, pilot_im, tables, delta, num_components)
    y_re, y_im = received_spectrum(bits, tables, noise_rms, rng, num_components)
    result = est.pilot_sweep(y_re, y_im, rp_re, rp_im, tables, sigma2, num_components)
    result.update(bits=bits, tables=tables, sigma2=sigma2, y=(y_re, y_im), rp=(rp_re, rp_im))
    return result


def as_complex(parts, k=None):
    re, im = parts
    if k is not None:
        re, im = re[k], im[k]
    return np.asarray(re, dtype=float) + 1j * np.asarray(im, dtype=float)


def centre_tap(w, g):
    """c(0) of the folded response W G, both by address, in true units."""
    product = w * g / (W_UNIT * G_UNIT)
    folded = np.zeros(128, dtype=complex)
    for address in range(est.BINS):
        folded[est.address_bin(address) % 128] += product[address]
    return np.fft.ifft(folded)[0].real


def mu_matches_centre_tap(mu, w, g):
    return abs(mu / 16384.0 - centre_tap(w, g)) < 2e-3


def lmmse_pair_weights(g, sigma2):
    """Float G^H (G G^H + sigma^2 I)^-1 for every pair, g of shape (L, 256) by address."""
    w = np.zeros_like(g)
    for pair in range(est.PAIRS):
        columns = g[:, 2 * pair : 2 * pair + 2].T
        matrix = columns @ columns.conj().T + sigma2 * np.eye(2)
        w[:, 2 * pair : 2 * pair + 2] = columns.conj().T @ np.linalg.inv(matrix)
    return w


def per_bin_weights(g, sigma2):
    """The rejected form: one denominator per bin instead of per pair."""
    return g.conj() / (np.abs(g) ** 2 + sigma2)


def weights_match(w, reference):
    return np.max(np.abs(w - reference)) < 4e-3 * np.max(np.abs(reference))


def test_reciprocal_accuracy():
    rng = np.random.default_rng(3)
    values = np.concatenate([rng.integers(1, 1 << 32, 2000), [1, 2, 3, 1 << 31, (1 << 32) - 1]])
    for value in values:
        r, shift = est.reciprocal(int(value))
        approximation = r * 2.0 ** (shift - 47)
        assert abs(approximation * value - 1.0) < 2.0**-13


def test_reciprocal_check_rejects_table_only():
    rng = np.random.default_rng(3)
    worst = 0.0
    for value in rng.integers(1, 1 << 32, 500):
        shift = 32 - int(value).bit_length()
        d = (int(value) << shift) >> 16
        approximation = est.RECIP_TABLE[(d >> 9) & 63] * 2.0 ** (shift - 40)
        worst = max(worst, abs(approximation * int(value) - 1.0))
    assert worst > 2.0**-13


def test_config_value():
    assert est.config_value(0x0123) == 0x123
    assert est.config_value(0xF001) == 1 << 15
    assert est.config_value(est.config_word(1e6)) == pytest.approx(1e6, rel=1e-3)


def test_channel_estimate_follows_channel():
    result = frame(noise_rms=0.5, delta=est.config_word(4096.0 * 4.0))
    h = as_complex(result["h"]) / 128.0
    response = channel_response()
    tables = result["tables"]
    b = spectra(result["bits"], 1)[0]
    frequencies = [est.address_bin(a) for a in range(est.BINS)]
    pilot = np.array([tables[0][f] / 8192.0 * b[f % 128] for f in frequencies])
    shrink = np.abs(pilot) ** 2 / (np.abs(pilot) ** 2 + 4.0)
    expected = NOMINAL_GAIN * response[frequencies] * shrink
    strong = np.abs(pilot) > 8.0
    assert np.count_nonzero(strong) > 64
    assert np.max(np.abs(h - expected)[strong]) < 0.01 * NOMINAL_GAIN


def test_mu_is_centre_tap():
    result = frame()
    w = as_complex(result["w"], 0)
    g = as_complex(result["g"], 0)
    assert mu_matches_centre_tap(result["mu"][0], w, g)


def test_mu_check_rejects_mean_over_bins():
    result = frame()
    w = as_complex(result["w"], 0)
    g = as_complex(result["g"], 0)
    wrong_mu = 16384.0 * np.sum((w * g).real) / (W_UNIT * G_UNIT) / 256.0
    assert not mu_matches_centre_tap(wrong_mu, w, g)


def test_pair_weights_are_lmmse_one_component():
    result = frame(noise_rms=60.0)
    g = as_complex(result["g"], 0)[np.newaxis, :] / G_UNIT
    w = as_complex(result["w"], 0)[np.newaxis, :] / W_UNIT
    sigma2 = est.config_value(result["sigma2"]) / G_UNIT**2
    assert weights_match(w, lmmse_pair_weights(g, sigma2))


def test_lmmse_check_rejects_per_bin_denominator():
    result = frame(noise_rms=60.0)
    g = as_complex(result["g"], 0)[np.newaxis, :] / G_UNIT
    sigma2 = est.config_value(result["sigma2"]) / G_UNIT**2
    assert not weights_match(per_bin_weights(g, sigma2), lmmse_pair_weights(g, sigma2))


def review_case_channels(unit=4096):
    g_re = np.zeros((2, est.BINS), dtype=np.int64)
    g_im = np.zeros((2, est.BINS), dtype=np.int64)
    g_re[0, 0::2] = unit
    g_re[1, :] = unit
    return g_re, g_im


def test_two_components_review_case():
    g_re, g_im = review_case_channels()
    w_re, w_im = est.pair_weights(g_re, g_im, est.config_word(1), num_components=2)
    scale = 4096 / G_UNIT / W_UNIT
    assert np.allclose(w_re[0, 0::2] * scale, 1.0, atol=1e-3)
    assert np.allclose(w_re[0, 1::2] * scale, -1.0, atol=1e-3)
    assert np.allclose(w_im * scale, 0.0, atol=1e-3)


def test_review_case_rejects_scalar_denominator():
    g_re, g_im = review_case_channels()
    g = (g_re + 1j * g_im) / G_UNIT
    denominator = np.sum(np.abs(g[:, 0::2]) ** 2 + np.abs(g[:, 1::2]) ** 2, axis=0)
    scalar = g[0].conj() / np.repeat(denominator, 2)
    assert not np.allclose(scalar * 64.0, lmmse_pair_weights(g, 1e-9)[0] * 64.0, atol=1e-3)


def test_pair_weights_are_lmmse_two_components():
    result = frame(num_components=2, noise_rms=60.0)
    g = as_complex(result["g"]) / G_UNIT
    w = as_complex(result["w"]) / W_UNIT
    sigma2 = est.config_value(result["sigma2"]) / G_UNIT**2
    assert weights_match(w, lmmse_pair_weights(g, sigma2))
    for k in range(2):
        assert mu_matches_centre_tap(result["mu"][k], w[k] * W_UNIT, g[k] * G_UNIT)


def test_channel_stream_order_and_saturation():
    result = frame()
    h_re, h_im = result["h"]
    words = est.channel_stream(h_re, h_im, result["tables"])
    assert len(words) == 256
    g_re, g_im = result["g"]
    for index in (0, 1, 2, 77, 255):
        f_prime, side = index >> 1, index & 1
        address = est.pair_addresses(f_prime)[side]
        re, im = fixed.unpack_complex(words[index] & ((1 << 28) - 1), 14)
        assert re == fixed.saturate(g_re[0, address], 14)
        assert im == fixed.saturate(g_im[0, address], 14)
