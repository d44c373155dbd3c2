"""Every bench run of design.json with the gating assertions bound in, and the gates' duty."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed")
GATE = re.compile(r"^GATE (\S+) flops (\d+) on (\d+) of (\d+)$")


def passed(log):
    lines = [line for line in log.splitlines() if not line.startswith(("- ", "GATE ", "ENABLE "))]
    return bool(lines) and lines[-1] == "BENCH PASS" and not FAILURE.search(log)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--duty", required=True)
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.root)
    design = json.loads((root / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    logs = pathlib.Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)

    failed = 0
    gates = {}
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
                match = GATE.match(line)
                if match:
                    gates[match.group(1)] = tuple(int(value) for value in match.groups()[1:])

    if not gates:
        print("FAIL the workload run printed no GATE line")
        failed += 1
    with open(arguments.duty, "w") as duty:
        duty.write(f"{'gate':60s} {'flops':>6s} {'on':>8s} {'cycles':>8s} {'duty':>7s}\n")
        for gate, (flops, on, cycles) in sorted(gates.items()):
            duty.write(f"{gate:60s} {flops:6d} {on:8d} {cycles:8d} {100.0 * on / max(cycles, 1):6.1f}%\n")
    print(f"{len(design['bench']['plusargs']) - failed} passed, {failed} failed; duty of {len(gates)} gates in {arguments.duty}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
