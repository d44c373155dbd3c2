import pathlib
import re

import numpy as np
import pytest

from nopal_model import modem

ROOT = pathlib.Path(__file__).resolve().parents[2]


def identity_error(levels, initial):
    alpha = modem.precode(levels)
    theta = modem.phase_states(alpha, initial)
    rho0 = modem.pseudo_symbols(levels)[0]
    return np.max(np.abs(np.exp(1j * theta) - rho0))


def test_pseudo_symbol_identity():
    rng = np.random.default_rng(21)
    levels = modem.bits_to_levels(rng.integers(0, 2, 5000))
    assert identity_error(levels, modem.INITIAL_PHASE) < 1e-9

    # a quarter turn off must be caught
    assert identity_error(levels, modem.INITIAL_PHASE + np.pi / 2) > 1.0


def test_rho1_on_axes_where_alpha_nonzero():
    rng = np.random.default_rng(22)
    levels = modem.bits_to_levels(rng.integers(0, 2, 2000))
    alpha = modem.precode(levels)
    rho0, rho1 = modem.pseudo_symbols(levels)
    assert np.all(rho1[alpha == 0] == 0)
    moving = rho1[alpha != 0]
    assert np.allclose(np.abs(moving), 1.0)
    assert np.all((moving.real == 0) | (moving.imag == 0))

    # rho1 is the mid-phase between rho0(m-1) and rho0(m)
    inner = (alpha != 0) & (np.arange(len(levels)) > 0)
    midpoint = (np.roll(rho0, 1) + rho0)[inner]
    assert np.allclose(rho1[inner], midpoint / np.abs(midpoint))


def test_modulator_phase_at_rest():
    """After a run of equal bits the phase settles on rho0, the pulse being over."""
    levels = np.array([1, -1, -1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1])
    signal = modem.modulate(levels)
    rho0 = modem.pseudo_symbols(levels)[0]
    assert abs(signal[-1] - rho0[-1]) < 1e-6
    assert abs(signal[-1] - rho0[2]) > 0.5


def pam_capture(pulses, seed, count, shift=0):
    rng = np.random.default_rng(seed)
    levels = modem.bits_to_levels(rng.integers(0, 2, 8000))
    signal = modem.modulate(levels)
    rho = modem.pseudo_symbols(levels)[:count]
    full = [np.roll(np.pad(modem.symmetric_pulse(p), (0, 1)), shift)[:-1] for p in pulses]
    model = modem.pam_synthesis(rho, full, len(signal))
    inner = slice(100, -100)
    residual = np.sum(np.abs(signal[inner] - model[inner]) ** 2)
    return 1.0 - residual / np.sum(np.abs(signal[inner]) ** 2)


@pytest.mark.parametrize("count, floor", [(1, 0.975), (2, 0.984)])
def test_pam_residual(count, floor):
    captured = pam_capture(modem.pulses(count), seed=99, count=count)
    print(f"{count} component(s): captured {captured:.5f}")
    assert captured > floor
    assert abs(captured - modem.captured_energy(count)) < 0.002

    # pulses one sample late must miss the floor
    assert pam_capture(modem.pulses(count), seed=99, count=count, shift=1) < floor


def block_window_residuals(window_delay):
    """Worst residual of the cyclic L = 1 model in the middle and in the last 16 samples of a window."""
    rng = np.random.default_rng(5)
    blocks = [rng.integers(0, 2, modem.BLOCK_BITS) for _ in range(6)]
    saved = modem.WINDOW_DELAY
    modem.WINDOW_DELAY = window_delay
    try:
        samples = modem.transmit(blocks)
    finally:
        modem.WINDOW_DELAY = saved
    full = modem.symmetric_pulse(modem.pulses(1)[0])
    half = len(full) // 2
    pulse = np.zeros(modem.BLOCK_SAMPLES)
    pulse[: half + 1] = full[half:]
    pulse[-half:] = full[:half]
    delay = np.exp(-2j * np.pi * np.arange(modem.BLOCK_SAMPLES) * window_delay / modem.BLOCK_SAMPLES)
    middle = 0.0
    tail = 0.0
    for b in range(1, 5):
        window = modem.strip_prefix(samples, b)
        spread = np.zeros(modem.BLOCK_SAMPLES, dtype=complex)
        spread[::2] = modem.block_pseudo_symbols(blocks[b])[0]
        model = np.fft.ifft(np.fft.fft(spread) * np.fft.fft(pulse) * delay)
        error = np.abs(window - model) ** 2
        middle = max(middle, np.mean(error[16:-16]))
        tail = max(tail, np.mean(error[-16:]))
    return middle, tail


def test_block_window_is_cyclic():
    middle, tail = block_window_residuals(modem.WINDOW_DELAY)
    print(f"cyclic model residual: middle {middle:.4f}, last 16 samples {tail:.4f}")
    assert middle < 1.0 - modem.captured_energy(1) + 0.003
    assert tail < middle + 0.005

    # without the delay the end of each block sees the next block's prefix
    middle, tail = block_window_residuals(0)
    assert tail > 2 * middle


def table_from_rtl(text, name, generate_block):
    section = text.split(f"begin : {generate_block}")[1].split("end else begin")[0] if generate_block == "g_one" else text.split(f"begin : {generate_block}")[1]
    values = {}
    for index, negative, magnitude in re.findall(rf"8'd(\d+): {name} <= (-?)16'sd(\d+);", section):
        values[int(index)] = -int(magnitude) if negative else int(magnitude)
    return np.array([values[index] for index in range(modem.FFT_SIZE // 2 + 1)])


def rtl_table_matches(tables):
    text = (ROOT / "rtl" / "nopal_pulse_table.sv").read_text()
    half = modem.FFT_SIZE // 2 + 1
    checks = [
        np.array_equal(table_from_rtl(text, "p0", "g_one"), tables[1][0][:half]),
        np.array_equal(table_from_rtl(text, "p0", "g_two"), tables[2][0][:half]),
        np.array_equal(table_from_rtl(text, "p1", "g_two"), tables[2][1][:half]),
    ]
    return all(checks)


def test_pulse_table():
    tables = {count: modem.pulse_table(count) for count in (1, 2)}
    bins = np.arange(modem.FFT_SIZE)
    for count, parts in tables.items():
        for table in parts:
            assert np.array_equal(table, table[(-bins) % modem.FFT_SIZE])
            exact = modem.pulse_spectrum(modem.pulses(count)[0]) if table is parts[0] else None
            if exact is not None:
                assert np.max(np.abs(table / 2.0**modem.PULSE_TABLE_FRACTION - exact)) <= 2.0 ** -modem.PULSE_TABLE_FRACTION
    assert rtl_table_matches(tables)

    # one changed entry must be caught
    broken = {count: [t.copy() for t in parts] for count, parts in tables.items()}
    broken[1][0][40] += 1
    assert not rtl_table_matches(broken)


def test_pilot_flatness():
    score = modem.pilot_flatness(modem.pilot_bits())
    print(f"pilot flatness {score:.4f}")
    assert score > 0.2

    # a constant pattern has a spectrum with deep nulls
    assert modem.pilot_flatness(np.zeros(modem.BLOCK_BITS, dtype=np.int64)) < 0.01
