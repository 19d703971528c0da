# Layout picture of a routed level

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png, properties = sys.argv[1], sys.argv[2], sys.argv[3]
size = int(sys.argv[4]) if len(sys.argv) > 4 else 640
colors = {"M2 drawing": 0x3060ff, "M3 drawing": 0x20a040, "M4 drawing": 0xe03030, "M5 drawing": 0xf0a000,
          "M6 drawing": 0x9040c0, "M7 drawing": 0x00b0c0}

# load the layout without fill, showing cells, macros and the metal stack
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()

# show the routing layers and outlines alone
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    matched = [color for name, color in colors.items() if name in node.name]
    node.visible = bool(matched) or "oundary" in node.name
    if matched:
        node.fill_color = matched[0]
        node.frame_color = matched[0]
        node.dither_pattern = 0
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#808080")
view.zoom_fit()
view.save_image(png, size, int(size * view.box().height() / max(view.box().width(), 1)))
print(f"layout picture: {png}")
