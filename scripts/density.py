#!/usr/bin/env python3
"""Metal density of a final GDS over its die outline, against the kit's density rules."""

import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
WINDOWED = METALS[:5]

# the layer map names no slit purpose, so slits are taken from datatype 24 as in the kit's density deck
SLIT_DATATYPE = 24

EPILOG = """exit codes:
  0  every layer measured, none above a maximum; each layer below a minimum
     is listed as open, since the chip's fill must raise it (see --strict),
     and the last line then does not begin with PASS
  1  a layer or window above a maximum, or with --strict below a minimum
  2  the check could not run: GDS, top cell, outline, metal layer, kit map or
     rule missing or unreadable
"""


class Unmeasurable(Exception):
    pass


def read_layer_map(path):
    """GDS layer and datatype of each map entry, keyed by layer name and purpose."""
    entries = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unmeasurable(f"cannot read the layer map {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, layer, datatype = words
        for purpose in purposes.split(","):
            entries.setdefault((name, purpose), (int(layer), int(datatype)))
    return entries


def read_rules(deck_dir, kit_dir):
    """Rule values as the kit's density deck merges them, its process file over its defaults."""
    rules = {}
    paths = [deck_dir / "rule_decks" / "sg13g2_tech_default.json",
             kit_dir / "libs.tech" / "klayout" / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"]
    read = []
    for path in paths:
        if not path.is_file():
            if path == paths[0]:
                raise Unmeasurable(f"no rule file {path}")
            continue
        try:
            rules.update(json.loads(path.read_text())["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise Unmeasurable(f"cannot read the rules in {path}: {error}")
        read.append(path.name)
    return rules, read


def rule(rules, key):
    if key not in rules:
        raise Unmeasurable(f"the kit's rule files have no value {key}")
    return float(rules[key])


def global_limits(rules, metal):
    index = metal[-1]
    if metal.startswith("TopMetal"):
        return (rule(rules, f"TM{index}_c"), rule(rules, f"TM{index}_d"), f"TM{index}.c", f"TM{index}.d")
    key = "M1" if index == "1" else "Mn"
    return (rule(rules, f"{key}_j"), rule(rules, f"{key}_k"), f"M{index}.j", f"M{index}.k")


def piece_areas(layout, top, layers, die, step, threads):
    """Metal area of each piece of a step-wide tile grid, split where the edge-aligned windows begin.

    Returns {(x_low, y_low, x_high, y_high): area}, in database units.
    """

    class Receiver(db.TileOutputReceiver):
        def __init__(self):
            self.tiles = []

        def put(self, ix, iy, tile, obj, dbu, clip):
            self.tiles.append((tile, obj))

    drawing, fill, slit = layers
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.frame = die.to_dtype(layout.dbu)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.tile_size(step * layout.dbu, step * layout.dbu)
    processor.input("drawing", layout, top.cell_index(), drawing)
    metal = "drawing"
    if fill is not None:
        processor.input("fill", layout, top.cell_index(), fill)
        metal = "(drawing + fill)"
    if slit is not None:
        processor.input("slit", layout, top.cell_index(), slit)
        metal = f"({metal} - slit)"
    receiver = Receiver()
    processor.output("areas", receiver)
    processor.var("split_x", die.width() % step)
    processor.var("split_y", die.height() % step)
    processor.queue(f"""
      var box = _tile.bbox;
      var metal = {metal} & _tile & _frame;
      var x = box.left + split_x;
      var y = box.bottom + split_y;
      _output(areas, [
        metal.area(Box.new(box.left, box.bottom, x, y)), metal.area(Box.new(x, box.bottom, box.right, y)),
        metal.area(Box.new(box.left, y, x, box.top)), metal.area(Box.new(x, y, box.right, box.top))
      ])
    """)
    processor.execute("metal density")

    pieces = {}
    for tile, areas in receiver.tiles:
        x = tile.left + die.width() % step
        y = tile.bottom + die.height() % step
        corners = [(tile.left, tile.bottom, x, y), (x, tile.bottom, tile.right, y),
                   (tile.left, y, x, tile.top), (x, y, tile.right, tile.top)]
        for corner, area in zip(corners, areas):
            pieces[corner] = area
    return pieces


def window_starts(low, length, size, step):
    """Window origins stepped from the low edge, and again from the high edge, so windows reach both edges."""
    if length < size:
        return []
    span = length - size
    return sorted({low + offset for offset in range(0, span + 1, step)}
                  | {low + span - offset for offset in range(0, span + 1, step)})


def window_densities(pieces, die, size, step):
    windows = []
    for x in window_starts(die.left, die.width(), size, step):
        for y in window_starts(die.bottom, die.height(), size, step):
            area = sum(value for (x0, y0, x1, y1), value in pieces.items()
                       if x0 >= x and x1 <= x + size and y0 >= y and y1 <= y + size)
            windows.append((area / (size * size), x, y))
    return windows


def percent(value):
    return f"{100 * value:.2f}%"


def measure(arguments):
    kit = Path(arguments.kit)
    tech = kit / "libs.tech" / "klayout" / "tech"
    layer_map = read_layer_map(tech / "sg13g2.map")
    rules, rule_files = read_rules(tech / "drc", kit)

    # layers of the kit's map
    numbers = {}
    for metal in METALS:
        if (metal, "NET") not in layer_map:
            raise Unmeasurable(f"the layer map names no drawing layer for {metal}")
        drawing = layer_map[(metal, "NET")]
        numbers[metal] = (drawing, layer_map.get((metal, "FILL")), (drawing[0], SLIT_DATATYPE))
    if ("DIEAREA", "ALL") not in layer_map:
        raise Unmeasurable("the layer map names no die area layer")
    outline_layer = layer_map[("DIEAREA", "ALL")]

    # layout
    gds = Path(arguments.gds)
    if not gds.is_file():
        raise Unmeasurable(f"no GDS at {gds}")
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise Unmeasurable(f"cannot read {gds}: {str(error).splitlines()[0]}")
    if not layout.has_cell(arguments.top):
        names = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise Unmeasurable(f"no cell {arguments.top} in {gds} (top cells: {names})")
    top = layout.cell(arguments.top)

    def layer_index(number):
        return layout.find_layer(*number) if number else None

    # outline: the top cell's own die area shape, since every standard cell carries one as well
    index = layer_index(outline_layer)
    outline = db.Region(top.shapes(index)) if index is not None else db.Region()
    if outline.is_empty():
        raise Unmeasurable(f"{arguments.top} has no die outline on {outline_layer[0]}/{outline_layer[1]}")
    die = outline.bbox()
    if outline.count() != 1 or outline.area() != die.area():
        raise Unmeasurable(f"the die outline of {arguments.top} is not one rectangle")

    size = round(rule(rules, "MFil_h_w") / layout.dbu)
    step = size // 2
    print(f"{arguments.top} in {gds}")
    print(f"outline {die.width() * layout.dbu:.2f} by {die.height() * layout.dbu:.2f} um "
          f"({die.area() * layout.dbu ** 2:.0f} um2), top cell's shape on {outline_layer[0]}/{outline_layer[1]}")
    print(f"rules from {', '.join(rule_files)}")
    print("metal is drawing and fill less slits, SRAM macros included")
    print()

    results = {}
    for metal in METALS:
        drawing, fill, slit = numbers[metal]
        drawing_index = layer_index(drawing)
        if drawing_index is None or top.begin_shapes_rec(drawing_index).at_end():
            raise Unmeasurable(f"no shapes of {metal} ({drawing[0]}/{drawing[1]}) under {arguments.top}")
        indexes = (drawing_index, layer_index(fill), layer_index(slit))
        pieces = piece_areas(layout, top, indexes, die, step, arguments.threads)
        density = sum(pieces.values()) / die.area()
        windows = window_densities(pieces, die, size, step) if metal in WINDOWED else []
        results[metal] = (density, windows, indexes[1] is not None, indexes[2] is not None)

    # whole outline
    below = {metal: [] for metal in METALS}
    above = {metal: [] for metal in METALS}
    header = ("layer", "GDS", "fill", "slits", "area (um2)", "density", "minimum", "maximum", "rules", "result")
    rows = [header]
    for metal in METALS:
        density, windows, has_fill, has_slits = results[metal]
        low, high, low_rule, high_rule = global_limits(rules, metal)
        drawing = numbers[metal][0]
        result = "ok"
        if density < low:
            result = "below minimum"
            below[metal].append(f"{percent(density)} under the minimum {percent(low)} ({low_rule})")
        if density > high:
            result = "above maximum"
            above[metal].append(f"{percent(density)} above the maximum {percent(high)} ({high_rule})")
        rows.append((metal, f"{drawing[0]}/{drawing[1]}", "yes" if has_fill else "none", "yes" if has_slits else "none",
                     f"{density * die.area() * layout.dbu ** 2:.0f}", percent(density), percent(low), percent(high),
                     f"{low_rule}, {high_rule}", result))
    print_table(rows)
    print()

    # windows
    low = rule(rules, "MFil_h")
    high = rule(rules, "MFil_k")
    count = len(results[WINDOWED[0]][1])
    print(f"windows of {size * layout.dbu:.0f} by {size * layout.dbu:.0f} um, step {step * layout.dbu:.0f} um, "
          f"from the lower-left and the upper-right corner: {count} windows")
    if count == 0:
        print("no window fits the outline, so the windowed rules are not judged")
    else:
        rows = [("layer", "lowest", "at x, y (um)", "highest", "at x, y (um)", f"below {percent(low)}",
                 f"above {percent(high)}", "rules", "result")]
        for metal in WINDOWED:
            windows = results[metal][1]
            lowest = min(windows)
            highest = max(windows)
            under = sum(1 for window in windows if window[0] < low)
            over = sum(1 for window in windows if window[0] > high)
            index = metal[-1]
            result = "ok"
            if under:
                result = "below minimum"
                below[metal].append(f"{under} of {count} windows under {percent(low)} (M{index}Fil.h)")
            if over:
                result = "above maximum"
                above[metal].append(f"{over} of {count} windows above {percent(high)} (M{index}Fil.k)")
            rows.append((metal, percent(lowest[0]), f"{lowest[1] * layout.dbu:.2f}, {lowest[2] * layout.dbu:.2f}",
                         percent(highest[0]), f"{highest[1] * layout.dbu:.2f}, {highest[2] * layout.dbu:.2f}",
                         str(under), str(over), f"M{index}Fil.h, M{index}Fil.k", result))
        print_table(rows)
    print()

    high_layers = [metal for metal in METALS if above[metal]]
    low_layers = [metal for metal in METALS if below[metal]]
    for metal in high_layers:
        print(f"FAIL {metal} {', '.join(above[metal])}")
    for metal in low_layers:
        if arguments.strict:
            print(f"FAIL {metal} {', '.join(below[metal])}")
        else:
            print(f"open: {metal} {', '.join(below[metal])}, left to the chip's fill")

    # last line, which make signoff reads
    if high_layers:
        return 1, f"FAIL density: {layers(high_layers)} above a maximum: {', '.join(high_layers)}"
    if low_layers and arguments.strict:
        return 1, f"FAIL density (strict): {layers(low_layers)} under a minimum: {', '.join(low_layers)}"
    if low_layers:
        return 0, (f"density: every layer measured, none above its maximum, {layers(low_layers)} under "
                   f"{'its' if len(low_layers) == 1 else 'their'} minimum, open for the chip's fill: "
                   f"{', '.join(low_layers)}")
    return 0, "PASS density: every layer measured, each within its minimum and maximum"


def layers(names):
    return f"{len(names)} layer{'' if len(names) == 1 else 's'}"


def print_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True, help="merged GDS of the layout")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2"),
                        help="kit folder (default $PDK_ROOT/ihp-sg13g2)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--strict", action="store_true", help="a layer below a minimum fails as well")
    arguments = parser.parse_args()
    # a failure inside the layout reader or the tiling processor counts as not measured
    try:
        status, summary = measure(arguments)
    except (Unmeasurable, RuntimeError, OSError) as error:
        print(f"FAIL density not measured: {error}")
        return 2
    print(summary)
    return status


if __name__ == "__main__":
    sys.exit(main())
