#!/usr/bin/env python3
"""Picture of a routed GDS, signal layers M2 to M7.

Usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT.gds OUT.png [WIDTH]
"""
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: layout_picture.py LAYOUT.gds OUT.png [WIDTH]")
gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# ASAP7 GDS numbers of M2 to M7, lower layers drawn first
layers = [(20, "#c8a000"), (30, "#d05050"), (40, "#50a050"), (50, "#e08030"), (60, "#8060c0"), (70, "#303030")]

view = lay.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

layout = view.cellview(0).layout()
drawn = 0
for number, color in layers:
    index = layout.find_layer(db.LayerInfo(number, 0))
    if index is None:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    drawn += 1
if drawn != len(layers):
    sys.exit(f"layout_picture: {drawn} of {len(layers)} signal layers found in {gds}")

top = layout.top_cell()
view.max_hier()
view.zoom_fit()
height = int(width * top.dbbox().height() / top.dbbox().width())
view.save_image(png, width, height)
print(f"layout_picture: {png}, {width} x {height}, {drawn} layers")
