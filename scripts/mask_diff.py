"""Masks that differ between two GDS files of one design.

Every layer and datatype of either file is compared flat (XOR of the top cells, in tiles). A layer
that differs and is not in the allowed list fails the comparison.

Run with: klayout -b -r scripts/mask_diff.py -rd before=A.gds -rd after=B.gds -rd top=TOP
  -rd allowed="Metal1 Metal2" -rd layermap=KIT.map [-rd threads=N] [-rd layers="Metal3 TopMetal1"]
"""

import sys

import pya

# kit layer names by GDS number, from the flow's layer map (name, purpose, layer, datatype)
LAYER_NAMES = {}


def read_layer_names(path):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or line.startswith("#"):
                continue
            try:
                LAYER_NAMES.setdefault(int(fields[2]), fields[0])
            except ValueError:
                continue


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        print(f"ERROR {path} has no cell {name}")
        sys.exit(2)
    return cell


def main():
    before_path = globals().get("before")
    after_path = globals().get("after")
    top_name = globals().get("top")
    if not (before_path and after_path and top_name and globals().get("layermap")):
        print("ERROR before, after, top and layermap must be given")
        sys.exit(2)
    allowed = set(globals().get("allowed", "").split())
    only = set(globals().get("layers", "").split())
    threads = int(globals().get("threads", "4"))
    read_layer_names(layermap)

    before_layout = pya.Layout()
    before_layout.read(before_path)
    after_layout = pya.Layout()
    after_layout.read(after_path)
    if abs(before_layout.dbu - after_layout.dbu) > 1e-12:
        print("ERROR the files have different database units")
        sys.exit(2)
    before_top = top_cell(before_layout, top_name, before_path)
    after_top = top_cell(after_layout, top_name, after_path)

    keys = set()
    for layout in (before_layout, after_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    failed = []
    changed = []
    print(f"{'layer':<12} {'gds':>7} {'xor_um2':>14} result")
    for layer, datatype in sorted(keys):
        name = LAYER_NAMES.get(layer, f"layer{layer}")
        if datatype != 0:
            name = f"{name}.{datatype}"
        if only and name not in only:
            continue
        before_index = before_layout.find_layer(layer, datatype)
        after_index = after_layout.find_layer(layer, datatype)
        if before_index is None:
            before_index = before_layout.layer(layer, datatype)
        if after_index is None:
            after_index = after_layout.layer(layer, datatype)

        difference = pya.Region()
        processor = pya.TilingProcessor()
        processor.input("a", before_layout, before_top.cell_index(), before_index)
        processor.input("b", after_layout, after_top.cell_index(), after_index)
        processor.output("x", difference)
        processor.tile_size(200.0, 200.0)
        processor.threads = threads
        processor.dbu = before_layout.dbu
        processor.queue("_output(x, a ^ b)")
        processor.execute(f"xor of {name}")

        area = difference.area() * before_layout.dbu * before_layout.dbu
        if difference.is_empty():
            result = "unchanged"
        elif LAYER_NAMES.get(layer) in allowed and datatype == 0 or name in allowed:
            result = "changed"
            changed.append(name)
        else:
            result = "changed, not allowed"
            failed.append(name)
        print(f"{name:<12} {layer:>4}/{datatype:<2} {area:>14.3f} {result}")

    print(f"masks changed: {' '.join(changed + failed) if changed or failed else 'none'}")
    if failed:
        print(f"FAIL masks outside the allowed list changed: {' '.join(failed)}")
        sys.exit(1)
    print(f"PASS only allowed masks changed ({len(changed)} of {len(keys)} layers)")


main()
