#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_png.py  Small picture of the placed block with klayout
# ----------------------------------------------------------------------------
import os
import sys

import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_options import def_load_options  # noqa: E402

definition, picture = sys.argv[1], sys.argv[2]
options = def_load_options()

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.min_hier_levels = 1
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")

# Rails, straps and wires sit in the top cell, which is left out. Cells show
# by their own shapes, macros as filled outlines.
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if properties.source_name.split(" ")[0] == "OUTLINE":
        properties.dither_pattern = 0
        properties.fill_color = 0x4a7fb5
        properties.frame_color = 0x4a7fb5
        view.set_layer_properties(layers, properties)
    layers.next()

view.save_image(picture, 960, 260)
print(f"layout_png: {picture}")
