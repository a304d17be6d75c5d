"""Picture of a level's GDS: every layer, drawn by KLayout with its default colours.

usage: $PYTHON_EXE flow/scripts/gds_picture.py GDS PNG [WIDTH] [LAYERS]
LAYERS, if given, is a comma-separated list of GDS layer numbers to show (default: all).
"""

import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
shown = {int(number) for number in sys.argv[4].split(",")} if len(sys.argv) > 4 else None

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()
layout = view.active_cellview().layout()
box = layout.top_cell().dbbox()
height = max(200, int(width * box.height() / box.width()))
if shown is not None:
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        properties.visible = properties.source_layer in shown
        node.next()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_path, width, height)
print(f"gds_picture: {png_path} ({width} x {height})")
