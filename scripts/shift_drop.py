#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS", "VDD_IT")
SRAM_PINS = ("CLK", "MEN", "REN", "WEN", "BIST_EN")


class InputError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing or empty: {path}")
    return path.read_text(errors="replace")


def def_supply_pins(path):
    text = read_text(path)
    match = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not match:
        raise InputError(f"no PINS section in {path}")
    counts = {rail: 0 for rail in RAILS}
    for name, net, use in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", match.group(1), re.S | re.M):
        if net in counts and re.search(r"\+\s+USE\s+(POWER|GROUND)", use):
            counts[net] += 1
    return counts


def feed_pins(folder):
    counts = {rail: 0 for rail in RAILS}
    for line in read_text(Path(folder) / "feed.txt").splitlines():
        fields = line.split()
        if len(fields) != 7:
            raise InputError(f"unparsed feed line in {folder}: {line}")
        if fields[0] in counts:
            counts[fields[0]] += 1
    return counts


def chain_lengths(path):
    lengths = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 3:
            lengths[int(fields[0])] = int(fields[2])
    if not lengths:
        raise InputError(f"no chains in {path}")
    return lengths


def shift_run(log_path, status_path, lengths):
    text = read_text(log_path)
    status = read_text(status_path).strip()
    passed = {int(number) for number in re.findall(r"^PASS chain (\d+),", text, re.M)}
    failed = re.findall(r"^FAIL .*$", text, re.M)
    summary = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    start = re.search(r"^window from ([0-9.]+) ns, (\d+) shifts$", text, re.M)
    end = re.search(r"^window ends at ([0-9.]+) ns$", text, re.M)
    if not (summary and start and end):
        raise InputError(f"the shift run did not finish, see {log_path}")
    missing = sorted(set(lengths) - passed)
    ok = status == "0" and not failed and not missing and summary.group(2) == "0"
    return ok, {
        "status": status,
        "passed": sorted(passed),
        "failed": failed,
        "missing": missing,
        "summary": summary.group(0),
        "start_ns": float(start.group(1)),
        "end_ns": float(end.group(1)),
        "shifts": int(start.group(2)),
    }


def saif_nets(path):
    text = read_text(path)
    duration = re.search(r"^\(DURATION\s+(\d+)\)", text, re.M)
    timescale = re.search(r"^\(TIMESCALE\s+(\d+)\s*(\w+)\)", text, re.M)
    if not (duration and timescale):
        raise InputError(f"no DURATION or TIMESCALE in {path}")
    unit = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[timescale.group(2)]
    nets = {}
    pattern = r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)"
    for name, low, high, unknown, toggles in re.findall(pattern, text, re.M):
        nets[name.replace("\\", "")] = (int(low), int(high), int(unknown), int(toggles))
    if not nets:
        raise InputError(f"no nets in {path}")
    return int(duration.group(1)) * unit, nets


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def netlist_instances(path):
    text = read_text(path)
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^(){}]*?)\s*\)", body)}
        yield cell, net_name(name), pins


def worst_drop(path, rail, supply):
    rows = 0
    worst = None
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            rows += 1
            volts = float(row["Voltage"])
            drop = volts if rail == "VSS" else supply - volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""), row["X location"], row["Y location"])
    if not rows:
        raise InputError(f"no instance voltages in {path}")
    return worst


def session(folder, supply):
    folder = Path(folder)
    log = read_text(folder / "run.log")
    rail_power = {}
    for rail, watts in re.findall(r"^Net\s+:\s+(\S+)\s*\n(?:.*\n)*?^Total power\s+:\s+(\S+) W", log, re.M):
        rail_power[rail] = float(watts) * 1e3
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", read_text(folder / "power.txt"), re.M)
    if not total:
        raise InputError(f"no total in {folder / 'power.txt'}")
    counts = {}
    for kind, number in re.findall(r"^(\w+)\s+(\d+)$", read_text(folder / "annotation.txt"), re.M):
        counts[kind] = counts.get(kind, 0) + int(number)
    if not counts:
        raise InputError(f"unparsed {folder / 'annotation.txt'}")
    unannotated = counts.pop("unannotated", 0)
    drops = {}
    for rail in RAILS:
        if rail not in rail_power:
            raise InputError(f"no analysis of {rail} in {folder / 'run.log'}")
        drops[rail] = worst_drop(folder / f"{rail}.voltage.csv", rail, supply)
    return {
        "power_mw": float(total.group(4)) * 1e3,
        "rail_power_mw": rail_power,
        "annotated": sum(counts.values()),
        "unannotated": unannotated,
        "drops": drops,
    }


def signoff_drops(path):
    try:
        report = json.loads(read_text(path))
        items = report["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"no drop per net in {path}: {error}")
    found = {}
    for item in items:
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise InputError(f"no sign-off drop of {', '.join(missing)} in {path}")
    power = report.get("figures", {}).get("power_mw")
    return found, power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--shift-log", required=True)
    parser.add_argument("--shift-status", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--window", type=int, required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--func", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--taps", action="append", default=[])
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--annotated-min", type=float, default=95.0)
    args = parser.parse_args()

    lines = []
    failed = []

    def say(text=""):
        lines.append(text)

    def item(ok, text):
        say(("PASS " if ok else "FAIL ") + text)
        if not ok:
            failed.append(text)

    # supply pins, in the DEF and in the feed of each session
    expected = {}
    for entry in args.taps:
        rail, _, count = entry.partition("=")
        expected[rail] = int(count)
    in_def = def_supply_pins(args.def_file)
    fed = {"shift": feed_pins(args.shift), "func": feed_pins(args.func)}
    for rail in RAILS:
        figures = (expected.get(rail), in_def[rail], fed["shift"][rail], fed["func"][rail])
        item(len(set(figures)) == 1, f"taps of {rail}: expected {figures[0]}, DEF {figures[1]}, "
             f"fed {figures[2]} in shift and {figures[3]} in func")

    # chains
    lengths = chain_lengths(args.chains)
    chains_ok, run = shift_run(args.shift_log, args.shift_status, lengths)
    for line in run["failed"]:
        say(f"  {line}")
    item(chains_ok, f"chain check of the shift run with delays: {run['summary']}, exit code {run['status']}, "
         f"{len(run['passed'])} of {len(lengths)} chains passed")

    # window
    duration_ns, nets = saif_nets(args.saif)
    cycles = duration_ns / args.period
    aligned = abs(duration_ns - args.window * args.period) < 1e-3 and run["shifts"] == args.window \
        and abs(run["end_ns"] - run["start_ns"] - duration_ns) < 1e-3
    item(aligned, f"activity window {run['start_ns']:.1f} to {run['end_ns']:.1f} ns, SAIF {duration_ns:.1f} ns, "
         f"{cycles:.1f} shift cycles of {args.period:g} ns")

    # flops and SRAMs
    flop_toggles = []
    open_outputs = 0
    srams = []
    for cell, name, pins in netlist_instances(args.netlist):
        if cell.startswith("sg13g2_sdf"):
            if not pins.get("Q"):
                open_outputs += 1
                continue
            if pins["Q"] not in nets:
                raise InputError(f"no activity of {name}/Q (net {pins.get('Q')})")
            flop_toggles.append(nets[pins["Q"]][3])
        elif cell.startswith("RM_IHPSG13_"):
            srams.append((name, cell, pins))
    if not flop_toggles or not srams:
        raise InputError(f"no scan flops or SRAMs in {args.netlist}")
    share = sum(flop_toggles) / (len(flop_toggles) * cycles)
    quiet = sum(1 for toggles in flop_toggles if toggles == 0)
    say()
    say(f"Scan flops: {len(flop_toggles)}, Q toggles per flop and shift cycle {share:.3f}, "
        f"{quiet} flops without a toggle in the window, {open_outputs} with Q open")
    say()
    say("SRAMs in the window: pin, toggles, share of the window high, share unknown")
    for name, cell, pins in sorted(srams):
        say(f"  {name} ({cell})")
        for port in ("A", "B"):
            for pin in SRAM_PINS:
                net = pins.get(f"{port}_{pin}")
                if net is None:
                    continue
                if net not in nets:
                    raise InputError(f"no activity of {name}/{port}_{pin} (net {net})")
                low, high, unknown, toggles = nets[net]
                total = low + high + unknown
                say(f"    {port}_{pin:8s} {toggles:6d} {high / total:6.3f} {unknown / total:6.3f}")
    unknown_nets = sum(1 for figures in nets.values() if figures[2] > 0)
    unknown_time = sum(figures[2] for figures in nets.values()) / sum(sum(figures[:3]) for figures in nets.values())
    say(f"Nets with an unknown value in the window: {unknown_nets} of {len(nets)}, "
        f"{100 * unknown_time:.2f}% of net time")
    say()

    # nets of the simulation against those of the layout
    figures = dict(line.split() for line in read_text(Path(args.shift) / "figures.txt").splitlines() if line.strip())
    if "activity_nets" not in figures or "activity_nets_missing" not in figures:
        raise InputError(f"unparsed {Path(args.shift) / 'figures.txt'}")
    item(figures["activity_nets_missing"] == "0", f"activity of {figures['activity_nets']} nets set, "
         f"{figures['activity_nets_missing']} nets of the simulation not in the layout")

    # power
    shift = session(args.shift, args.supply)
    func = session(args.func, args.supply)
    signoff, signoff_power = signoff_drops(args.signoff)
    for label, figures in (("shift", shift), ("func", func)):
        pins = figures["annotated"] + figures["unannotated"]
        coverage = 100.0 * figures["annotated"] / pins
        rails = ", ".join(f"{rail} {figures['rail_power_mw'][rail]:.2f}" for rail in RAILS)
        item(coverage >= args.annotated_min, f"power of {label}: {figures['power_mw']:.2f} mW ({rails}), "
             f"activity on {coverage:.2f}% of {pins} pins")
    if signoff_power is not None:
        say(f"Power of func in sign-off: {signoff_power:.2f} mW")
    say()

    # drop, the shift figure scaled by sign-off over own where the own func figure is lower
    say(f"{'Net':7s} {'shift mV':>9s} {'shift %':>8s} {'func %':>8s} {'sign-off %':>10s} {'ratio':>6s} "
        f"{'scaled %':>9s} {'limit %':>8s}  worst in shift at")
    drops = []
    for rail in RAILS:
        shift_drop, instance, x, y = shift["drops"][rail]
        shift_pct = 100.0 * shift_drop / args.supply
        func_pct = 100.0 * func["drops"][rail][0] / args.supply
        ratio = signoff[rail] / func_pct if func_pct < signoff[rail] else 1.0
        scaled = shift_pct * ratio
        drops.append((rail, scaled))
        say(f"{rail:7s} {1e3 * shift_drop:9.3f} {shift_pct:8.4f} {func_pct:8.4f} {signoff[rail]:10.4f} "
            f"{ratio:6.3f} {scaled:9.4f} {args.limit:8.2f}  {instance} ({x}, {y})")
    for rail, scaled in drops:
        item(scaled <= args.limit, f"drop of {rail} in shift: {scaled:.4f}% scaled, at most {args.limit}%")

    say()
    say("shift-drop: " + ("passed" if not failed else f"failed, {len(failed)} items"))
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failed else 0


# exit code 1 for a failed check, 2 for an input that is missing or cannot be read
if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"shift-drop: {error}")
        sys.exit(2)
