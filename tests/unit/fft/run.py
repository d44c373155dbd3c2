#!/usr/bin/env python3
"""Engine against the model, bit for bit, on a random mix of transforms."""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from nopal_model import fft  # noqa: E402
from nopal_model.fixed import from_unsigned  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
KIT_SRAM = KIT / "sg13g2_sram/verilog"
KIT_CELLS = KIT / "sg13g2_stdcell/verilog"
SOURCES = [
    KIT_CELLS / "sg13g2_udp.v",
    KIT_CELLS / "sg13g2_stdcell.v",
    ROOT / "rtl/nopal_pkg.sv",
    ROOT / "rtl/nopal_clock_gate.sv",
    ROOT / "rtl/nopal_cmul.sv",
    ROOT / "rtl/nopal_fft_butterfly.sv",
    ROOT / "rtl/nopal_fft_delay.sv",
    ROOT / "rtl/nopal_fft_track.sv",
    ROOT / "rtl/nopal_fft_twiddle.sv",
    ROOT / "rtl/nopal_fft.sv",
    ROOT / "rtl/nopal_sram_2p_256x32.sv",
    KIT_SRAM / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT_SRAM / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ROOT / "tests/unit/fft/fft_tb.sv",
]
PORT_LATENCY_LIMIT = 267
DRAIN = 300


def field(value, bits):
    return int(value) & ((1 << bits) - 1)


def random_words(rng, kind):
    if kind == "extreme":
        pick = [-32768, 32767, -32767, 0]
        return [rng.choice(pick) for _ in range(256)], [rng.choice(pick) for _ in range(256)]
    if kind == "full":
        return [rng.randint(-32768, 32767) for _ in range(256)], [rng.randint(-32768, 32767) for _ in range(256)]
    return [rng.randint(-8192, 8191) << 2 for _ in range(256)], [rng.randint(-8192, 8191) << 2 for _ in range(256)]


def soft_mean_word(rng):
    word = 0
    for part in range(4):
        word |= field(rng.randint(-127, 127), 14) << (14 * part)
    return word


def make_schedule(rng, count):
    """Transforms with their engine start cycle; gaps are zero in about half the cases."""
    transforms = []
    engine_start = 8
    for number in range(count):
        source = rng.choice(["rx", "eq", "sm", "pilot"])
        if number < 4:
            source = ["rx", "eq", "sm", "pilot"][number]
        eq_tag = rng.randint(0, 3)
        item = {"source": source, "start": engine_start}
        if source == "sm":
            words = [soft_mean_word(rng) for _ in range(128)]
            item["words"] = words
            item["re"], item["im"] = fft.soft_mean_inputs(words)
            item["tag"] = fft.SOURCE_SM
        else:
            item["re"], item["im"] = random_words(rng, rng.choice(["full", "full", "scaled", "extreme"]))
            item["tag"] = {"rx": fft.SOURCE_RX, "eq": fft.SOURCE_EQ | (eq_tag << 2), "pilot": fft.SOURCE_PILOT}[source]
        transforms.append(item)
        gap = 0 if rng.random() < 0.5 else rng.choice([1, 2, 5, 17, 100, 255, 256, 300])
        engine_start += 256 + gap
    return transforms, engine_start + DRAIN


def stimulus_words(transforms, cycles, reset_cycles):
    words = [1 << 162] * cycles
    for item in transforms:
        start = item["start"]
        if item["source"] == "sm":
            for i, word in enumerate(item["words"]):
                port = start - 1 + 2 * i
                words[port] |= (word << 70) | (1 << 126) | ((i == 0) << 127)
            continue
        for n in range(256):
            re = field(item["re"][n], 16)
            im = field(item["im"][n], 16)
            first = int(n == 0)
            if item["source"] == "rx":
                words[start + n] |= re | (im << 16) | (1 << 32) | (first << 33)
            elif item["source"] == "eq":
                words[start + n] |= (re << 34) | (im << 50) | (1 << 66) | (first << 67) | ((item["tag"] >> 2) << 68)
            else:
                words[start + n] |= (re << 128) | (im << 144) | (1 << 160) | (first << 161)
    for cycle in reset_cycles:
        words[cycle] &= ~(1 << 162)
    return words


def read_log(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        rows.append({
            "cycle": int(parts[0]),
            "valid": int(parts[1]),
            "first": int(parts[2]),
            "index": int(parts[3]),
            "tag": int(parts[4]),
            "re": from_unsigned(int(parts[5], 16), 16),
            "im": from_unsigned(int(parts[6], 16), 16),
            "eo_valid": int(parts[7]),
            "eo_first": int(parts[8]),
            "eo_kind": int(parts[9]),
            "eo_data": int(parts[10], 16),
        })
    return rows


def port_cycle(item):
    return item["start"] - 1 if item["source"] == "sm" else item["start"]


def visible_outputs(item, reset_cycle):
    """Outputs of a transform that leave before the reset cuts the pipeline."""
    if port_cycle(item) >= reset_cycle:
        return 256
    first = item["start"] + PORT_LATENCY_LIMIT
    return min(max(reset_cycle - first, 0), 256)


def check(transforms, rows, reset_cycle):
    errors = []
    latencies = {}
    by_cycle = {row["cycle"]: row for row in rows}
    firsts = [row["cycle"] for row in rows if row["first"]]
    expected_runs = [item for item in transforms if visible_outputs(item, reset_cycle) > 0]
    if len(firsts) != len(expected_runs):
        errors.append(f"{len(firsts)} output runs for {len(expected_runs)} transforms")
    valid_cycles = {row["cycle"] for row in rows if row["valid"]}
    eo_cycles = {row["cycle"] for row in rows if row["eo_valid"]}
    covered = set()
    covered_eo = set()

    for item, first in zip(expected_runs, firsts):
        port = port_cycle(item)
        visible = visible_outputs(item, reset_cycle)
        latencies.setdefault(item["source"], set()).add(first - port)
        inverse, pairs = fft.mode_of_tag(item["tag"])
        out_re, out_im = fft.transform(item["re"], item["im"], inverse, pairs)
        mismatches = 0
        for n in range(visible):
            row = by_cycle.get(first + n)
            covered.add(first + n)
            if row is None or not row["valid"]:
                errors.append(f"{item['source']} at {port}: no output {n}")
                break
            if row["index"] != n or row["tag"] != item["tag"] or row["first"] != (n == 0):
                errors.append(f"{item['source']} at {port}: output {n} marks index {row['index']} tag {row['tag']}")
                break
            if row["re"] != out_re[n] or row["im"] != out_im[n]:
                mismatches += 1
                if mismatches <= 3:
                    errors.append(f"{item['source']} at {port}: output {n} is {row['re']} {row['im']}, model {out_re[n]} {out_im[n]}")
        if mismatches:
            errors.append(f"{item['source']} at {port}: {mismatches} mismatches")

        words, kind = fft.engine_out_words(out_re, out_im, item["tag"])
        for i, word in enumerate(words[:visible // 2]):
            row = by_cycle.get(first + 2 * i + 2)
            covered_eo.add(first + 2 * i + 2)
            if row is None or not row["eo_valid"] or row["eo_data"] != word or row["eo_kind"] != kind or row["eo_first"] != (i == 0):
                errors.append(f"{item['source']} at {port}: engine-out word {i} wrong")
                break

    if valid_cycles - covered:
        errors.append(f"{len(valid_cycles - covered)} unexpected out_valid cycles")
    if eo_cycles - covered_eo:
        errors.append(f"{len(eo_cycles - covered_eo)} unexpected eo_valid cycles")
    return errors, latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--transforms", type=int, default=40)
    parser.add_argument("--build", default=str(ROOT / "build/fft"))
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    transforms, cycles = make_schedule(rng, args.transforms)

    # one reset with transforms in flight; their later outputs are lost
    reset_cycle = transforms[len(transforms) // 2]["start"] + 200
    for item in transforms:
        if reset_cycle - 2 <= port_cycle(item) < reset_cycle + 3:
            raise SystemExit("a transform starts during the reset")

    stimulus = build / f"stimulus_{args.seed}.hex"
    log = build / f"outputs_{args.seed}.txt"
    words = stimulus_words(transforms, cycles, [reset_cycle, reset_cycle + 1])
    stimulus.write_text("".join(f"{word:041x}\n" for word in words))

    binary = build / "obj/Vfft_tb"
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "--top-module", "fft_tb",
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
                    f"-I{KIT_CELLS}", "--Mdir", str(build / "obj"), "-o", "Vfft_tb",
                    *map(str, SOURCES)], check=True, stdout=subprocess.DEVNULL)
    subprocess.run([str(binary), f"+stimulus={stimulus}", f"+cycles={cycles}", f"+log={log}"],
                   check=True, stdout=subprocess.DEVNULL)

    errors, latencies = check(transforms, read_log(log), reset_cycle)
    counts = {}
    for item in transforms:
        counts[item["source"]] = counts.get(item["source"], 0) + 1
    print(f"seed {args.seed}: {len(transforms)} transforms {counts}, reset at cycle {reset_cycle}")
    for source, values in sorted(latencies.items()):
        print(f"  {source}: first port input to first output {sorted(values)} cycles")
    for source, values in latencies.items():
        limit = PORT_LATENCY_LIMIT + (1 if source == "sm" else 0)
        if len(values) != 1 or max(values) > limit:
            errors.append(f"{source} latency {sorted(values)} against {limit}")
    for error in errors[:20]:
        print("  " + error)
    print("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
