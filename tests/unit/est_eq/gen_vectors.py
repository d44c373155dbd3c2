"""Vectors for the estimator and equalizer bench, from the reference model.

Writes hex files into the output folder.
With --corrupt one expected weight is altered, so the bench must fail. With
--corrupt sigma2, delta-early, delta-late or pilot-bits the expectation of that
operation is taken from the value that the bench writes while it runs, in
place of the value at its start.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model" / "tests"))

from nopal_model import eq, est, fixed, modem  # noqa: E402
from test_est import pilot_engine_output, received_spectrum  # noqa: E402


def word32(re, im):
    return fixed.pack_complex(int(re), int(im), 16)


def write(folder, name, values, digits):
    with open(folder / name, "w") as handle:
        for value in values:
            handle.write(f"{int(value):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--noise", type=float, default=20.0)
    parser.add_argument("--corrupt", nargs="?", const="weight",
                        choices=("weight", "sigma2", "delta-early", "delta-late", "pilot-bits"))
    parser.add_argument("--components", type=int, choices=(1, 2), default=1)
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    count = args.components
    tables = modem.pulse_table(count)
    bits = modem.pilot_bits()
    sigma2 = est.config_word(4096.0 * args.noise**2 / 128.0)
    delta = est.config_word(4096.0 * 0.01)
    write(folder, "pilot_bits.hex", [modem.bits_to_word(bits)], 32)
    write(folder, "config.hex", [sigma2, delta], 4)

    # configuration written while an operation runs: SIGMA2 in the sweep, then DELTA at the start
    # of the early and late initializations and the DELTA written in each
    sigma2_new = est.config_word(4096.0 * (2.0 * args.noise) ** 2 / 128.0)
    deltas = [est.config_word(4096.0 * value) for value in (0.05, 0.5, 0.02, 0.2)]
    write(folder, "changes.hex", [sigma2_new] + deltas, 4)

    # The new pilot differs in bits 64 to 125 only. Bits 126 and 127 are taken at init_start, so a
    # feed that follows the register from a change before symbol 64 on is this pilot's feed.
    bits_new = bits.copy()
    bits_new[64:126] ^= 1
    write(folder, "pilot_bits_new.hex", [modem.bits_to_word(bits_new)], 32)

    # init
    feed = [word32(r, i) for r, i in zip(*est.pilot_feed(bits, count))]
    feed_new = [word32(r, i) for r, i in zip(*est.pilot_feed(bits_new, count))]
    write(folder, "pilot_feed.hex", feed_new if args.corrupt == "pilot-bits" else feed, 8)
    write(folder, "pilot_feed_new.hex", feed_new, 8)
    pilot_re, pilot_im = pilot_engine_output(bits, count)
    write(folder, "pilot_out.hex", [word32(r, i) for r, i in zip(pilot_re, pilot_im)], 8)
    rp_re, rp_im = est.init_reciprocal(pilot_re, pilot_im, tables, delta, count)
    write(folder, "rp.hex", [word32(r, i) for r, i in zip(rp_re, rp_im)], 8)

    # Rp of the early and the late initialization, for DELTA at init_start and as written later
    early, early_new, late, late_new = (
        [word32(r, i) for r, i in zip(*est.init_reciprocal(pilot_re, pilot_im, tables, word, count))] for word in deltas
    )
    write(folder, "rp_early.hex", early_new if args.corrupt == "delta-early" else early, 8)
    write(folder, "rp_early_new.hex", early_new, 8)
    write(folder, "rp_late.hex", late_new if args.corrupt == "delta-late" else late, 8)
    write(folder, "rp_late_new.hex", late_new, 8)

    # pilot sweep
    y_re, y_im = received_spectrum(bits, tables, args.noise, rng, count)
    write(folder, "y_pilot.hex", [word32(r, i) for r, i in zip(y_re, y_im)], 8)
    sweep = est.pilot_sweep(y_re, y_im, rp_re, rp_im, tables, sigma2, count)
    h_re, h_im = sweep["h"]
    w_re, w_im = sweep["w"]
    write(folder, "h.hex", [word32(r, i) for r, i in zip(h_re, h_im)], 8)

    def weight_words(w_re, w_im):
        words = [word32(w_re[0][a], w_im[0][a]) for a in range(256)]
        if count == 2:
            words = [word | (word32(w_re[1][a], w_im[1][a]) << 32) for a, word in enumerate(words)]
        return words

    weights = weight_words(w_re, w_im)
    weights_new = weight_words(*est.pilot_sweep(y_re, y_im, rp_re, rp_im, tables, sigma2_new, count)["w"])
    if args.corrupt == "weight":
        weights[77] ^= 1 << (32 * (count - 1))
    write(folder, "w.hex", weights_new if args.corrupt == "sigma2" else weights, 16)
    write(folder, "w_sigma2.hex", weights_new, 16)
    write(folder, "mu.hex", sweep["mu"], 4)
    write(folder, "chan.hex", est.channel_stream(h_re, h_im, tables, count), 14)

    # data block, pass 1 and pass 2
    data_bits = rng.integers(0, 2, 128)
    d_re, d_im = received_spectrum(data_bits, tables, args.noise, rng, count)
    write(folder, "y_data.hex", [word32(r, i) for r, i in zip(d_re, d_im)], 8)
    a_re, a_im = eq.pass_sweep(d_re, d_im, w_re, w_im, None, count)
    write(folder, "eq1.hex", [word32(r, i) for r, i in zip(a_re, a_im)], 8)
    parts = rng.integers(-8192, 8192, (128, 4))
    parts[5] = [8191, -8192, -8192, 8191]
    interference = [fixed.pack_complex(p[0], p[1], 14) | (fixed.pack_complex(p[2], p[3], 14) << 28) for p in parts]
    write(folder, "if.hex", interference, 14)
    b_re, b_im = eq.pass_sweep(d_re, d_im, w_re, w_im, interference, count)
    write(folder, "eq2.hex", [word32(r, i) for r, i in zip(b_re, b_im)], 8)

    # symbol-by-symbol block: the pass-1 inverse as the engine gives it
    symbols = np.fft.ifft(a_re[0::2] + 1j * a_im[0::2])
    engine_re = rng.integers(-32768, 32768, 256)
    engine_im = rng.integers(-32768, 32768, 256)
    for i in range(128):
        m = fixed.bitrev7(i)
        engine_re[2 * i] = int(np.floor(symbols[m].real + 0.5))
        engine_im[2 * i] = int(np.floor(symbols[m].imag + 0.5))
    engine_re[0] = 32767
    engine_re[2 * fixed.bitrev7(1)] = 32767
    write(folder, "sbs_out.hex", [word32(r, i) for r, i in zip(engine_re, engine_im)], 8)
    llr = eq.decisions(*eq.decision_store(engine_re, engine_im))
    write(folder, "llr.hex", [fixed.to_unsigned(v, 16) for v in llr], 4)


if __name__ == "__main__":
    main()
