import re
import sys

import pya

lef_files = lefs.split()
layout_files = layouts.split()

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell but the top and the DEF's vias keeps only its name, so that the layouts read next fill it.
# A cell that is already filled, such as a standard cell inside a block's own GDS, is read only once.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True
reader = pya.LoadLayoutOptions()
reader.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in layout_files:
    layout.read(name, reader)

# CHECKS
allowed = re.compile(empty) if empty else None
faults = 0
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() or child.ghost_cell:
        if allowed and allowed.fullmatch(child.name):
            print(f"note: {child.name} has no layout and stays a black box")
        else:
            print(f"error: {child.name} has no layout")
            faults += 1
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if faults:
    sys.exit(1)

layout.write(out)
print(f"stage: {top.name} GDS written to {out}")
