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

# PINS AND VIAS
# IHP's map file draws each pin on its metal's drawing datatype as well as on the pin datatype,
# so the wires reach the pins without a copy. The stream stops if any pin area is off drawn
# metal, or if no via came through from the DEF.
for layer_number in (8, 10, 30, 50, 67, 126):
    pin_layer = layout.find_layer(layer_number, 2)
    if pin_layer is None:
        continue
    pins = pya.Region(top.shapes(pin_layer))
    drawn = pya.Region(top.shapes(layout.layer(layer_number, 0)))
    if not (pins - drawn).is_empty():
        sys.exit(f"gds: pins on layer {layer_number} lie off its drawn metal")
vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
if vias == 0:
    sys.exit("gds: no via came through from the DEF")
print(f"gds: {len(abstracts)} cells from the kit, {vias} via instances")

# TOP CELL ONLY
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(out_file)
