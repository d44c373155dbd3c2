import re
import sys

import pya

# inputs come from klayout -rd: design, gds and lef
failures = []

with open(lef) as file:
    text = file.read()
macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", text, re.M | re.S)
if macro is None:
    sys.exit(f"FAIL gds no macro {design} in {lef}")
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
pins = set(re.findall(r"^  PIN (\S+)", macro.group(1), re.M))

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    failures.append(f"top cells {tops}, expected {design} alone")
top = layout.cell(design)

# the outline must be the abstract's, from the origin
if top is not None:
    box = top.bbox().to_dtype(layout.dbu)
    width, height = float(size.group(1)), float(size.group(2))
    print(f"gds {design} {box.width():.3f} by {box.height():.3f} um, lef {width:.3f} by {height:.3f} um")
    if (box.left, box.bottom) != (0, 0) or abs(box.width() - width) > 0.0005 or abs(box.height() - height) > 0.0005:
        failures.append(f"outline {box} differs from the lef's {width} by {height} um")

    # every pin of the abstract is labelled in the layout, and nothing else is
    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(pya.Shapes.STexts):
            labels.add(shape.text.string)
    print(f"gds {len(labels)} labels, lef {len(pins)} pins")
    for name in sorted(pins - labels):
        failures.append(f"lef pin {name} has no label")
    for name in sorted(labels - pins):
        failures.append(f"label {name} is no lef pin")

for text in failures:
    print(f"FAIL gds {text}")
if failures:
    print(f"FAIL gds, {len(failures)} failures")
    sys.exit(1)
print("PASS gds")
