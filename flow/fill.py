import argparse
import multiprocessing
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# kit figures in um, from the kit's layout rules for SG13G2: Activ:Filler (section 5.6),
# Metal(n):Filler (5.18) and TopMetal1:Filler (5.23)
METAL_FILL_MIN_WIDTH = 1.0      # MFil.a1
METAL_FILL_MAX_WIDTH = 5.0      # MFil.a2
METAL_FILL_SPACE = 0.42         # MFil.b
METAL_FILL_TO_METAL = 0.42      # MFil.c
TOP_FILL_MIN_WIDTH = 5.0        # TM1Fil.a
TOP_FILL_MAX_WIDTH = 10.0       # TM1Fil.a1
TOP_FILL_SPACE = 3.0            # TM1Fil.b
TOP_FILL_TO_METAL = 3.0         # TM1Fil.c
ACTIV_FILL_MAX_WIDTH = 5.0      # AFil.a
ACTIV_FILL_SPACE = 0.42         # AFil.b
ACTIV_FILL_TO_POLY = 1.1        # AFil.c, to Cont and GatPoly
ACTIV_FILL_TO_ACTIV = 0.42      # AFil.c1
ACTIV_FILL_TO_WELL = 1.0        # AFil.d, to NWell

# keep-outs of the design, derived in doc/floorplan.rst
SIGNAL_SPACE = 0.5              # fill to any wire, pin or cell shape of a signal net on the same layer
SUPPLY_SPACE = 0.6              # fill to supply wires, which take no coupling
CLOCK_HALO = 1.5                # fill to a clock wire on its own layer
CLOCK_FOOTPRINT = 0.5           # fill to a clock wire's outline on the layers above and below it
MACRO_MARGIN = 1.0              # fill to the outline of an SRAM, on the layers that the SRAM draws
OBSTRUCTION_MARGIN = 0.5        # fill to the edge of the abstract's obstruction
EDGE_MARGIN = 1.1               # front-end fill to the die's edge

# Metal1 and TopMetal1 take a fixed grid of rectangles. Metal1 fill sits between the rails of a row,
# so its grid has the row pitch and starts half a free height above the core's lower edge.
# Each grid: width and height of a shape, pitch in x and y, and the grid's origin (um).
ROW_HEIGHT = 3.78
CORE_BOTTOM = 22.68
GRIDS = {
    "Metal1": (4.0, 2.0, 4.6, ROW_HEIGHT, 0.0, CORE_BOTTOM + (ROW_HEIGHT - 2.0) / 2),
    "TopMetal1": (5.0, 5.0, 10.0, 10.0, 0.0, 0.0),
}

# Metal2 to Metal5 and Activ are filled in passes of falling size, each pass aligned to the room that
# the one before left: squares, then bars of the minimum width in both directions for the strips
# between parallel wires, then the smallest squares. Shapes stand at least the spacing apart, also
# from those of earlier passes. Each entry: shapes (width and height) and spacing (um).
METAL_PASSES = ((4.0, 4.0), (2.0, 2.0), (4.0, 1.0), (1.0, 4.0), (2.0, 1.0), (1.0, 2.0), (1.0, 1.0))
PASSES = {name: (METAL_PASSES, 0.45) for name in ("Metal2", "Metal3", "Metal4", "Metal5")}
PASSES["Activ"] = (((5.0, 5.0), (2.0, 2.0), (1.0, 1.0)), 0.5)
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
MACRO_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
SUPPLY_NETS = ("VDD", "VSS", "VDD_IT")
NET_PROPERTY = 1

# GDS layers of the kit's map; Activ has no fill entry there, so its fill datatype is the density deck's
LAYERS = {
    "Activ": ((1, 0), (1, 22)),
    "GatPoly": ((5, 0), None),
    "Cont": ((6, 0), None),
    "NWell": ((31, 0), None),
}
OUTLINE = (189, 4)

TILE = 100.0
BORDER = 6.0


def read_layer_map(path):
    entries = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, layer, datatype = words
        for purpose in purposes.split(","):
            entries.setdefault((name, purpose), (int(layer), int(datatype)))
    return entries


def read_obstructions(lef, names):
    """Rectangles of the abstract's obstruction on each layer, in um."""
    boxes = {name: [] for name in names}
    inside = False
    layer = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"] and layer in boxes:
            boxes[layer].append(tuple(float(value) for value in words[1:5]))
    for name in names:
        if not boxes[name]:
            sys.exit(f"error: the abstract {lef} obstructs nothing on {name}")
    return boxes


def clock_nets(def_file):
    """Nets that the DEF marks as clock nets."""
    names = set()
    current = None
    in_nets = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
            if current and "+ USE CLOCK" in line:
                names.add(current)
    if not names:
        sys.exit(f"error: {def_file} marks no clock net")
    return names


class Job:
    """The layout and the regions that every tile reads, shared by the worker processes."""


JOB = Job()


def um(value):
    return int(round(value / JOB.layout.dbu))


def grid(tile, name):
    """Shapes of the layer's grid whose lower-left corner lies in the tile."""
    width, height, x_pitch, y_pitch, x_origin, y_origin = (um(value) for value in GRIDS[name])
    x_origin += JOB.die.left
    y_origin += JOB.die.bottom
    x_first = x_origin + -(-(tile.left - x_origin) // x_pitch) * x_pitch
    y_first = y_origin + -(-(tile.bottom - y_origin) // y_pitch) * y_pitch
    region = db.Region()
    for x in range(x_first, tile.right, x_pitch):
        for y in range(y_first, tile.top, y_pitch):
            region.insert(db.Box(x, y, x + width, y + height))
    return region


def passes(tile, room, name):
    """Shapes placed in the room, in passes of falling size, at least the spacing apart within the tile
    and from the shapes of the tiles beside it."""
    shapes, space = PASSES[name]
    halo = um(space) // 2

    # Each shape is placed with a halo of half the spacing, and the room grows by that halo, so
    # shapes keep their distance from wires and from each other however the placement aligns them.
    room = room.sized(halo) & db.Region(tile)
    scratch = db.Layout()
    scratch.dbu = JOB.layout.dbu
    target = scratch.create_cell("fill")
    marker = scratch.layer(1, 0)
    for width, height in shapes:
        width = um(width)
        height = um(height)
        shape = scratch.create_cell(f"shape_{width}_{height}")
        shape.shapes(marker).insert(db.Box(0, 0, width, height))
        left = db.Region()
        target.fill_region(room, shape.cell_index(), db.Box(-halo, -halo, width + halo, height + halo),
                           db.Vector(width + 2 * halo, 0), db.Vector(0, height + 2 * halo), None, left,
                           db.Vector(0, 0), None)
        room = left
    target.flatten(True)
    return db.Region(target.shapes(marker))


def drawn(index, box):
    return db.Region(db.RecursiveShapeIterator(JOB.layout, JOB.top, index, box, True))


def metal_fill(tile, outer, name):
    index = JOB.drawing[name]
    shapes = drawn(index, outer)
    supply = JOB.supply[name] & outer
    if name == "TopMetal1":
        keep = shapes.sized(um(TOP_FILL_TO_METAL))
    else:
        keep = (shapes - supply).sized(um(SIGNAL_SPACE)) + supply.sized(um(SUPPLY_SPACE))
    keep += JOB.clock_halo[name] & outer
    if name in MACRO_LAYERS:
        keep += JOB.macros & outer
    room = (JOB.obstruction[name] & outer) - keep
    if name in GRIDS:
        return grid(tile, name).inside(room)
    return passes(tile, room, name)


def activ_fill(tile, outer):
    keep = JOB.cells & outer
    keep += drawn(JOB.drawing["NWell"], outer).sized(um(ACTIV_FILL_TO_WELL))
    keep += (drawn(JOB.drawing["GatPoly"], outer) + drawn(JOB.drawing["Cont"], outer)).sized(um(ACTIV_FILL_TO_POLY))
    keep += drawn(JOB.drawing["Activ"], outer).sized(um(ACTIV_FILL_TO_ACTIV))
    room = (JOB.inner_die & outer) - keep
    return passes(tile, room, "Activ")


def fill_tile(tile):
    outer = tile.enlarged(um(BORDER), um(BORDER))
    found = {}
    for name in JOB.layers:
        region = activ_fill(tile, outer) if name == "Activ" else metal_fill(tile, outer, name)
        found[name] = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in region.each())]
    return found


def main():
    parser = argparse.ArgumentParser(description="metal and Activ fill of a merged block GDS, drawn in its top cell")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract, whose obstructions bound the fill")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the clock nets")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--shapes", required=True, help="fill shapes as tab-separated layer and box in nm")
    parser.add_argument("--layers", default=" ".join(METALS + ("Activ",)))
    parser.add_argument("--copy-from", help="a filled GDS whose fill is taken over on --copy-layers")
    parser.add_argument("--copy-layers", default="")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    started = time.time()

    # layers
    layer_map = read_layer_map(Path(arguments.kit) / "libs.tech" / "klayout" / "tech" / "sg13g2.map")
    numbers = dict(LAYERS)
    for name in METALS:
        numbers[name] = (layer_map[(name, "NET")], layer_map[(name, "FILL")])
    JOB.layers = arguments.layers.split()
    copied = arguments.copy_layers.split()
    if set(JOB.layers) & set(copied):
        sys.exit("error: a layer is both drawn and copied")

    # layout
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"error: no cell {arguments.top} in {arguments.gds}")
    JOB.layout = layout
    JOB.top = top
    JOB.drawing = {}
    for name, (drawing, _) in numbers.items():
        JOB.drawing[name] = layout.layer(*drawing)
    for name in METALS + ("Activ",):
        fill = numbers[name][1]
        existing = layout.find_layer(*fill)
        if existing is not None and not top.begin_shapes_rec(existing).at_end():
            sys.exit(f"error: {arguments.gds} already holds fill on {name}")

    outline = db.Region(top.shapes(layout.layer(*OUTLINE)))
    if outline.count() != 1:
        sys.exit(f"error: {arguments.top} has no single outline on {OUTLINE[0]}/{OUTLINE[1]}")
    JOB.die = outline.bbox()
    JOB.inner_die = db.Region(JOB.die.enlarged(-um(EDGE_MARGIN), -um(EDGE_MARGIN)))

    # obstructions of the abstract, less a margin
    obstruction = read_obstructions(arguments.lef, METALS)
    JOB.obstruction = {}
    for name in METALS:
        region = db.Region()
        for box in obstruction[name]:
            region.insert(db.DBox(*box).to_itype(layout.dbu))
        JOB.obstruction[name] = region.merged().sized(-um(OBSTRUCTION_MARGIN))

    # supply and clock wires of the top cell, by the net names that the GDS carries
    clocks = clock_nets(arguments.def_file)
    JOB.supply = {}
    clock = {}
    for name in METALS:
        supply = db.Region()
        wires = db.Region()
        for shape in top.shapes(JOB.drawing[name]).each():
            net = shape.property(NET_PROPERTY) if shape.prop_id else None
            if net is None:
                continue
            if net in SUPPLY_NETS:
                supply.insert(shape.polygon)
            elif net in clocks:
                wires.insert(shape.polygon)
        JOB.supply[name] = supply.merged()
        clock[name] = wires.merged()
    JOB.clock_halo = {}
    for position, name in enumerate(METALS):
        near = clock[name].sized(um(CLOCK_HALO))
        for other in METALS[max(0, position - 1):position] + METALS[position + 1:position + 2]:
            near += clock[other].sized(um(CLOCK_FOOTPRINT))
        JOB.clock_halo[name] = near.merged()

    # SRAMs and cells
    JOB.macros = db.Region()
    JOB.cells = db.Region()
    macro_count = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA"):
            continue
        JOB.cells.insert(instance.bbox())
        if name.startswith("RM_IHPSG13_"):
            JOB.macros.insert(instance.bbox())
            macro_count += 1
    JOB.macros = JOB.macros.merged().sized(um(MACRO_MARGIN))
    JOB.cells = JOB.cells.merged()
    prepared = time.time() - started

    # tiles
    tiles = []
    step = um(TILE)
    for x in range(JOB.die.left, JOB.die.right, step):
        for y in range(JOB.die.bottom, JOB.die.top, step):
            tiles.append(db.Box(x, y, min(x + step, JOB.die.right), min(y + step, JOB.die.top)))
    with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
        results = pool.map(fill_tile, tiles, chunksize=4)
    shapes = {name: sorted(box for found in results for box in found[name]) for name in JOB.layers}

    # fill taken over from an earlier filled GDS
    if copied:
        earlier = db.Layout()
        earlier.read(arguments.copy_from)
        earlier_top = earlier.cell(arguments.top)
        for name in copied:
            index = earlier.find_layer(*numbers[name][1])
            boxes = []
            if index is not None:
                for shape in earlier_top.shapes(index).each():
                    box = shape.bbox()
                    boxes.append((box.left, box.bottom, box.right, box.top))
            if not boxes:
                sys.exit(f"error: {arguments.copy_from} holds no fill on {name}")
            shapes[name] = sorted(boxes)

    # the filled GDS, written without time stamps so that a rerun gives the same bytes
    with open(arguments.shapes, "w") as stream:
        for name in METALS + ("Activ",):
            if name not in shapes:
                continue
            target = layout.layer(*numbers[name][1])
            for box in shapes[name]:
                top.shapes(target).insert(db.Box(*box))
                stream.write(f"{name}\t{box[0]}\t{box[1]}\t{box[2]}\t{box[3]}\n")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)

    # summary
    die_area = JOB.die.area() * layout.dbu ** 2
    print(f"{arguments.top}: {len(tiles)} tiles of {TILE:.0f} um, {macro_count} SRAMs, {len(clocks)} clock nets, "
          f"prepared in {prepared:.0f} s, filled in {time.time() - started:.0f} s")
    print(f"{'layer':10} {'shapes':>8} {'fill (um2)':>11} {'of outline':>10}  pattern")
    for name in METALS + ("Activ",):
        if name not in shapes:
            continue
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in shapes[name]) * layout.dbu ** 2
        if name in copied:
            how = "copied"
        elif name in GRIDS:
            width, height, x_pitch, y_pitch = GRIDS[name][:4]
            how = f"{width} by {height} um at {x_pitch} by {y_pitch} um"
        else:
            kinds, space = PASSES[name]
            how = f"{', '.join(f'{width:g}x{height:g}' for width, height in kinds)} um, {space} um apart"
        print(f"{name:10} {len(shapes[name]):8d} {area:11.0f} {100 * area / die_area:9.2f}%  {how}")


if __name__ == "__main__":
    main()
