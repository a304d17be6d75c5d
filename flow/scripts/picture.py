"""Layout picture of a level: cells coloured by unit, macros outlined, drawn by KLayout.

usage: $PYTHON_EXE flow/scripts/picture.py CSV PNG [WIDTH]
The CSV comes from flow/scripts/picture_dump.tcl.
"""

import csv
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

csv_path, png_path = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#6baed6",
           "#bcbd22", "#17becf", "#393b79", "#637939", "#8c6d31", "#843c39", "#7b4173", "#3182bd"]

boxes = defaultdict(list)
with open(csv_path) as table:
    for group, name, x0, y0, x1, y1 in csv.reader(table):
        boxes[group].append((float(x0), float(y0), float(x1), float(y1)))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
groups = sorted((group for group in boxes if group != "die"), key=lambda group: (group != "other", group))
layers = {}
for number, group in enumerate(["die"] + groups):
    layers[group] = layout.layer(db.LayerInfo(number + 1, 0, group))
    for x0, y0, x1, y1 in boxes[group]:
        top.shapes(layers[group]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
view.clear_layers()
for number, group in enumerate(["die"] + groups):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.name = group
    macro = group in ("fhc_lane", "fakeram_256x128", "fakeram_256x64", "die")
    named = {"die": "#000000", "other": "#d0d0d0"}
    colour = int(named.get(group, palette[number % len(palette)])[1:], 16)
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if macro else 0
    properties.width = 2 if macro else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
x0, y0, x1, y1 = boxes["die"][0]
view.zoom_box(db.DBox(x0, y0, x1, y1))
height = int(width * (y1 - y0) / (x1 - x0))
view.save_image(png_path, width, height)
print(f"{png_path}: {width} x {height}; groups: {', '.join(groups)}")
