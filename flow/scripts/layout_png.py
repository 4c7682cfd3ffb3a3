#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_png.py  Small picture of the placed block with klayout
# ----------------------------------------------------------------------------
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
kit = os.environ["KIT_DIR"]
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.lef_files = [
    os.path.abspath(os.path.join(kit, "sky130_fd_sc_hd.tlef")),
    os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
    os.path.abspath(os.path.join(kit, "sky130_sram_2kbyte_1rw1r_32x512_8.lef")),
    os.path.abspath(os.path.join(kit, "sky130_sram_1kbyte_1rw1r_8x1024_8.lef")),
]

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
