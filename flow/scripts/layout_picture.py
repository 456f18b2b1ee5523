#!/usr/bin/env python3
import sys

import klayout.lay as lay

# Arguments: GDS, PNG and its width in pixels.
gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# ASAP7 routing layers, lowest first, so that upper metal is drawn on top.
METALS = [
    ("M2", "20/0", 0x3060d0),
    ("M3", "30/0", 0x30a040),
    ("M4", "40/0", 0xd04040),
    ("M5", "50/0", 0xd09020),
    ("M6", "60/0", 0x8040c0),
    ("M7", "70/0", 0x20a0b0),
]

view = lay.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for name, source, colour in METALS:
    layer = lay.LayerPropertiesNode()
    layer.source = source
    layer.name = name
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
    layer.width = 0
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#808080")
view.zoom_fit()

# Pixels in proportion to the top cell's outline.
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"picture: {png} {width}x{height} from {gds}")
