# Layout stream of a routed block

import os
import sys

import pya

lefs = [os.path.abspath(name) for name in lefs.split()]
cells = [os.path.abspath(name) for name in cells.split()]
allowed_empty = set(globals().get("black_boxes", "").split())

# Read the DEF with the kit's layer map, taking each cell's layout from the
# GDS files in place of its LEF abstract. The LEF files are named here by
# their full paths, because the technology file's own list counts from the
# folder of the DEF.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_layout_files = cells
options.lefdef_config.read_lef_with_def = False
print(f"gds_merge: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Stop on a cell without layout, black boxes aside
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in allowed_empty]
if empty:
    print(f"gds_merge: cells without layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

# Copy the pin shapes of the top cell onto the drawn metal. A wire of the
# level above that ends on a pin then overlaps drawn metal, which the DRC
# deck reads, and not the pin datatype alone.
pins = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon():
            top.shapes(drawn).insert(shape)
            pins += 1
print(f"gds_merge: {pins} pin shapes copied to drawn metal")

layout.write(out)
print(f"gds_merge: wrote {out} with top cell {top.name}")
