#!/usr/bin/env python3
"""Writes the region testbench's stimulus and expected words from the model."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from nopal_model import det, ic, modem  # noqa: E402
from nopal_model.fixed import bitrev7, quantize, round_shift, saturate, to_unsigned  # noqa: E402

# noise per part at unit scale, mu0, mu1 and llr_scale of each block
BLOCKS = [
    (0.15, 15400, 9000, 96),
    (0.60, 12000, 7000, 40),
    (0.0, 16384, 16384, 255),
    (2.50, 15400, 9000, 200),
]


def complex_word(real, imag, bits=14):
    return to_unsigned(int(real), bits) | (to_unsigned(int(imag), bits) << bits)


def pair_word(low, high):
    return low | (high << 28)


def write_hex(path, words, digits):
    path.write_text("".join(f"{w:0{digits}x}\n" for w in words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--components", type=int, default=1, choices=(1, 2))
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of each expected stream")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    files = {name: [] for name in ("pass1", "pass2", "spectra", "channel", "soft_mean", "interference", "llr", "params")}
    count = args.components
    for noise, mu0, mu1, llr_scale in BLOCKS:
        bits = rng.integers(0, 2, det.SYMBOLS)
        symbols = modem.block_pseudo_symbols(bits)
        mu = (mu0, mu1 if count > 1 else 0)

        def noisy():
            parts = []
            for k in range(2):
                value = mu[k] / 16384.0 * symbols[k]
                value = value + noise * (rng.standard_normal(det.SYMBOLS) + 1j * rng.standard_normal(det.SYMBOLS))
                parts.append((quantize(value.real, det.DETIN_UNIT, 14), quantize(value.imag, det.DETIN_UNIT, 14)))
            return parts

        a_pass1 = noisy()
        no_means = (np.zeros(det.SYMBOLS, dtype=np.int64),) * 4
        _, means = det.detect(a_pass1[0], a_pass1[1], no_means, mu, llr_scale, False, count)

        # residual after a perfect cancellation of the soft means
        fresh = noisy()
        a_pass2 = [tuple(saturate(fresh[k][i] - round_shift(mu[k] * means[2 * k + i], det.MU_SHIFT), 14)
                         for i in range(2)) for k in range(2)]
        llr, _ = det.detect(a_pass2[0], a_pass2[1], means, mu, llr_scale, True, count)

        s_parts = []
        for k in range(2):
            spectrum = np.fft.fft(means[2 * k] + 1j * means[2 * k + 1]) * 64 / 128
            s_parts.append((quantize(spectrum.real, 1, 14), quantize(spectrum.imag, 1, 14)))
        g_re = rng.integers(-3000, 3001, (2, 256))
        g_im = rng.integers(-3000, 3001, (2, 256))
        g_re[:, :4] = [8191, -8192, 8191, -8192]
        s_re = np.array([p[0] for p in s_parts])
        s_im = np.array([p[1] for p in s_parts])
        i_re, i_im = ic.interference(g_re[:count], g_im[:count], s_re[:count], s_im[:count], count)

        def pair(parts, m):
            return pair_word(complex_word(parts[0][0][m], parts[0][1][m]), complex_word(parts[1][0][m], parts[1][1][m]))

        for i in range(det.SYMBOLS):
            m = bitrev7(i)
            files["pass1"].append(pair(a_pass1, m))
            files["pass2"].append(pair(a_pass2, m))
            files["spectra"].append(pair(s_parts, m))
        for f in range(128):
            for b in (f, f + 128):
                files["channel"].append(pair_word(complex_word(g_re[0][b], g_im[0][b]), complex_word(g_re[1][b], g_im[1][b])))
            files["interference"].append(pair_word(complex_word(i_re[f], i_im[f]), complex_word(i_re[f + 128], i_im[f + 128])))
        for m in range(det.SYMBOLS):
            files["soft_mean"].append(pair_word(complex_word(means[0][m], means[1][m]), complex_word(means[2][m], means[3][m])))
            files["llr"].append(to_unsigned(int(llr[m]), 16))
        files["params"].append((mu1 << 24) | (mu0 << 8) | llr_scale)

    if args.corrupt:
        for name, index in (("soft_mean", 5), ("interference", 300), ("llr", 400)):
            files[name][index] ^= 1
    digits = {"llr": 4, "params": 10}
    for name, words in files.items():
        write_hex(args.out / f"{name}.hex", words, digits.get(name, 14))
    write_hex(args.out / "blocks.hex", [len(BLOCKS)], 2)


if __name__ == "__main__":
    main()
