#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clear_macros.py  Cells moved off macro keep-outs before legalization
# ----------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import load, number, tcl  # noqa: E402

block = load()
dbu = block.getDbUnitsPerMicron()
halo = int(round(number("macro_side_halo") * dbu))
keepouts = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
row_halo = int(round(number("macro_row_halo") * dbu))

# Global placement inside a fence takes the area under a macro for free
# space, and fan-out buffers go to the middle of their loads. Cells left on a
# macro or in its halo are moved to the nearest edge of that keep-out, where
# legalization can take them.
moved = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or inst.getPlacementStatus() not in ("PLACED",):
        continue
    box = inst.getBBox()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    for hole in keepouts:
        x_low, y_low, x_high, y_high = hole.xMin() - halo, hole.yMin() - row_halo, hole.xMax() + halo, hole.yMax() + row_halo
        if box.xMin() < x_high and box.xMax() > x_low and box.yMin() < y_high and box.yMax() > y_low:
            choices = [(box.xMin() - (x_low - width), x_low - width, box.yMin()),
                       (x_high - box.xMin(), x_high, box.yMin()),
                       (box.yMin() - (y_low - height), box.xMin(), y_low - height),
                       (y_high - box.yMin(), box.xMin(), y_high)]
            _, new_x, new_y = min(choices)
            inst.setLocation(new_x, new_y)
            moved += 1
            break
print(f"clear_macros: {moved} cells moved off macro keep-outs")

tcl(f"write_db {os.environ['ODB_OUT']}")
