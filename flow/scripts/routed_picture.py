#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# routed_picture.py  Picture of the routed block with klayout
# ----------------------------------------------------------------------------
# Usage: routed_picture.py FINAL.def PICTURE.png
# Reads the final DEF with the kit's LEFs and draws the signal and clock
# routing by layer: met1 grey, met2 blue, met3 green, met4 orange, and met5,
# the power straps, faint red. Cells are left out, since at this scale they
# only grey the core; the SRAMs show as the gaps in the signal routing under
# the met5 straps. The picture is a generated file; make routed_picture
# writes it from a build.
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_options import def_load_options  # noqa: E402

definition, picture = sys.argv[1], sys.argv[2]
options = def_load_options()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(definition, options, True)
# The wires are in the top cell. The cells' frames are drawn in the
# background's colour, since at this scale they fill the SRAMs and the cell
# columns.
view.max_hier()
view.set_config("inst-color", "#ffffff")
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

colors = {"met1": 0x9a9a9a, "met2": 0x2f6db5, "met3": 0x2e9a4a, "met4": 0xe08a1e, "met5": 0xf2b8b8}
macros = {"sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"}
layout = view.cellview(0).layout()
shown = 0
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = properties.source_name.split(" ")[0].split(".")[0]
    purpose = properties.source_name
    kind = purpose.upper()
    if name in colors and not any(word in kind for word in ("VIA", "PIN", "OBS", "BLK", "LABEL", "FILL")):
        properties.visible = True
        properties.dither_pattern = 0
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        shown += 1
    else:
        properties.visible = False
    view.set_layer_properties(layers, properties)
    layers.next()
if shown == 0:
    sys.exit("routed_picture: no routing layer found in the DEF")

view.save_image_with_options(picture, 1920, 520, 0, 0, 0, db.DBox(), False)
print(f"routed_picture: {picture} from {definition}, {shown} routing layers drawn")
