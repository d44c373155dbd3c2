#!/usr/bin/env python3
"""Cell counts and areas of a flat netlist, by top-level unit and by power domain."""

import argparse
import re
import sys
from collections import defaultdict

SWITCHED_UNITS = {"u_it"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl)")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--parameter", action="append", default=[])
    arguments = parser.parse_args()

    areas = read_areas(arguments.liberty)
    units = defaultdict(lambda: {"cells": 0, "registers": 0, "area": 0.0, "macros": 0, "macro_area": 0.0})
    unknown = set()
    for cell, name in read_instances(arguments.netlist, arguments.top):
        unit = name.split("/")[0] if "/" in name else "(top)"
        if cell not in areas:
            unknown.add(cell)
            continue
        entry = units[unit]
        if cell.startswith("RM_IHPSG13_"):
            entry["macros"] += 1
            entry["macro_area"] += areas[cell]
        else:
            entry["cells"] += 1
            entry["area"] += areas[cell]
            if SEQUENTIAL.match(cell):
                entry["registers"] += 1
    if unknown:
        sys.exit(f"cells without a Liberty area: {' '.join(sorted(unknown))}")
    if not units:
        sys.exit(f"no instances of {arguments.top} found in {arguments.netlist}")

    domains = defaultdict(lambda: {"cells": 0, "registers": 0, "area": 0.0, "macros": 0, "macro_area": 0.0})
    for unit, entry in units.items():
        domain = "VDD_IT (u_it)" if unit in SWITCHED_UNITS else "VDD"
        for key, value in entry.items():
            domains[domain][key] += value
    total = {key: sum(entry[key] for entry in units.values()) for key in ("cells", "registers", "area", "macros", "macro_area")}

    def rows(table):
        return [
            [name, str(entry["cells"]), str(entry["registers"]), f"{entry['area']:.0f}", str(entry["macros"]), f"{entry['macro_area']:.0f}"]
            for name, entry in table
        ]

    heading = ["Unit", "Cells", "Registers", "Cell area (um2)", "Macros", "Macro area (um2)"]
    body = rows(sorted(units.items())) + rows(sorted(domains.items())) + rows([("total", total)])
    widths = [max(len(row[column]) for row in [heading] + body) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    settings = ", ".join(arguments.parameter) or "default parameters"
    print(f"Cell counts of {arguments.netlist} ({settings}), without fill, taps or clock tree.")
    print()
    print(rule)
    print(line(heading))
    print(rule)
    for index, row in enumerate(body):
        if index == len(units) or index == len(units) + len(domains):
            print(rule.replace("=", "-"))
        print(line(row))
    print(rule)


if __name__ == "__main__":
    main()
