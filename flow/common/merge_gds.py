import os
import sys

import pya

# tech, lefs, cells, design and out come from klayout -rd.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(tech), config.map_file)

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# CELL GEOMETRY
# Each cell that the DEF places takes its drawn layout in place of the LEF
# abstract.
filled = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed if name not in filled and not name.startswith("VIA_"))
if missing:
    sys.exit("no drawn layout for: " + " ".join(missing))

layout.write(out)
