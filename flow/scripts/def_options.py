# ----------------------------------------------------------------------------
# def_options.py  klayout's options for reading the block's DEF
# ----------------------------------------------------------------------------
# The technology LEF, the cells' LEF and the SRAMs' LEFs from the kit folder
# that flow/scripts/setup_kit.py writes (KIT_DIR) and from the flow's
# platform folder (FLOW_HOME), with the cells' outlines on layer OUTLINE.
import os

import klayout.db as db


def def_load_options():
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
    return options
