import os
import re
import sys

import pya

# tech, lefs, cells, design and out come from klayout -rd.
# The DEF reader looks for a relative LEF path beside the DEF, so every path
# is made absolute first.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(tech), config.map_file)

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()


# klayout -r ends with status 0 on sys.exit with a message, so the message
# is written out here and the status given as a number.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    sys.exit(1)


def shapes(source_layout, cell, key):
    index = source_layout.find_layer(*key)
    return pya.Region(cell.begin_shapes_rec(index)) if index is not None else pya.Region()


def same_geometry(cell, other_layout, other_cell):
    keys = {(info.layer, info.datatype) for info in layout.layer_infos() + other_layout.layer_infos()}
    return all((shapes(layout, cell, key) ^ shapes(other_layout, other_cell, key)).is_empty() for key in keys)


# CELL GEOMETRY
# Each GDS is read into the layout itself, so that a cell of the same name,
# whether a LEF abstract or a cell read from an earlier GDS, is replaced by
# its drawn layout and never copied under a new name. A tile's GDS brings
# the via cells of its own routing, and any of them that the design uses too
# must match the design's, since only one of each name can stay.
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
filled = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or not source.name.startswith("VIA_"):
            continue
        if not same_geometry(target, library, source):
            fail(f"{path}: via cell {source.name} differs from the design's")
    if library.cell(top.name) is not None:
        fail(f"{path} holds a cell named {top.name}, the design's own")
    filled.update(cell.name for cell in library.each_cell())
    layout.read(path, reading)

# The kit's GDS holds every cell of the library, and the unused ones would
# stay as further top cells.
for extra in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(extra, -1)

# CHECKS
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed if name not in filled and not name.startswith("VIA_"))
if missing:
    fail("no drawn layout for: " + " ".join(missing))
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    fail("top cells: " + " ".join(tops))
copies = sorted(cell.name for cell in layout.each_cell() if re.search(r"\$\d+$", cell.name))
if copies:
    fail("cells copied under new names: " + " ".join(copies[:20]))

layout.write(out)
print(f"{out}: top cell {top.name}, {sum(1 for cell in layout.each_cell())} cells")
