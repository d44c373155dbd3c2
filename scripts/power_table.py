"""Power of a sign-off run by unit and kind, from its instance file, activity and netlist.

The clock-pin share of each flop is the Liberty energy of its clock pin per cycle times the
cycles that its clock pin sees in the activity; the rest of the flop's power is its data part.
Clock buffers are counted by the clock net that their name carries, and a gated net by the gate
that drives it.
"""

import argparse
import collections
import csv
import re
import sys

# groups in order, the first match wins
GROUPS = [
    ("engine, delay line 32 (u_line3)", r"u_fft/u_line3/"),
    ("engine, delay line 16 (u_line4)", r"u_fft/u_line4/"),
    ("engine, delay line 8 (u_line5)", r"u_fft/u_line5/"),
    ("engine, delay line 4 (u_line6)", r"u_fft/u_line6/"),
    ("engine, delay line 2 (u_line7)", r"u_fft/u_line7/"),
    ("engine, delay line 1 (u_line8)", r"u_fft/u_line8/"),
    ("engine, delay line 128 (fftdl0)", r"u_fft/u_fftdl0/"),
    ("engine, delay line 64 (fftdl1)", r"u_fft/u_fftdl1/"),
    ("engine, multiplier stage 1", r"u_fft/u_(multiply|twiddle)1/"),
    ("engine, multiplier stage 2", r"u_fft/u_(multiply|twiddle)2/"),
    ("engine, multiplier stage 3", r"u_fft/u_(multiply|twiddle)3/"),
    ("engine, other", r"u_fft/"),
    ("estimator", r"u_est/"),
    ("equalizer", r"u_eq/"),
    ("input", r"u_in/"),
    ("output", r"u_out/"),
    ("sequencer", r"u_seq/"),
    ("register file", r"u_regs/"),
    ("clamps", r"u_iso/"),
    ("region, detector", r"u_it/u_det/"),
    ("region, canceller", r"u_it/u_ic/"),
    ("region, spares", r"u_it/spare_"),
    ("region, gateway", r"u_it/"),
    ("spares", r"spare_"),
]

KINDS = ["clock pins", "flop data", "SRAM", "gates", "logic", "clock tree"]

FILLERS = re.compile(r"sg13g2_(fill|decap)_")
FLOP = re.compile(r"sg13g2_s?dfr")
GATE = re.compile(r"sg13g2_(s)?lgcp")
BUFFER = re.compile(r"^clk(buf|load)_(?:leaf_\d+_|\d+_\d+_\d+_|\d+_\d+__f_|\d+_)(?P<net>.+)$")


def clock_pin_energy(liberty):
    """Mean energy in pJ of one clock cycle at a flop's clock pin, by cell, from the 0.1 ns slew entry."""
    energy = {}
    cell = None
    in_clock = False
    powers = []
    table = None
    depth = 0
    for line in open(liberty):
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if match:
            if cell and powers:
                energy[cell] = sum(powers) / (len(powers) / 2)
            cell = match.group(1) if FLOP.match(match.group(1)) else None
            powers = []
            in_clock = False
            continue
        if cell is None:
            continue
        if re.match(r"pin\s*\(\s*\"?CLK\"?\s*\)", text):
            in_clock = True
            depth = 0
        elif re.match(r"pin\s*\(", text):
            in_clock = False
        if not in_clock:
            continue
        depth += text.count("{") - text.count("}")
        match = re.match(r"(rise|fall)_power\s*\(\s*(\w+)\s*\)", text)
        if match:
            table = match.group(2)
            continue
        if table and text.startswith('"'):
            values = [float(value) for value in text.strip('", \\').split(",")]
            powers.append(values[1] if table != "scalar" and len(values) > 1 else values[0])
            table = None
    if cell and powers:
        energy[cell] = sum(powers) / (len(powers) / 2)
    return energy


def clock_rates(activity):
    """Transitions per second at every flop or gate clock pin, by instance name with / separators."""
    rates = {}
    pattern = re.compile(r'set "::so::activity\((?P<pin>.+)\.(?:CLK)\)" \{(?P<rate>\S+) \S+\}')
    for line in open(activity):
        if ".CLK)" not in line:
            continue
        match = pattern.match(line)
        if match:
            name = match.group("pin").replace("\\", "")
            rates[name] = float(match.group("rate"))
    return rates


def gate_nets(netlist):
    """Gated clock nets by the gate instance that drives them."""
    nets = {}
    text = open(netlist).read()
    for match in re.finditer(r"sg13g2_s?lgcp_\d+\s+(\S+)\s*\((.*?)\);", text, re.S):
        output = re.search(r"\.GCLK\s*\(\s*(\S+?)\s*\)", match.group(2))
        if output:
            # tree buffers carry the net's name with "/" as "_", and copies of a gate count with it
            net = output.group(1).replace("\\", "").replace("/", "_")
            nets[net] = re.sub(r"/u_icg(_copy\d+)?$", "", match.group(1).replace("\\", ""))
    return nets


def group_of(name):
    for label, pattern in GROUPS:
        if re.match(pattern, name):
            return label
    return "top level"


def dotted(name):
    # the activity names hierarchy with dots and keeps the netlist's flat names
    parts = name.split("/")
    return ".".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--period-ns", type=float, default=6.667)
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    energy = clock_pin_energy(arguments.liberty)
    rates = clock_rates(arguments.activity)
    nets = gate_nets(arguments.netlist)

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    flops = collections.Counter()
    branches = collections.defaultdict(float)
    branch_cells = collections.Counter()
    missing = []
    total = 0.0
    for row in csv.DictReader(open(arguments.instances), delimiter="\t"):
        name = row["instance"]
        cell = row["cell"]
        power = float(row["total_w"]) * 1e3
        total += power
        if FILLERS.match(cell):
            continue
        buffer = BUFFER.match(name)
        if buffer and "/" not in name:
            net = buffer.group("net")
            branch = "clk" if net == "clk" else "hclk" if net == "hclk" else nets.get(net, net)
            branches[branch] += power
            branch_cells[branch] += 1
            table["clock tree"]["clock tree"] += power
            continue
        group = group_of(name)
        if FLOP.match(cell):
            if cell not in energy:
                sys.exit(f"no clock-pin energy for {cell}")
            rate = rates.get(dotted(name))
            if rate is None:
                missing.append(name)
                rate = 0.0
            pins = energy[cell] * 1e-12 * rate / 2 * 1e3
            table[group]["clock pins"] += pins
            table[group]["flop data"] += power - pins
            flops[group] += 1
        elif cell.startswith("RM_"):
            table[group]["SRAM"] += power
        elif GATE.match(cell):
            table[group]["gates"] += power
        else:
            table[group]["logic"] += power
    if missing:
        sys.exit(f"{len(missing)} flops without clock activity, such as {missing[0]}")

    order = [label for label, _ in GROUPS] + ["top level", "clock tree"]
    width = max(len(label) for label in order)
    columns = ["flops"] + KINDS + ["total"]
    rule = " ".join(["=" * width] + ["=" * 10] * len(columns))
    print(arguments.title)
    print("=" * len(arguments.title))
    print()
    print("Power in mW by unit and kind, generated by scripts/power_table.py; do not edit.")
    print()
    print(rule)
    print(" ".join(["Unit".ljust(width)] + [column.rjust(10) for column in columns]))
    print(rule)
    sums = collections.defaultdict(float)
    for label in order:
        if label not in table:
            continue
        values = table[label]
        row_total = sum(values.values())
        cells = [f"{flops[label]:10d}"] + [f"{values[kind]:10.2f}" for kind in KINDS] + [f"{row_total:10.2f}"]
        print(" ".join([label.ljust(width)] + cells))
        for kind in KINDS:
            sums[kind] += values[kind]
    cells = [f"{sum(flops.values()):10d}"] + [f"{sums[kind]:10.2f}" for kind in KINDS] + [f"{sum(sums.values()):10.2f}"]
    print(" ".join(["all".ljust(width)] + cells))
    print(rule)
    print()
    print(f"Fill and decap cells and the rest: {total - sum(sums.values()):.3f} mW; total {total:.2f} mW.")
    print()
    print("Clock tree by branch")
    print("--------------------")
    print()
    branch_width = max([len(branch) for branch in branches] + [6])
    rule = " ".join(["=" * branch_width, "=" * 8, "=" * 10])
    print(rule)
    print(" ".join(["Branch".ljust(branch_width), "buffers".rjust(8), "mW".rjust(10)]))
    print(rule)
    for branch in sorted(branches, key=lambda item: -branches[item]):
        print(" ".join([branch.ljust(branch_width), f"{branch_cells[branch]:8d}", f"{branches[branch]:10.3f}"]))
    print(rule)


if __name__ == "__main__":
    main()
