"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts."""

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the routing metals and their pin and label datatypes
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
DRAWING, PIN, LABEL = 0, 2, 25

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF with the LEF views, cells taken from the kit's layouts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = args.gds
config.produce_cell_outlines = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

# Every cell must come from a layout, not from its LEF abstract
missing = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA") or cell.is_proxy():
        continue
    if cell.bbox().empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: no layout for {sorted(set(missing))[:10]}")

# Pins of the top cell
# The kit's LVS deck reads pin shapes on datatype 2 and their names as
# labels on datatype 25, so each port shape is copied to the pin datatype
# where the reader left it on the drawing datatype only.
copied = 0
for number in METALS:
    drawing = layout.find_layer(number, DRAWING)
    label = layout.find_layer(number, LABEL)
    if drawing is None or label is None:
        continue
    pin = layout.layer(number, PIN)
    pin_shapes = db.Region(top.shapes(pin))
    drawn = db.Region(top.shapes(drawing))
    drawn.merged_semantics = False
    for text in top.shapes(label).each():
        if not text.is_text():
            continue
        point = db.Box(text.text.x - 1, text.text.y - 1, text.text.x + 1, text.text.y + 1)
        if not pin_shapes.interacting(db.Region(point)).is_empty():
            continue
        for polygon in drawn.interacting(db.Region(point)).each():
            top.shapes(pin).insert(polygon)
            copied += 1

labels = 0
for number in METALS:
    label = layout.find_layer(number, LABEL)
    if label is not None:
        labels += sum(1 for shape in top.shapes(label).each() if shape.is_text())

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"gds_merge: {args.out}, {len(list(top.each_inst()))} instances in {args.top}, "
      f"{labels} port labels, {copied} pin shapes copied to datatype {PIN}")
