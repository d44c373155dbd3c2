#!/usr/bin/env python3
"""Cell counts and areas of a flat netlist, by top-level unit and by power domain."""

import argparse
import re
import sys
from collections import defaultdict

SWITCHED_UNITS = {"u_it"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl)")
FIELDS = ("cells", "registers", "area", "scan_area", "macros", "macro_area")


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def scan_twin(cell, areas):
    # a register is counted at the area of the scan flop that replaces it at scan insertion
    if cell.startswith("sg13g2_df"):
        twin = "sg13g2_s" + cell[len("sg13g2_"):]
        if twin not in areas:
            sys.exit(f"register {cell} has no scan twin {twin} in the Liberty files")
        return twin
    return cell


def read_instances(path, top):
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = re.match(r"module\s+" + re.escape(top) + r"\s*\(", line) is not None
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                yield found.group(1), found.group(2).lstrip("\\")


def submodule(name, unit):
    # cells of a kept submodule carry its path; generate scopes (g_...) are followed one level down
    parts = name.split("/")[1:-1]
    path = []
    for part in parts:
        path.append(re.sub(r"\[\d+\]$", "", part))
        if not part.startswith("g_"):
            break
    return "/".join([unit] + path) if path else f"{unit} (own logic)"


def empty():
    return {field: 0 for field in FIELDS}


def add(entry, cell, areas):
    if cell.startswith("RM_IHPSG13_"):
        entry["macros"] += 1
        entry["macro_area"] += areas[cell]
        return
    entry["cells"] += 1
    entry["area"] += areas[cell]
    entry["scan_area"] += areas[scan_twin(cell, areas)]
    if SEQUENTIAL.match(cell):
        entry["registers"] += 1


def print_table(title, groups, first_column):
    heading = [first_column, "Cells", "Registers", "Cell area (um2)", "Scan area (um2)", "Macros", "Macro area (um2)"]
    body = []
    breaks = []
    for group in groups:
        for name, entry in group:
            body.append([name, str(entry["cells"]), str(entry["registers"]), f"{entry['area']:.0f}",
                         f"{entry['scan_area']:.0f}", str(entry["macros"]), f"{entry['macro_area']:.0f}"])
        breaks.append(len(body))
    widths = [max(len(row[column]) for row in [heading] + body) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    print(title)
    print()
    print(rule)
    print(line(heading))
    print(rule)
    for index, row in enumerate(body):
        if index in breaks[:-1]:
            print(rule.replace("=", "-"))
        print(line(row))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--breakdown", action="append", default=[],
                        help="unit whose cells are also listed by kept submodule")
    arguments = parser.parse_args()

    areas = read_areas(arguments.liberty)
    units = defaultdict(empty)
    parts = defaultdict(empty)
    unknown = set()
    for cell, name in read_instances(arguments.netlist, arguments.top):
        if cell not in areas:
            unknown.add(cell)
            continue
        unit = name.split("/")[0] if "/" in name else "(top)"
        add(units[unit], cell, areas)
        if unit in arguments.breakdown:
            add(parts[submodule(name, unit)], cell, areas)
    if unknown:
        sys.exit(f"cells without a Liberty area: {' '.join(sorted(unknown))}")
    if not units:
        sys.exit(f"no instances of {arguments.top} found in {arguments.netlist}")
    missing = [unit for unit in arguments.breakdown if unit not in units]
    if missing:
        sys.exit(f"units not in the netlist: {' '.join(missing)}")

    domains = defaultdict(empty)
    for unit, entry in units.items():
        domain = "VDD_IT (u_it)" if unit in SWITCHED_UNITS else "VDD"
        for key, value in entry.items():
            domains[domain][key] += value
    total = {key: sum(entry[key] for entry in units.values()) for key in FIELDS}

    settings = ", ".join(arguments.parameter) or "default parameters"
    print_table(f"Cell counts of {arguments.netlist} ({settings}), without fill, taps or clock tree. "
                "The scan area counts every register at the area of its scan flop.",
                [sorted(units.items()), sorted(domains.items()), [("total", total)]], "Unit")
    for unit in arguments.breakdown:
        print()
        rows = sorted((name, entry) for name, entry in parts.items() if name.startswith(unit + "/") or name.startswith(unit + " "))
        print_table(f"Cells of {unit} by kept submodule.", [rows], "Submodule")


if __name__ == "__main__":
    main()
