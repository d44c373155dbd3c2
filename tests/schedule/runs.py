"""Every bench run of design.json with the schedule checks bound in, and the loop-turn figures."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed")
RECORD = re.compile(r"^SCHEDULE (turn \d+|sweep|init|margin) (.*)$")
FIGURE = re.compile(r"^FIGURE (\S+) (\d+)$")

# rows of the loop-turn table with their budgets
ROWS = [
    ("smean_to_bus", "region, smean read to soft-mean bus register", 4),
    ("engine_soft_mean", "engine pipeline beyond the natural delay, soft-mean transform", 12),
    ("smspec_write", "engine-out bus and smspec write", 3),
    ("smspec_reaction", "sequencer reaction to the complete smspec", 3),
    ("chan_to_channel", "estimator, chan_start to first channel-bus word", 8),
    ("channel_to_interference", "canceller, channel-bus word to interference-bus word", 8),
    ("interference_to_engine", "equalizer, interference word to engine input", 10),
    ("engine_pass2", "engine pipeline beyond the natural delay, pass-2 inverse", 12),
    ("detin_write", "engine-out bus and detin write", 3),
    ("stages", "total of the stages above", 71),
]
OTHERS = [
    ("soft_mean_crossing", "soft-mean bus register to engine input (engine gateway)"),
    ("channel_crossing", "channel-bus word to the region's channel gateway"),
    ("interference_crossing", "interference-bus word to the equalizer's port register"),
    ("start_to_read", "it_sm_start to the first smean read (region gateway of sm_start)"),
    ("transforms", "both transforms, engine input to last word less the pipeline"),
    ("loop", "first smean read to the last detin write, both cycles counted"),
    ("loop_cycles", "it_sm_start to detin half 1 complete, as LOOP_CYCLES counts"),
    ("register", "LOOP_CYCLES register"),
]


def passed(log):
    lines = [line for line in log.splitlines() if not line.startswith("- ")]
    return bool(lines) and lines[-1] == "BENCH PASS" and not FAILURE.search(log)


def spread(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


def table(records, figures):
    turns = {}
    for kind, fields in records:
        if kind.startswith("turn"):
            for key, value in fields.items():
                turns.setdefault(key, []).append(int(value))
    count = len(turns.get("loop", []))
    lines = [f"loop turns measured: {count}", "", f"{'stage':66s} {'budget':>6s}  measured"]
    for key, title, budget in ROWS:
        lines.append(f"{title:66s} {budget:6d}  {spread(turns[key]) if key in turns else 'missing'}")
    lines += ["", f"{'other spans':66s} {'':6s}  measured"]
    for key, title in OTHERS:
        lines.append(f"{title:66s} {'':6s}  {spread(turns[key]) if key in turns else 'missing'}")
    lines.append("")
    margins = {}
    for kind, fields in records:
        if kind == "margin":
            margins[fields["memory"]] = min(margins.get(fields["memory"], 1 << 30), int(fields["cycles"]))
    for memory, cycles in sorted(margins.items()):
        lines.append(f"read margin of {memory}: {cycles} cycles at the least")
    for kind, fields in records:
        if kind in ("sweep", "init"):
            lines.append(f"{kind}: " + ", ".join(f"{key} {value}" for key, value in fields.items() if key != "at"))
    for name, value in figures.items():
        lines.append(f"figure {name}: {value}")
    return "\n".join(lines) + "\n", count, turns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--figures", required=True)
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.root)
    design = json.loads((root / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    logs = pathlib.Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)

    failed = 0
    records = []
    figures = {}
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [arguments.bench, *plusargs.split(), f"+period_ns={period}"]
        try:
            result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=arguments.timeout,
                                    stdin=subprocess.DEVNULL)
            log = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired:
            log = "time-out\n"
            status = -1
        (logs / f"{name}.log").write_text(log)
        if status == 0 and passed(log):
            print(f"PASS {name}")
        else:
            failed += 1
            first = FAILURE.search(log)
            print(f"FAIL {name}, exit status {status}: {first.group(0) if first else 'no BENCH PASS at the end'}")
        if plusargs == "+test=workload":
            for line in log.splitlines():
                record = RECORD.match(line)
                if record:
                    records.append((record.group(1), dict(field.split("=") for field in record.group(2).split())))
                figure = FIGURE.match(line)
                if figure:
                    figures[figure.group(1)] = int(figure.group(2))

    runs = len(design["bench"]["plusargs"])
    print(f"{runs - failed} of {runs} runs passed")

    # LOOP_CYCLES keeps the longest turn so far
    text, count, turns = table(records, figures)
    pathlib.Path(arguments.figures).write_text(text)
    print(text, end="")
    if count == 0:
        print("FAIL the workload run measured no loop turn")
        failed += 1
    elif any(register != max(turns["loop_cycles"][:turn + 1]) for turn, register in enumerate(turns["register"])):
        print("FAIL the measured loop turns and LOOP_CYCLES differ")
        failed += 1
    print(f"figures in {arguments.figures}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
