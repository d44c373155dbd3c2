"""Decisions of the sbs case at 0x8000 and 0x8001, in the release 1.2 model and the patched one.

The case is read as the testbench reads it: the stimulus, the case's registers,
and the registers that are written before its last frame.
"""

import argparse
import importlib
import importlib.util
import json
import pathlib
import shutil
import sys

import numpy as np

ADDRESS_FRAME_BLOCKS = 0x014
ADDRESS_SIGMA2 = 0x018
ADDRESS_DELTA = 0x01C
ADDRESS_LLR_SCALE = 0x020
ADDRESS_PILOT = (0x040, 0x044, 0x048, 0x04C)
BLOCK_WORDS = 128


class Registers:
    """The settings that the exact receiver reads, taken from register words."""

    def __init__(self, words, num_components):
        self.words = dict(words)
        self.num_components = num_components
        self.frame_blocks = self.words[ADDRESS_FRAME_BLOCKS]
        self.llr_scale = self.words[ADDRESS_LLR_SCALE]
        self.pilot_word = sum(self.words[address] << (32 * index) for index, address in enumerate(ADDRESS_PILOT))

    def written(self, pairs):
        return Registers({**self.words, **dict(pairs)}, self.num_components)

    def sigma2_word(self):
        return self.words[ADDRESS_SIGMA2]

    def delta_word(self):
        return self.words[ADDRESS_DELTA]

    def pilot_bits(self):
        return np.array([(self.pilot_word >> m) & 1 for m in range(BLOCK_WORDS)], dtype=np.int64)


def load_block(folder, name):
    """nopal_model.block of a model folder, under a package name of its own."""
    package = pathlib.Path(folder) / "nopal_model"
    spec = importlib.util.spec_from_file_location(name, package / "__init__.py", submodule_search_locations=[str(package)])
    if spec is None or not (package / "block.py").is_file():
        sys.exit(f"no model in {folder}")
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return importlib.import_module(f"{name}.block")


def hex_words(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def pairs(path):
    values = hex_words(path)
    return list(zip(values[0::2], values[1::2]))


def decision_words(block, case):
    """Port words of the symbol-by-symbol blocks, with tlast and tuser as in expected_sbs.hex."""
    num_components = json.loads((case / "settings.json").read_text())["num_components"]
    first = Registers(pairs(case / "registers.hex"), num_components)
    last = first.written(pairs(case / "registers_last_frame.hex"))
    stream = block.parse_stream(hex_words(case / "stimulus.hex"))
    split = max(index for index, (pilot, _) in enumerate(stream) if pilot)
    results = block.run_exact(stream[:split], first, False) + block.run_exact(stream[split:], last, False)
    words = []
    for llr, tuser, tlast in block.output_words(results):
        words.append((llr & 0xFFFF) | (tlast << 16) | (tuser << 17))
    return words, last.sigma2_word()


def places(words, value):
    return [divmod(index, BLOCK_WORDS) for index, word in enumerate(words) if word & 0xFFFF == value]


def describe(label, words):
    low = places(words, 0x8000)
    floor = places(words, 0x8001)
    where = ", ".join(f"block {block} word {word}" for block, word in low + floor)
    print(f"{label}: {len(low)} words at 0x8000, {len(floor)} at 0x8001 ({where or 'none'})")
    return len(low), len(floor)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", type=pathlib.Path, required=True)
    parser.add_argument("--before", type=pathlib.Path, required=True, help="model folder of release 1.2")
    parser.add_argument("--after", type=pathlib.Path, required=True, help="model folder of the patched copy")
    parser.add_argument("--record", type=pathlib.Path, help="counts as JSON")
    parser.add_argument("--before-case", type=pathlib.Path, help="copy of the case with release 1.2 decisions")
    args = parser.parse_args()

    before, sigma2 = decision_words(load_block(args.before, "release_model"), args.case)
    after, _ = decision_words(load_block(args.after, "patched_model"), args.case)
    print(f"sbs case {args.case}: {len(after) // BLOCK_WORDS} symbol-by-symbol blocks, last frame on SIGMA2 0x{sigma2:04x}")
    before_low, before_floor = describe(f"release 1.2 model ({args.before})", before)
    after_low, after_floor = describe(f"patched model ({args.after})", after)

    failures = []
    if before_low == 0:
        failures.append("no decision of the case reaches 0x8000 on the release 1.2 model")
    if after_low != 0:
        failures.append("the patched model still sends 0x8000")
    if after_floor < before_low + before_floor:
        failures.append("the patched model sends fewer words at 0x8001 than release 1.2 sends at 0x8000 and 0x8001")
    expected = hex_words(args.case / "expected_sbs.hex")
    if after != expected:
        failures.append(f"{args.case / 'expected_sbs.hex'} differs from the patched model")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    if args.record:
        record = {
            "case": str(args.case),
            "release_1_2": {"0x8000": before_low, "0x8001": before_floor},
            "patched": {"0x8000": after_low, "0x8001": after_floor},
        }
        args.record.write_text(json.dumps(record, indent=2) + "\n")
    if args.before_case:
        shutil.rmtree(args.before_case, ignore_errors=True)
        shutil.copytree(args.case, args.before_case)
        lines = ["// release 1.2 decisions of the case, written by eco/symmetric_range/reach.py"]
        lines += [f"{word:05x}" for word in before]
        (args.before_case / "expected_sbs.hex").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
