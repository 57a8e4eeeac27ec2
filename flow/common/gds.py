# ============================================================================
# gds.py : routed DEF to GDS with the cells' own layouts
# ============================================================================

import os
import sys

import klayout.db as db


def need_file(path):
    if not os.path.isfile(path):
        sys.exit(f"error: {path} is missing")
    return path


def paths(name):
    return [need_file(path) for path in os.environ.get(name, "").split()]


# ----------------------------------------------------------------------------
# Layers of sky130
# ----------------------------------------------------------------------------

ROUTING = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}
DRAWING = 20
PIN = 16
LABEL = 5
CUT = 44
BOUNDARY = (235, 4)

build_dir = os.path.dirname(os.path.abspath(os.environ["GDS_OUT"]))
map_path = os.path.join(build_dir, "gds_layers.map")
with open(map_path, "w") as layer_map:
    for name, number in ROUTING.items():
        layer_map.write(f"{name} NET,SPNET,VIA,FILL {number} {DRAWING}\n")
        layer_map.write(f"{name} PIN,LEFPIN {number} {PIN}\n")
        layer_map.write(f"NAME {name}/PIN {number} {LABEL}\n")
    for name, number in CUTS.items():
        layer_map.write(f"{name} NET,SPNET,VIA,PIN,LEFPIN {number} {CUT}\n")
    layer_map.write(f"DIEAREA ALL {BOUNDARY[0]} {BOUNDARY[1]}\n")

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# Every cell of the DEF is made as an empty cell of its name, which the
# layouts read below then fill.
config = db.LEFDEFReaderConfiguration()
config.map_file = map_path
config.lef_files = paths("GDS_LEFS")
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_obstructions = False

options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(need_file(os.environ["GDS_DEF"]), options)
top = layout.top_cell()

for gds in paths("GDS_CELLS"):
    layout.read(gds)

# The libraries bring every cell they hold, and the unused ones go.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A cell that no layout filled would leave a hole that DRC cannot see.
used = {layout.cell(index).name for index in top.each_child_cell()}
empty = sorted(name for name in used
               if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
if empty:
    sys.exit(f"error: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    sys.exit(f"error: the GDS would have more than one top cell: {', '.join(tops)}")

# ----------------------------------------------------------------------------
# Pin shapes of a partition
# ----------------------------------------------------------------------------

# The top's router ends its wires on the drawing layer of a partition's pins,
# so each top-level pin shape is copied there too.
if os.environ.get("GDS_PIN_DRAWING") == "1":
    copied = 0
    for number in ROUTING.values():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pin).each():
            if shape.is_text():
                continue
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"gds: copied {copied} pin shapes to the drawing layers")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(os.environ["GDS_OUT"], save)
print(f"gds: wrote {os.environ['GDS_OUT']} with top cell {top.name}")
