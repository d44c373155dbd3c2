import re
import sys

import pya

# inputs come from klayout -rd: design, def_file, lyt, map_file, lef_files, gds_files, gds_out and
# allow_empty, which names the SRAMs' own placeholder cells that carry no shapes
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# the abstract views from LEF give way to the drawn cells
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

placeholder = re.compile(allow_empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"error: cell {cell.name} has no drawn view")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, {gds_out} not written")

merged.write(gds_out)
print(f"wrote {gds_out} with {merged.cells()} cells")
