"""Copy of a fill list with its first shape on one layer moved onto a routed wire of that layer."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def first_wire(def_path, layer, shortest):
    """Middle of the first routed segment of a signal net on the layer, at least shortest long."""
    in_nets = False
    for line in open(def_path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)$", line)
        if not match or match.group(1) != layer:
            continue
        points = POINT.findall(match.group(2))
        if len(points) < 2:
            continue
        (x1, y1), (x2, y2) = points[:2]
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if abs(x2 - x1) + abs(y2 - y1) >= shortest:
            return (x1 + x2) // 2, (y1 + y2) // 2
    sys.exit(f"no routed {layer} segment of {shortest} or more in {def_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="Metal3")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    x, y = first_wire(arguments.def_path, arguments.layer, 4000)
    moved = None
    with open(arguments.shapes) as source, open(arguments.out, "w") as target:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if moved is None and fields[0] == arguments.layer:
                x1, y1, x2, y2 = (int(value) for value in fields[1:5])
                half_width, half_height = (x2 - x1) // 2, (y2 - y1) // 2
                moved = (x1, y1, x - half_width, y - half_height)
                line = f"{arguments.layer}\t{x - half_width}\t{y - half_height}\t{x + half_width}\t{y + half_height}\n"
            target.write(line)
    if moved is None:
        sys.exit(f"no {arguments.layer} shape in {arguments.shapes}")
    print(f"{arguments.layer} shape at ({moved[0]}, {moved[1]}) moved to ({moved[2]}, {moved[3]}), onto the wire at ({x}, {y})")


if __name__ == "__main__":
    main()
