import numpy as np
import pytest

from nopal_model import ic


def random_inputs(num_components, seed=5, limit=8191):
    rng = np.random.default_rng(seed)
    g = rng.integers(-limit, limit + 1, (2, num_components, 256))
    s = rng.integers(-limit, limit + 1, (2, num_components, 128))
    return g, s


def check_against_float(got_re, got_im, g, s, num_components):
    exact = ic.interference_float(g[0] + 1j * g[1], s[0] + 1j * s[1])
    limit = (1 << 13) - 1
    want_re = np.clip(exact.real, -limit - 1, limit)
    want_im = np.clip(exact.imag, -limit - 1, limit)
    tolerance = 0.5 * num_components
    assert np.abs(got_re - want_re).max() <= tolerance
    assert np.abs(got_im - want_im).max() <= tolerance


@pytest.mark.parametrize("num_components", [1, 2])
def test_product_within_rounding(num_components):
    g, s = random_inputs(num_components, limit=1500)
    got_re, got_im = ic.interference(g[0], g[1], s[0], s[1], num_components)
    check_against_float(got_re, got_im, g, s, num_components)


@pytest.mark.parametrize("num_components", [1, 2])
def test_saturates_at_bus_width(num_components):
    g, s = random_inputs(num_components)
    got_re, got_im = ic.interference(g[0], g[1], s[0], s[1], num_components)
    assert got_re.max() == 8191 and got_re.min() == -8192
    check_against_float(got_re, got_im, g, s, num_components)


def test_check_rejects_wrong_input():
    g, s = random_inputs(1, limit=1500)
    got_re, got_im = ic.interference(g[0], g[1], s[0], s[1], 1)
    with pytest.raises(AssertionError):
        check_against_float(got_re, got_im, g, np.roll(s, 1, axis=-1), 1)
