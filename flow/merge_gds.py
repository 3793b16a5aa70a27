# GDS merge

import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
print(f"merge_gds: {def_file} with the layer map of {lyt}")

# Read the layout on the platform's layer map, every cell left for its GDS
# The reader takes relative LEF paths from the DEF's folder, so give them whole.
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.macro_resolution_mode = 2
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Merge the cell layouts
for path in gds.split():
    print(f"merge_gds: reading {path}")
    layout.read(path)

# Fail on cells without a layout, the register macros aside
allowed = re.compile(allow_empty)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0 and not allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print(f"merge_gds: FAIL, {len(empty)} cells have no layout, first {sorted(empty)[:5]}")
    sys.exit(1)
print(f"merge_gds: {len(top.called_cells())} cells under {top.name}")

# Write the top cell and all below it. The library and structure headers
# carry no time of writing, so that the same layout gives the same bytes.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(out, save)
print(f"merge_gds: wrote {out}")
