#!/usr/bin/env python3
"""Density of a final GDS over its die outline and in the kit's windows, by layer, beside the kit's
density rules, and the share of the outline that the block's abstract obstructs on each layer."""

import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
FRONT = ("Activ", "GatPoly")
LAYERS = FRONT + METALS
WINDOWED = ("Activ",) + METALS[:5]

# drawing, extra and fill datatypes that the kit's density deck counts on the front-end layers,
# which the layer map does not name
FRONT_NUMBERS = {"Activ": ((1, 0), [(1, 20)], (1, 22)), "GatPoly": ((5, 0), [], (5, 22))}

# the layer map names no slit purpose, so slits are taken from datatype 24 as in the kit's density deck
SLIT_DATATYPE = 24

EPILOG = """Sign-off judges density, so the report gives figures and no verdict.
exit codes:
  0  every layer measured
  2  the GDS could not be measured: GDS, top cell, outline, layer, kit map,
     rule or abstract missing or unreadable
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


def global_limits(rules, name):
    """Global minimum and maximum of a layer (None where the kit sets none) and the rules' names."""
    if name == "Activ":
        return rule(rules, "AFil_g"), rule(rules, "AFil_g1"), "AFil.g, AFil.g1"
    if name == "GatPoly":
        return rule(rules, "GFil_g"), None, "GFil.g"
    index = name[-1]
    if name.startswith("TopMetal"):
        return rule(rules, f"TM{index}_c"), rule(rules, f"TM{index}_d"), f"TM{index}.c, TM{index}.d"
    key = "M1" if index == "1" else "Mn"
    return rule(rules, f"{key}_j"), rule(rules, f"{key}_k"), f"M{index}.j, M{index}.k"


def window_limits(rules, name):
    if name == "Activ":
        return rule(rules, "AFil_g2"), rule(rules, "AFil_g3"), "AFil.g2, AFil.g3"
    index = name[-1]
    return rule(rules, "MFil_h"), rule(rules, "MFil_k"), f"M{index}Fil.h, M{index}Fil.k"


def read_obstructions(lef):
    """Rectangles of the abstract's obstruction by layer, in um."""
    boxes = {}
    inside = False
    layer = None
    try:
        lines = Path(lef).read_text().splitlines()
    except OSError as error:
        raise Unmeasurable(f"cannot read the abstract {lef}: {error.strerror}")
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            boxes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if not boxes:
        raise Unmeasurable(f"the abstract {lef} has no obstruction")
    return boxes


def piece_areas(layout, top, layers, die, step, threads):
    """Area of each piece of a step-wide tile grid, split where the edge-aligned windows begin.

    Returns {(x_low, y_low, x_high, y_high): area}, in database units, of drawing, extra and fill
    layers less slits.
    """

    class Receiver(db.TileOutputReceiver):
        def __init__(self):
            self.tiles = []

        def put(self, ix, iy, tile, obj, dbu, clip):
            self.tiles.append((tile, obj))

    drawing, extra, fill, slit = layers
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.frame = die.to_dtype(layout.dbu)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.tile_size(step * layout.dbu, step * layout.dbu)
    processor.input("drawing", layout, top.cell_index(), drawing)
    metal = "drawing"
    for number, index in enumerate(extra):
        processor.input(f"extra{number}", layout, top.cell_index(), index)
        metal = f"({metal} + extra{number})"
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
    processor.execute("density")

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

    # layers: drawing, extra layers counted with it, fill, slits
    numbers = dict(FRONT_NUMBERS)
    for metal in METALS:
        if (metal, "NET") not in layer_map:
            raise Unmeasurable(f"the layer map names no drawing layer for {metal}")
        drawing = layer_map[(metal, "NET")]
        numbers[metal] = (drawing, [], layer_map.get((metal, "FILL")), (drawing[0], SLIT_DATATYPE))
    numbers = {name: value if len(value) == 4 else value + (None,) for name, value in numbers.items()}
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
    die_area = die.area() * layout.dbu ** 2

    size = round(rule(rules, "MFil_h_w") / layout.dbu)
    if round(rule(rules, "AFil_g_w") / layout.dbu) != size:
        raise Unmeasurable("the kit's Activ and metal windows differ in size")
    step = size // 2
    print(f"{arguments.top} in {gds}")
    print(f"outline {die.width() * layout.dbu:.2f} by {die.height() * layout.dbu:.2f} um "
          f"({die_area:.0f} um2), top cell's shape on {outline_layer[0]}/{outline_layer[1]}")
    print(f"rules from {', '.join(rule_files)}")
    print("each layer is drawing and fill less slits, SRAM macros included; figures only, since sign-off judges density")
    print()

    results = {}
    for name in LAYERS:
        drawing, extra, fill, slit = numbers[name]
        drawing_index = layer_index(drawing)
        if drawing_index is None or top.begin_shapes_rec(drawing_index).at_end():
            raise Unmeasurable(f"no shapes of {name} ({drawing[0]}/{drawing[1]}) under {arguments.top}")
        extra_indexes = [index for index in (layer_index(number) for number in extra) if index is not None]
        fill_index = layer_index(fill)
        slit_index = layer_index(slit)
        total = piece_areas(layout, top, (drawing_index, extra_indexes, fill_index, slit_index), die, step,
                            arguments.threads)
        filled = 0.0
        if fill_index is not None:
            filled = sum(piece_areas(layout, top, (fill_index, [], None, None), die, step, arguments.threads).values())
        density = sum(total.values()) / die.area()
        windows = window_densities(total, die, size, step) if name in WINDOWED else []
        results[name] = (density, filled / die.area(), windows, slit_index is not None)

    # whole outline
    under = []
    over = []
    rows = [("layer", "GDS", "fill (um2)", "total (um2)", "density", "minimum", "maximum", "rules", "against the rules")]
    for name in LAYERS:
        density, fill_share, windows, has_slits = results[name]
        low, high, names = global_limits(rules, name)
        drawing = numbers[name][0]
        where = "within"
        if density < low:
            where = "under the minimum"
            under.append(name)
        if high is not None and density > high:
            where = "over the maximum"
            over.append(name)
        rows.append((name, f"{drawing[0]}/{drawing[1]}", f"{fill_share * die_area:.0f}", f"{density * die_area:.0f}",
                     percent(density), percent(low), "none" if high is None else percent(high), names, where))
    print_table(rows)
    print()

    # windows
    count = len(results[WINDOWED[0]][2])
    print(f"windows of {size * layout.dbu:.0f} by {size * layout.dbu:.0f} um, step {step * layout.dbu:.0f} um, "
          f"from the lower-left and the upper-right corner: {count} windows")
    if count == 0:
        print("no window fits the outline")
    else:
        rows = [("layer", "lowest", "at x, y (um)", "highest", "at x, y (um)", "minimum", "maximum", "under", "over",
                 "rules")]
        for name in WINDOWED:
            windows = results[name][2]
            low, high, names = window_limits(rules, name)
            lowest = min(windows)
            highest = max(windows)
            below = sum(1 for window in windows if window[0] < low)
            above = sum(1 for window in windows if window[0] > high)
            if below and name not in under:
                under.append(name)
            if above and name not in over:
                over.append(name)
            rows.append((name, percent(lowest[0]), f"{lowest[1] * layout.dbu:.2f}, {lowest[2] * layout.dbu:.2f}",
                         percent(highest[0]), f"{highest[1] * layout.dbu:.2f}, {highest[2] * layout.dbu:.2f}",
                         percent(low), percent(high), str(below), str(above), names))
        print_table(rows)
    print()

    # obstructions of the abstract
    if arguments.lef:
        boxes = read_obstructions(arguments.lef)
        rows = [("layer", "obstructed (um2)", "of outline", "open (um2)")]
        for name in METALS:
            region = db.Region()
            for box in boxes.get(name, []):
                region.insert(db.DBox(*box).to_itype(layout.dbu))
            area = region.merged().area() * layout.dbu ** 2
            rows.append((name, f"{area:.0f}", percent(area / die_area), f"{die_area - area:.0f}"))
        print(f"obstructions of the abstract {arguments.lef}")
        print_table(rows)
        print()

    return 0, (f"density measured on {len(LAYERS)} layers: {len(under)} under a minimum"
               f"{' (' + ', '.join(under) + ')' if under else ''}, {len(over)} over a maximum"
               f"{' (' + ', '.join(over) + ')' if over else ''}")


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
    parser.add_argument("--lef", help="the block's abstract, for the obstruction of each layer")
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
