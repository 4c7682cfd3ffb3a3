#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py  Final DEF streamed to GDS with the kit's cells
# ----------------------------------------------------------------------------
import os
import sys
from pathlib import Path

import klayout.db as db

definition, stream = sys.argv[1], sys.argv[2]
top = os.environ["TOP"]
kit = Path(os.environ["KIT_DIR"]).resolve()
pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
srams = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]

# ----------------------------------------------------------------------------
# DEF with the LEFs of the layout
# ----------------------------------------------------------------------------
# Every LEF path is absolute. klayout resolves relative ones from the DEF's
# folder and, where that fails, streams the vias as empty cells with only a
# warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = str(pdk / "libs.tech/klayout/tech/sky130A.map")
config.read_lef_with_def = False
config.lef_files = [
    str(kit / "sky130_fd_sc_hd.tlef"),
    str(flow_home / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
] + [str(kit / f"{name}.lef") for name in srams]
config.produce_cell_outlines = False
config.produce_obstructions = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = db.Layout()
layout.read(definition, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in {definition}")

# ----------------------------------------------------------------------------
# Cell layouts from the kit
# ----------------------------------------------------------------------------
# The LEF abstracts are emptied and filled from the kit's GDS. Both SRAMs
# carry ten equal sub-cells, which the second read overwrites instead of
# doubling their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

library = db.LoadLayoutOptions()
library.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
sources = [pdk / "libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"]
sources += [pdk / f"libs.ref/sky130_sram_macros/gds/{name}.gds" for name in srams]
for source in sources:
    layout.read(str(source), library)

# ----------------------------------------------------------------------------
# Top cell only, every instance with a layout
# ----------------------------------------------------------------------------
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty())
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, first {empty[:5]}")
orphans = sorted(cell.name for cell in final.each_cell() if cell.name != top and cell.parent_cells() == 0)
if orphans:
    sys.exit(f"gds: {len(orphans)} cells outside {top}, first {orphans[:5]}")

final.write(stream)
instances = sum(1 for _ in final.cell(top).each_inst())
print(f"gds: {stream}, {instances} instances, {final.cells()} cells, {os.path.getsize(stream) / 1e6:.1f} MB")
