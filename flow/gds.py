import os
import sys

import pya

# Variables from the command line (klayout -rd NAME=VALUE)
design = globals()["design"]
def_file = globals()["def_file"]
tech_file = globals()["tech_file"]
map_file = globals()["map_file"]
lef_files = globals()["lef_files"].split()
cell_gds = globals()["cell_gds"].split()
out_file = globals()["out_file"]

# LAYOUT FROM DEF
# The LEF and map paths of the technology file count from the DEF's folder, and a DEF read
# from elsewhere then loses its vias with only a warning. Every path is given in full here.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.map_file = os.path.abspath(map_file)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# CELL LAYOUTS
# The cells read from LEF hold only their abstracts, which are emptied and filled from the
# kit's GDS of the standard cells and of each SRAM.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        abstracts.add(cell.name)
        cell.clear()
for path in cell_gds:
    layout.read(path)

empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

# PIN SHAPES
# The design's own pin shapes must be drawn metal too, or the wires end short of them: copy
# each metal's pin datatype onto its drawing datatype.
pin_copies = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 2 or info.layer not in (8, 10, 30, 50, 67):
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top.shapes(layer_index)
    pin_copies += shapes.size()
    top.shapes(drawing).insert(shapes)
print(f"gds: {len(abstracts)} cells from the kit, {pin_copies} pin shapes copied to drawing")

# TOP CELL ONLY
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(out_file)
