#!/usr/bin/env python3
"""Layout picture"""
import sys

import klayout.lay as lay

# Layers drawn, as (GDS layer, datatype, colour): the signal layers M2 to M7
LAYERS = [
    (20, 0, 0x6080ff),
    (30, 0, 0xff6060),
    (40, 0, 0x40c040),
    (50, 0, 0xe0b000),
    (60, 0, 0xb060e0),
    (70, 0, 0xff9020),
]

gds_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# Load the layout and show the whole top cell
view = lay.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-color", "#ffffff")
view.clear_layers()

# Draw each layer as a transparent fill so that the lower layers still show
for layer, datatype, colour in LAYERS:
    node = lay.LayerProperties()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 1
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()

# Keep the die's aspect in the picture
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"layout_image: wrote {png_file} ({width} x {height}) from {gds_file}")
