"""Power before and after the fill against sign-off's figure of the same activity and against the bar."""

import argparse
import json
import re
import sys

GROUPS = ("sequential", "combinational", "clock", "macro", "total")


def figures(path):
    """Total and groups in mW of one power report."""
    found = {}
    for line in open(path):
        match = re.match(r"^(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line.strip())
        if match and match.group(1) in GROUPS:
            found[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if "total" not in found:
        sys.exit(f"no power figures in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=5, action="append", required=True,
                        metavar=("MODE", "UNFILLED", "FILLED", "SIGNOFF_REPORT", "LIMIT_MW"))
    parser.add_argument("--calibration", type=float, default=1.0, help="largest gap to sign-off's figure, in percent")
    arguments = parser.parse_args()

    failures = []
    rows = []
    groups = []
    for mode, unfilled_path, filled_path, signoff_path, limit in arguments.run:
        unfilled = figures(unfilled_path)
        filled = figures(filled_path)
        signoff = json.load(open(signoff_path))["figures"]["power_mw"]
        limit = float(limit)
        before = unfilled["total"][3]
        after = filled["total"][3]
        gap = 100 * (before - signoff) / signoff
        rows.append((mode, signoff, before, gap, after, 100 * (after - before) / before, limit))
        if abs(gap) > arguments.calibration:
            failures.append(f"{mode}: {before:.2f} mW without fill is {gap:+.2f}% from sign-off's {signoff:.2f} mW, "
                            f"over {arguments.calibration}%")
        if after > limit:
            failures.append(f"{mode}: {after:.2f} mW with fill above the bar of {limit:.2f} mW")
        for group in GROUPS:
            groups.append((mode, group, unfilled[group][1], filled[group][1], unfilled[group][3], filled[group][3]))

    print(f"{'mode':9} {'sign-off':>9} {'unfilled':>9} {'gap':>7} {'filled':>9} {'change':>7} {'bar':>7}  (mW)")
    for mode, signoff, before, gap, after, change, limit in rows:
        print(f"{mode:9} {signoff:9.2f} {before:9.2f} {gap:+6.2f}% {after:9.2f} {change:+6.2f}% {limit:7.2f}")
    print()
    print(f"{'mode':9} {'group':14} {'switching':>19} {'total':>19}  (mW, unfilled > filled)")
    for mode, group, switching_before, switching_after, before, after in groups:
        print(f"{mode:9} {group:14} {switching_before:8.3f} > {switching_after:8.3f} {before:8.3f} > {after:8.3f}")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS power with fill within the bars, and without it within {arguments.calibration}% of sign-off")


if __name__ == "__main__":
    main()
