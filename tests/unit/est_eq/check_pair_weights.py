"""Two-component pair weights of the model against the floating-point LMMSE solution.

Random channels over the whole 16-bit range of G, a third of them with nearly
singular pairs, and SIGMA2 from zero to its largest values. A weight passes
when it is within one LSB plus 2^-10 of the pair's largest weight. With
--zero-sigma2 the model is given a SIGMA2 of zero (the zero-forcing solution),
which the check must reject.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from nopal_model import est  # noqa: E402

TRIALS = 60


def channels(rng, trial):
    gain = 2.0 ** rng.uniform(2.0, 14.5)
    g = (rng.normal(size=(2, est.BINS)) + 1j * rng.normal(size=(2, est.BINS))) * gain / 2.0
    if trial % 3 == 0:
        ratio = g[1, 0::2] / g[0, 0::2]
        spread = 10.0 ** rng.uniform(-5.0, -1.0)
        g[1, 1::2] = g[0, 1::2] * ratio * (1.0 + spread * rng.normal(size=est.PAIRS))
    g_re = np.clip(np.round(g.real), -32768, 32767).astype(np.int64)
    g_im = np.clip(np.round(g.imag), -32768, 32767).astype(np.int64)
    return g_re, g_im


def reference(g_re, g_im, sigma2):
    g = g_re + 1j * g_im
    w = np.zeros_like(g)
    for pair in range(est.PAIRS):
        columns = g[:, 2 * pair : 2 * pair + 2].T
        matrix = columns @ columns.conj().T + sigma2 * np.eye(2)
        w[:, 2 * pair : 2 * pair + 2] = columns.conj().T @ np.linalg.pinv(matrix)
    return w * 2.0**24


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--zero-sigma2", action="store_true")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    worst = 0.0
    checked = 0
    for trial in range(TRIALS):
        g_re, g_im = channels(rng, trial)
        word = est.config_word(2.0 ** rng.uniform(-1.0, 27.0)) if trial % 5 else 0
        sigma2 = est.config_value(word)
        if args.zero_sigma2:
            w_re, w_im = est.pair_weights(g_re, g_im, word & 0xF000, num_components=2)
        else:
            w_re, w_im = est.pair_weights(g_re, g_im, word, num_components=2)
        exact = reference(g_re, g_im, sigma2)
        for pair in range(est.PAIRS):
            columns = slice(2 * pair, 2 * pair + 2)
            target = exact[:, columns]
            largest = np.max(np.abs(target))
            if largest > 30000.0:
                continue
            got = w_re[:, columns] + 1j * w_im[:, columns]
            error = np.max(np.abs(got - target))
            worst = max(worst, error / (1.0 + largest / 1024.0))
            checked += 1

    print(f"{checked} pairs, worst error {worst:.3f} of the allowance")
    if checked < TRIALS * est.PAIRS // 2 or worst > 1.0:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
