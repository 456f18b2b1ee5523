#!/usr/bin/env python3
import sys

import klayout.lay as lay

# Arguments: GDS, layer properties, PNG and its width in pixels.
gds, layers, png, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Pixels in proportion to the top cell's outline.
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.set_config("background-color", "#ffffff")
view.save_image(png, width, height)
print(f"picture: {png} {width}x{height} from {gds}")
