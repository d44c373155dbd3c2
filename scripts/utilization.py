#!/usr/bin/env python3
"""Utilization and aspect ratio of a layout, read from its DEF and the LEF of its cells and macros."""

import argparse
import re
import sys

# physical-only cells, as in the floorplan check
SKIPPED_CLASSES = ("CORE SPACER", "CORE ANTENNACELL")


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1] if words[0] == "MACRO" else f"site {words[1]}"
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and name.endswith(words[1]):
                    name = None
    return sizes, classes


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def statements(path):
    """DEF statements, each joined from its lines up to the closing semicolon."""
    pending = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not pending and words[0] == "END":
                yield words
                continue
            pending.extend(words)
            if line.rstrip().endswith(";"):
                yield pending
                pending = []


def read_def(path):
    units = None
    die = None
    rows = []
    regions = {}
    components = []
    section = None
    number = r"(-?\d+)"
    rectangle = re.compile(rf"\(\s*{number}\s+{number}\s*\)\s*\(\s*{number}\s+{number}\s*\)")
    for words in statements(path):
        text = " ".join(words)
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(value) for value in rectangle.search(text).groups()]
        elif words[0] == "ROW":
            # ROW name site x y orient DO columns BY 1 STEP dx dy
            rows.append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif words[0] in ("REGIONS", "COMPONENTS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "REGIONS" and words[0] == "-":
            regions[words[1]] = [[float(value) for value in match] for match in rectangle.findall(text)]
        elif section == "COMPONENTS" and words[0] == "-":
            is_placed = any(word in ("PLACED", "FIXED", "COVER") for word in words)
            components.append((words[1].replace("\\", ""), words[2], is_placed))
    if units is None or die is None or not rows:
        sys.exit(f"utilization: {path} has no units, die area or rows")
    return units, die, rows, regions, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF, repeated")
    parser.add_argument("--region", default="it_region", help="fence region of the switched domain")
    parser.add_argument("--region-prefix", default="u_it/")
    parser.add_argument("--utilization", help="allowed range, such as 0.45:0.54")
    parser.add_argument("--aspect-ratio", help="allowed range of core width over height, such as 1.28:1.32")
    options = parser.parse_args()

    sizes, classes = read_lef(options.lef)
    units, die, rows, regions, components = read_def(options.def_file)

    # the core is the bounding box of the rows
    for site in {row[0] for row in rows}:
        if f"site {site}" not in sizes:
            sys.exit(f"utilization: no LEF size for site {site}")
    core = [min(row[1] for row in rows) / units, min(row[2] for row in rows) / units,
            max((row[1] + row[3] * row[4]) / units for row in rows),
            max(row[2] / units + sizes[f"site {row[0]}"][1] for row in rows)]
    die = [value / units for value in die]

    cell_area = {"VDD": 0.0, "VDD_IT": 0.0}
    macro_area = {"VDD": 0.0, "VDD_IT": 0.0}
    counts = {"cells": 0, "macros": 0, "skipped": 0, "unplaced": 0}
    spare_count = {"VDD": 0, "VDD_IT": 0}
    spare_area = {"VDD": 0.0, "VDD_IT": 0.0}
    missing = set()
    for name, master, is_placed in components:
        if master not in sizes:
            missing.add(master)
            continue
        # spare groups are counted apart and stay in the utilization, their diodes left out as all diodes
        if name.split("/")[-1].startswith("spare_"):
            domain = "VDD_IT" if name.startswith(options.region_prefix) else "VDD"
            spare_count[domain] += 1
            if classes.get(master, "") not in SKIPPED_CLASSES:
                spare_area[domain] += sizes[master][0] * sizes[master][1]
        if classes.get(master, "") in SKIPPED_CLASSES or "fill" in master:
            counts["skipped"] += 1
            continue
        if not is_placed:
            counts["unplaced"] += 1
        domain = "VDD_IT" if name.startswith(options.region_prefix) else "VDD"
        width, height = sizes[master]
        if classes.get(master, "").startswith("BLOCK"):
            macro_area[domain] += width * height
            counts["macros"] += 1
        else:
            cell_area[domain] += width * height
            counts["cells"] += 1
    if missing:
        sys.exit(f"utilization: no LEF size for {' '.join(sorted(missing))}")

    core_area = box_area(core)
    used = sum(cell_area.values()) + sum(macro_area.values())
    utilization = used / core_area
    aspect_ratio = (core[2] - core[0]) / (core[3] - core[1])
    die_ratio = (die[2] - die[0]) / (die[3] - die[1])

    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um at ({core[0]:.2f}, {core[1]:.2f})")
    print(f"{counts['cells']} cells ({sum(cell_area.values()):.0f} um2), {counts['macros']} macros "
          f"({sum(macro_area.values()):.0f} um2), {counts['skipped']} fill and spacer cells left out, "
          f"{counts['unplaced']} unplaced")
    print(f"{'domain':8} {'area_um2':>12} {'cells_um2':>12} {'macros_um2':>12} {'utilization':>11}")
    region_boxes = regions.get(options.region, [])
    region_area = sum(box_area(box) for box in region_boxes) / units ** 2
    for domain, area in (("VDD", core_area - region_area), ("VDD_IT", region_area)):
        if area <= 0:
            continue
        share = (cell_area[domain] + macro_area[domain]) / area
        print(f"{domain:8} {area:12.0f} {cell_area[domain]:12.0f} {macro_area[domain]:12.0f} {share:11.3f}")
    for domain in ("VDD", "VDD_IT"):
        function_area = cell_area[domain] - spare_area[domain]
        if function_area > 0:
            print(f"spares {domain:6} {spare_count[domain]:5d} cells {spare_area[domain]:9.0f} um2, "
                  f"{100 * spare_area[domain] / function_area:.2f}% of the function's {function_area:.0f} um2")
    print(f"utilization {utilization:.4f}")
    print(f"aspect_ratio {aspect_ratio:.4f}")
    print(f"die_aspect_ratio {die_ratio:.4f}")

    failures = 0
    for label, value, allowed in (("utilization", utilization, options.utilization),
                                  ("aspect_ratio", aspect_ratio, options.aspect_ratio)):
        if allowed is None:
            continue
        low, high = (float(part) for part in allowed.split(":"))
        good = low <= value <= high
        failures += not good
        print(f"{'PASS' if good else 'FAIL'} {label} {value:.4f}, allowed {low} to {high}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
