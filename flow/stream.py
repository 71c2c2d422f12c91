# GDS of the final layout: the DEF's wires and pins through the kit's layer map, merged with the cells' GDS
#
# Run by KLayout with -rd: def_file, lyt, lefs (space-separated, technology first), gds_files
# (space-separated), allow_empty (regular expression of cells that have no layout), gds_out.

import re
import sys

import pya


def words(value):
    return [word for word in value.split() if word]


technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
# The technology file names its LEF relative to the DEF's folder, so the full paths are given here.
config.lef_files = words(lefs)
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.called_cells()}

# Cells of the DEF are empty until the cell libraries are read into the same layout by name.
for gds in words(gds_files):
    layout.read(gds)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

allowed = re.compile(allow_empty)
empty = sorted(name for name in placed
               if layout.cell(name) is not None and layout.cell(name).is_empty() and not allowed.fullmatch(name))
if empty:
    print(f"stream: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    sys.exit(1)

blackboxes = sorted(name for name in placed if allowed.fullmatch(name))
save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_out, save)
print(f"stream: {gds_out} with {len(placed)} cells, black boxes {', '.join(blackboxes) or 'none'}")
