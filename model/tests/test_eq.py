import numpy as np

from nopal_model import eq, est, fixed, modem
from test_est import frame, received_spectrum

SYMBOL_SCALE = 256.0


def equalized_symbols(out_re, out_im, k=0):
    """What the engine's inverse gives for component k, as floats (DFT over 128)."""
    a = out_re[k::2] + 1j * out_im[k::2]
    return np.fft.ifft(a)


def data_block(result, seed=5, noise_rms=0.5):
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, 128)
    y_re, y_im = received_spectrum(bits, result["tables"], noise_rms, rng)
    return bits, y_re, y_im


def symbol_error(out, bits):
    rho0 = modem.block_pseudo_symbols(bits)[0]
    return np.sqrt(np.mean(np.abs(out / SYMBOL_SCALE - rho0) ** 2))


def test_pass1_recovers_pseudo_symbols():
    result = frame(noise_rms=0.5)
    bits, y_re, y_im = data_block(result)
    w_re, w_im = result["w"]
    out_re, out_im = eq.pass_sweep(y_re, y_im, w_re, w_im)
    assert np.all(out_re[1::2] == 0) and np.all(out_im[1::2] == 0)
    assert symbol_error(equalized_symbols(out_re, out_im), bits) < 0.05


def test_pass1_check_rejects_one_bin_of_the_pair():
    result = frame(noise_rms=0.5)
    bits, y_re, y_im = data_block(result)
    w_re, w_im = result["w"]
    w_re = w_re.copy()
    w_im = w_im.copy()
    w_re[:, 1::2] = 0
    w_im[:, 1::2] = 0
    out_re, out_im = eq.pass_sweep(y_re, y_im, w_re, w_im)
    assert symbol_error(equalized_symbols(out_re, out_im), bits) > 0.05


def test_pass2_subtracts_interference():
    result = frame(noise_rms=0.5)
    _, y_re, y_im = data_block(result)
    w_re, w_im = result["w"]
    rng = np.random.default_rng(9)
    parts = rng.integers(-3000, 3000, (128, 4))
    words = [fixed.pack_complex(p[0], p[1], 14) | (fixed.pack_complex(p[2], p[3], 14) << 28) for p in parts]
    cleaned_re = y_re.copy()
    cleaned_im = y_im.copy()
    for f_prime in range(128):
        for side, address in enumerate(est.pair_addresses(f_prime)):
            cleaned_re[address] -= parts[f_prime, 2 * side]
            cleaned_im[address] -= parts[f_prime, 2 * side + 1]
    with_bus = eq.pass_sweep(y_re, y_im, w_re, w_im, words)
    direct = eq.pass_sweep(cleaned_re, cleaned_im, w_re, w_im)
    assert np.array_equal(with_bus[0], direct[0]) and np.array_equal(with_bus[1], direct[1])


def decisions_of_block(result, bits, y_re, y_im, swap=False):
    w_re, w_im = result["w"]
    out_re, out_im = eq.pass_sweep(y_re, y_im, w_re, w_im)
    a0 = equalized_symbols(out_re, out_im)
    engine_re = np.zeros(256, dtype=np.int64)
    engine_im = np.zeros(256, dtype=np.int64)
    for i in range(128):
        symbol = fixed.bitrev7(i)
        engine_re[2 * i] = int(round(a0[symbol].real))
        engine_im[2 * i] = int(round(a0[symbol].imag))
    if swap:
        engine_re, engine_im = engine_im, engine_re
    return eq.decisions(*eq.decision_store(engine_re, engine_im))


def test_decisions_follow_bits():
    result = frame(noise_rms=0.5)
    bits, y_re, y_im = data_block(result)
    llr = decisions_of_block(result, bits, y_re, y_im)
    assert np.array_equal((llr < 0).astype(np.int64), bits)
    assert np.min(np.abs(llr)) > 200


def test_decision_check_rejects_swapped_parts():
    result = frame(noise_rms=0.5)
    bits, y_re, y_im = data_block(result)
    llr = decisions_of_block(result, bits, y_re, y_im, swap=True)
    assert not np.array_equal((llr < 0).astype(np.int64), bits)
