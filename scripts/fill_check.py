#!/usr/bin/env python3
"""Fill of a block GDS held to the block's abstract: every fill shape inside its layer's obstruction,
none inside an SRAM on the layers that the SRAM draws, and none on TopMetal2."""

import argparse
import sys

import klayout.db as db

# fill datatype of each layer in the kit's map
FILL = {"Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22), "Metal4": (50, 22), "Metal5": (67, 22),
        "TopMetal1": (126, 22), "TopMetal2": (134, 22)}
MACRO_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")


def obstructions(lef):
    boxes = {}
    inside = False
    layer = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words[:1] == ["END"]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                layer = words[1]
            elif inside and words[:1] == ["RECT"]:
                boxes.setdefault(layer, []).append(db.DBox(*(float(value) for value in words[1:5])))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL fill check: no cell {arguments.top} in {arguments.gds}")
        return 2
    boxes = obstructions(arguments.lef)
    macros = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13_"):
            macros.insert(instance.bbox())

    failed = []
    total = 0
    print(f"{'layer':10} {'fill shapes':>11} {'outside':>8} {'in SRAMs':>8}")
    for name, number in FILL.items():
        index = layout.find_layer(*number)
        fill = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        count = fill.count()
        total += count
        if name == "TopMetal2":
            print(f"{name:10} {count:11d}")
            if count:
                failed.append(f"{count} shapes on TopMetal2, which takes no fill")
            continue
        if name not in boxes:
            failed.append(f"the abstract has no obstruction on {name}")
            continue
        allowed = db.Region()
        for box in boxes[name]:
            allowed.insert(box.to_itype(layout.dbu))
        outside = fill.not_inside(allowed.merged())
        in_macros = fill.interacting(macros) if name in MACRO_LAYERS else db.Region()
        print(f"{name:10} {count:11d} {outside.count():8d} {in_macros.count():8d}")
        for polygon in outside.each():
            failed.append(f"{name} fill at {polygon.bbox().to_dtype(layout.dbu)} um outside the obstruction")
        for polygon in in_macros.each():
            failed.append(f"{name} fill at {polygon.bbox().to_dtype(layout.dbu)} um inside an SRAM")
    if total == 0:
        failed.append("the GDS holds no fill")
    for line in failed[:20]:
        print(line)
    if failed:
        print(f"FAIL fill check: {len(failed)} faults")
        return 1
    print(f"PASS fill check: {total} fill shapes, each inside its layer's obstruction and outside the SRAMs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
