import re
import sys

import pya

# inputs come from klayout -rd: def_file, lef_files, picture_file and picture_width

UNITS = [
    ("u_in", "input buffer", 0xF28E2B),
    ("u_fft", "engine", 0x59A14F),
    ("u_eq", "equalizer", 0xEDC948),
    ("u_est", "estimator", 0x4E79A7),
    ("u_it/u_ic", "canceller", 0x76B7B2),
    ("u_it/u_det", "detector", 0xFF9DA7),
    ("u_it", "gateway registers", 0xBCBD22),
    ("u_iso", "clamps", 0x17BECF),
    ("u_out", "output stage", 0xE15759),
    ("u_seq", "sequencer", 0x9C755F),
    ("u_regs", "registers", 0xB07AA1),
    ("spare", "cells", 0xFF00FF),
]
OTHER_COLOR = 0x5A5A5A
DIE_COLOR = 0x808080
OUTLINE_COLOR = 0xD0D0D0
WHITE = 0xFFFFFF
FENCE = "it_region"
CLAMP_BAND = "gateway_clamps"
# as in the floorplan check, a macro within this distance of the boundary closes the gateway
GATEWAY_REACH = 200.0
PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP"}


def fail(message):
    # klayout exits with 0 when sys.exit is given a message
    print(f"error: {message}")
    sys.exit(1)


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    classes[macro] = set()
                elif macro and words[0] == "CLASS":
                    classes[macro] = set(words[1:])
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes, classes


def def_statements(path):
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("UNITS", "DIEAREA"):
                    yield words[0], line
                elif words[0] in ("REGIONS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END":
                if section == "COMPONENTS":
                    return
                section = None
                continue
            statement += line
            if line.rstrip().endswith(";"):
                yield section, statement
                statement = ""


def hierarchy(name):
    return name.replace("\\", "").split("/")


def unit_of(name):
    parts = hierarchy(name)
    if parts[-1].startswith("spare_"):
        return "spare"
    if len(parts) < 2:
        return None
    if parts[0] == "u_it" and parts[1] in ("u_det", "u_ic"):
        return "u_it/" + parts[1]
    return parts[0]


def shade(color, factor):
    red, green, blue = (color >> 16) & 255, (color >> 8) & 255, color & 255
    return int(red * factor) << 16 | int(green * factor) << 8 | int(blue * factor)


sizes, classes = read_lef(lef_files.split())

# placed cells, macros and regions
scale = 1000.0
die = None
regions = {}
cells = []
macros = []
unplaced = 0
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
for section, text in def_statements(def_file):
    if section == "UNITS":
        scale = float(text.split()[3])
    elif section == "DIEAREA":
        xs, ys = zip(*[(float(x) / scale, float(y) / scale) for x, y in point.findall(text)])
        die = pya.DBox(min(xs), min(ys), max(xs), max(ys))
    elif section == "REGIONS":
        corners = [pya.DPoint(float(x) / scale, float(y) / scale) for x, y in point.findall(text)]
        regions[text.split()[1]] = [pya.DBox(corners[i], corners[i + 1]) for i in range(0, len(corners), 2)]
    else:
        name, master = text.split()[1:3]
        found = placement.search(text)
        if not found:
            unplaced += 1
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        if classes[master] & PHYSICAL_CLASSES:
            continue
        width, height = sizes[master]
        if found.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(found.group(1)) / scale, float(found.group(2)) / scale
        box = pya.DBox(x, y, x + width, y + height)
        if "BLOCK" in classes[master]:
            macros.append((name, box))
        else:
            cells.append((unit_of(name), box))

if die is None:
    fail(f"no DIEAREA in {def_file}")
for region in (FENCE, CLAMP_BAND):
    if region not in regions:
        fail(f"no region {region} in {def_file}")

# layers in drawing order, the last on top
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def layer(fill, frame, dither=0, line_style=0, width=1):
    number = len(styles) + 1
    styles.append((number, fill, frame, dither, line_style, width))
    return top.shapes(layout.layer(number, 0))


legend_text = layer(WHITE, WHITE)
other_shapes = layer(OTHER_COLOR, OTHER_COLOR)
cell_shapes = {unit: layer(color, color) for unit, text, color in UNITS}
macro_shapes = {unit: layer(shade(color, 0.4), color) for unit, text, color in UNITS}
die_shapes = layer(0, DIE_COLOR, dither=1)
fence_shapes = layer(0, OUTLINE_COLOR, dither=1, width=2)
band_shapes = layer(0, OUTLINE_COLOR, dither=1, line_style=2, width=2)
gateway_shapes = layer(WHITE, WHITE)
macro_text = layer(WHITE, WHITE)

counts = {}
for unit, box in cells:
    if unit in cell_shapes:
        cell_shapes[unit].insert(box)
    else:
        unit = "other"
        other_shapes.insert(box)
    counts[unit] = counts.get(unit, 0) + 1
missing = [unit for unit, text, color in UNITS if unit not in counts]
if missing:
    fail(f"no cells of {', '.join(missing)} in {def_file}")

text_size = die.width() / 90


def label(shapes, text, x, y, halign=pya.HAlign.HAlignCenter, rotation=pya.DTrans.R0):
    shape = pya.DText(text, pya.DTrans(rotation, pya.DVector(x, y)))
    shape.size = text_size
    shape.halign = halign
    shape.valign = pya.VAlign.VAlignCenter
    shapes.insert(shape)


for name, box in macros:
    unit = unit_of(name)
    if unit not in macro_shapes:
        fail(f"macro {name} belongs to no unit")
    macro_shapes[unit].insert(box)
    rotation = pya.DTrans.R90 if box.height() > box.width() else pya.DTrans.R0
    label(macro_text, hierarchy(name)[-2].removeprefix("u_"), box.center().x, box.center().y, rotation=rotation)

die_shapes.insert(die)
for box in regions[FENCE]:
    fence_shapes.insert(box)
for box in regions[CLAMP_BAND]:
    band_shapes.insert(box)

# gateway along the top of the fence
fence = pya.DBox()
for box in regions[FENCE]:
    fence += box
boundary = fence.top
gateway_west = fence.left
for name, box in macros:
    if box.top > boundary - GATEWAY_REACH and box.bottom < boundary + GATEWAY_REACH:
        gateway_west = max(gateway_west, box.right)
bar = die.width() / 300
gateway_shapes.insert(pya.DBox(gateway_west, boundary - bar, fence.right, boundary + bar))

# legend below the die
entries = [(f"{unit} {text}", cell_shapes[unit]) for unit, text, color in UNITS]
entries += [
    ("other cells", other_shapes),
    (f"fence {FENCE} (VDD_IT)", fence_shapes),
    (f"clamp band {CLAMP_BAND}", band_shapes),
    ("gateway", gateway_shapes),
]
columns = 3
row_pitch = text_size * 1.6
legend_height = row_pitch * ((len(entries) + columns - 1) // columns + 0.5)
swatch = text_size * 0.9
for index, (text, shapes) in enumerate(entries):
    x = die.left + die.width() / columns * (index % columns) + text_size
    y = die.bottom - row_pitch * (index // columns + 0.75)
    if shapes is gateway_shapes:
        shapes.insert(pya.DBox(x, y - bar, x + swatch * 1.5, y + bar))
    else:
        shapes.insert(pya.DBox(x, y - swatch / 2, x + swatch * 1.5, y + swatch / 2))
    # klayout marks the origin of a text with a dot, so the origin lies under the swatch and a
    # leading space keeps the text clear of it
    label(legend_text, " " + text, x + swatch * 1.5, y, pya.HAlign.HAlignLeft)

# image
view = pya.LayoutView()
view.show_layout(layout, False)
for key, value in (
    ("background-color", "#000000"),
    ("grid-visible", "false"),
    ("text-font", "2"),
    ("apply-text-trans", "true"),
    ("text-lazy-rendering", "false"),
):
    view.set_config(key, value)
view.clear_layers()
for number, fill, frame, dither, line_style, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.line_style = line_style
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

area = pya.DBox(die.left, die.bottom - legend_height, die.right, die.top)
width = int(picture_width)
height = round(width * area.height() / area.width())
view.save_image_with_options(picture_file, width, height, 0, 1, 0, area, False)

for unit, count in sorted(counts.items()):
    print(f"{unit:12s} {count:7d} cells")
print(f"{len(macros)} macros, {unplaced} unplaced components, gateway from x = {gateway_west:.2f} um")
print(f"wrote {picture_file}, {width} by {height} pixels")
