import numpy as np
import pytest

from nopal_model import det, modem
from nopal_model.fixed import quantize

AMPLITUDE = det.DETIN_UNIT


def detector_input(bits, mu=(0.94, 0.9), noise=0.0, seed=1, num_components=1):
    """Equalizer outputs a_k(m) at 256 per unit for the given bits."""
    rng = np.random.default_rng(seed)
    rho0, rho1 = modem.block_pseudo_symbols(bits)
    symbols = [rho0, rho1]
    parts = []
    for k in range(2):
        value = mu[k] * symbols[k] if k < num_components else np.zeros(det.SYMBOLS, dtype=complex)
        value = value + noise * (rng.standard_normal(det.SYMBOLS) + 1j * rng.standard_normal(det.SYMBOLS))
        parts.append((quantize(value.real, AMPLITUDE, det.DETIN_BITS),
                      quantize(value.imag, AMPLITUDE, det.DETIN_BITS)))
    return parts


def zero_soft_means():
    zero = np.zeros(det.SYMBOLS, dtype=np.int64)
    return zero, zero, zero, zero


def check_signs(llr, bits):
    decided = (np.asarray(llr) < 0).astype(np.int64)
    wrong = np.flatnonzero(decided != np.asarray(bits))
    assert wrong.size == 0, f"LLR sign differs from the bit at symbols {wrong.tolist()}"


def check_soft_means(soft_mean, bits, num_components, tolerance=2):
    rho0, rho1 = modem.block_pseudo_symbols(bits)
    expected = [rho0.real, rho0.imag, rho1.real, rho1.imag][:2 * num_components]
    for got, want in zip(soft_mean, expected):
        error = np.abs(np.asarray(got) - det.SOFT_MEAN_UNIT * want)
        assert error.max() <= tolerance, f"soft mean off by {error.max():.1f} at {int(error.argmax())}"


@pytest.fixture
def bits():
    return np.random.default_rng(7).integers(0, 2, det.SYMBOLS)


@pytest.mark.parametrize("num_components", [1, 2])
def test_noiseless_llr_signs(bits, num_components):
    a0, a1 = detector_input(bits, num_components=num_components)
    llr, _ = det.detect(a0, a1, zero_soft_means(), (15400, 14746), 64, False, num_components)
    check_signs(llr, bits)


@pytest.mark.parametrize("num_components", [1, 2])
def test_confident_soft_means(bits, num_components):
    a0, a1 = detector_input(bits, num_components=num_components)
    _, soft_mean = det.detect(a0, a1, zero_soft_means(), (15400, 14746), 255, False, num_components)
    check_soft_means(soft_mean, bits, num_components)


@pytest.mark.parametrize("num_components", [1, 2])
def test_pass2_adds_soft_means_back(bits, num_components):
    mu = (0.94, 0.9)
    mu_word = (round(mu[0] * 16384), round(mu[1] * 16384))
    a0, a1 = detector_input(bits, mu=mu, num_components=num_components)
    _, soft_mean = det.detect(a0, a1, zero_soft_means(), mu_word, 255, False, num_components)
    # the residual of a perfect cancellation holds no own symbol
    zero = np.zeros(det.SYMBOLS, dtype=np.int64)
    llr, _ = det.detect((zero, zero), (zero, zero), soft_mean, mu_word, 64, True, num_components)
    check_signs(llr, bits)


def test_float_reference_agrees(bits):
    rng = np.random.default_rng(3)
    rho0, _ = modem.block_pseudo_symbols(bits)
    z = 0.94 * rho0 + 0.25 * (rng.standard_normal(det.SYMBOLS) + 1j * rng.standard_normal(det.SYMBOLS))
    llr_float, mean0, _ = det.maxlog_float(z[np.newaxis, :], 2 * 0.94 / 0.125)
    a0 = (quantize(z.real, AMPLITUDE, 14), quantize(z.imag, AMPLITUDE, 14))
    zero = np.zeros(det.SYMBOLS, dtype=np.int64)
    llr, _ = det.detect(a0, (zero, zero), zero_soft_means(), (15400, 0), 64, False, 1)
    assert np.array_equal(np.sign(llr), np.sign(np.round(llr_float, 6)))
    check_signs(llr_float, bits)
    assert np.allclose(mean0.real[llr_float > 20], np.real(rho0)[llr_float > 20], atol=0.02)


def unbounded_raw_llr(metrics):
    """The same recursions in unbounded integers with normalization."""
    alpha = np.zeros((det.SYMBOLS, det.STATES), dtype=np.int64)
    current = np.zeros(det.STATES, dtype=np.int64)
    for m in range(det.SYMBOLS):
        alpha[m] = current
        current = np.array([max(current[2 * (t & 1) + k] + metrics[m][2 * (t & 1) + k, t >> 1] for k in range(2))
                            for t in range(det.STATES)])
    beta = np.zeros(det.STATES, dtype=np.int64)
    raw = np.zeros(det.SYMBOLS, dtype=np.int64)
    for m in range(det.SYMBOLS - 1, -1, -1):
        best = [max(alpha[m][s] + metrics[m][s, b] + beta[det.next_state(s, b)] for s in range(det.STATES))
                for b in range(2)]
        raw[m] = best[0] - best[1]
        beta = np.array([max(metrics[m][s, b] + beta[det.next_state(s, b)] for b in range(2))
                         for s in range(det.STATES)])
    return raw, np.abs(alpha).max()


@pytest.mark.parametrize("num_components", [1, 2])
def test_modulo_metrics_match_unbounded(num_components):
    """Saturated random inputs drive the metrics through many wraps."""
    rng = np.random.default_rng(11)
    limit = 1 << (det.metric_part_bits(num_components) - 1)
    parts = rng.choice([-limit, limit - 1], size=(4, det.SYMBOLS))
    metrics = [det.branch_metrics(*(int(p) for p in parts[:, m]), m, num_components) for m in range(det.SYMBOLS)]
    alpha = det.forward(metrics)
    raw = det.backward(metrics, alpha)
    unbounded, largest = unbounded_raw_llr(metrics)
    assert largest >= 1 << (det.METRIC_BITS - 1)
    assert np.array_equal(raw, unbounded)


def test_checks_reject_wrong_input(bits):
    a0, a1 = detector_input(bits)
    llr, soft_mean = det.detect(a0, a1, zero_soft_means(), (15400, 0), 255, False, 1)
    flipped = bits.copy()
    flipped[5] ^= 1
    with pytest.raises(AssertionError):
        check_signs(llr, flipped)
    with pytest.raises(AssertionError):
        check_soft_means(soft_mean, flipped, 1)
