import os
import re
import sys

import pya

# settings from klayout -rd
names = {key: globals()[key] for key in ("design", "layout_def", "lyt", "lefs", "cells", "empty", "out")}

# The LEF files are given by absolute path, since the technology's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in names["lefs"].split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(names["layout_def"], options)
top = layout.cell(names["design"])
if top is None:
    sys.exit(f"error: the DEF has no cell {names['design']}")

# The reader draws each cell from its LEF abstract. Those drawings are cleared and the kit's layouts
# read in their place, except for the vias, which the DEF defines itself.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in names["cells"].split():
    layout.read(path)

# Cells of the libraries that the design does not use are dropped, so that the file has one top cell.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

allowed = re.compile(names["empty"])
faults, empty = [], set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty():
        (empty.add if allowed.fullmatch(cell.name) else faults.append)(cell.name)
for name in sorted(empty):
    print(f"gds: {name} has no layout and stays an empty cell (its LEF pins stand for it)")
for name in faults:
    print(f"error: {name} has no layout in the cell libraries")
if faults:
    sys.exit(1)

saving = pya.SaveLayoutOptions()
saving.format = "GDS2"
layout.write(names["out"], saving)
print(f"gds: {names['out']} written, {len(list(top.called_cells()))} cells under {names['design']}")
