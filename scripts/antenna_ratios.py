#!/usr/bin/env python3
"""Highest cumulative antenna ratio in a KLayout report of the antenna deck, and the nets above given ratios."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="lyrdb of the deck run with a lowered Ant.b limit")
    parser.add_argument("--floor", type=float, required=True, help="the lowered limit that the deck ran with")
    parser.add_argument("--count-above", type=float, action="append", default=[])
    parser.add_argument("--limit", type=float, required=True, help="no net may reach this ratio")
    options = parser.parse_args()

    try:
        root = ElementTree.parse(options.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna ratios not read: {error}")
        sys.exit(2)
    if root.tag != "report-database" or root.find("items") is None:
        print(f"FAIL antenna ratios not read: {options.report} is no report database")
        sys.exit(2)

    # gates of one net share every layer's ratio, so the tuple of ratios stands for the net
    nets = {}
    gates = 0
    categories = set()
    for item in root.find("items").findall("item"):
        category = item.findtext("category", "").strip("'")
        if not category.startswith("Ant.b_"):
            continue
        layer = category.removeprefix("Ant.b_")
        if layer not in CUMULATIVE:
            print(f"FAIL antenna ratios not read: unknown category {category}")
            sys.exit(2)
        values = {}
        for value in item.find("values").findall("value"):
            match = VALUE.match(value.text or "")
            if match:
                values[match.group(1)] = float(match.group(2))
        if CUMULATIVE[layer] not in values:
            print(f"FAIL antenna ratios not read: an item of {category} has no {CUMULATIVE[layer]}")
            sys.exit(2)
        key = tuple(sorted((name, round(ratio, 6)) for name, ratio in values.items() if name.endswith("_ratio")))
        nets[key] = max(nets.get(key, 0.0), values[CUMULATIVE[layer]])
        gates += 1
        categories.add(category)
    if not nets:
        print(f"FAIL antenna ratios not read: no Ant.b item at or above {options.floor} in {options.report}")
        sys.exit(2)

    highest = max(nets.values())
    print(f"{gates} gate items of {len(categories)} Ant.b layers, {len(nets)} nets at a ratio of {options.floor:g} or more")
    print(f"highest cumulative ratio {highest:.1f}")
    for threshold in sorted(options.count_above):
        print(f"nets above {threshold:g}: {sum(ratio > threshold for ratio in nets.values())}")
    if highest >= options.limit:
        print(f"FAIL antenna margin: {sum(ratio >= options.limit for ratio in nets.values())} nets at {options.limit:g} or more")
        sys.exit(1)
    print(f"PASS antenna margin: no net at {options.limit:g} or more")


if __name__ == "__main__":
    main()
