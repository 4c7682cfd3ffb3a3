#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_registers.py  SRAM read registers moved beside their data pins
# ----------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import load, number, tcl  # noqa: E402

block = load()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# Global placement puts each read register near the logic that it feeds, up
# to 2,700 um from its macro, and the net from the pin then crosses the macro
# on met4, the only layer left free there. Global route overflowed in columns
# over the macros. At its pin the register leaves the long wire on its output,
# which has a full period, rather than on the read data's half period.
gap = int(round(number("macro_row_halo") * dbu))
lines = []
for macro in block.getInsts():
    if not macro.getMaster().isBlock():
        continue
    box = macro.getBBox()
    moved = 0
    for iterm in macro.getITerms():
        if not iterm.getMTerm().getName().startswith("dout") or iterm.getNet() is None:
            continue
        found, pin_x, pin_y = iterm.getAvgXY()
        registers = [load.getInst() for load in iterm.getNet().getITerms()
                     if load.isInputSignal() and load.getMTerm().getName() == "D"
                     and "df" in load.getInst().getMaster().getName()]
        for register in registers:
            width = register.getMaster().getWidth()
            height = register.getMaster().getHeight()
            if pin_y - box.yMin() < box.yMax() - pin_y:
                y = box.yMin() - gap - height
            else:
                y = box.yMax() + gap
            x = min(max(pin_x - width // 2, core.xMin()), core.xMax() - width)
            y = min(max(y, core.yMin()), core.yMax() - height)
            register.setLocation(int(x), int(y))
            register.setPlacementStatus("PLACED")
            moved += 1
    lines.append(f"{macro.getName():24s} {moved:3d} read registers moved to their pins")

print("\n".join(lines))
with open(os.path.join(os.environ["BUILD_DIR"], "sram_registers.rpt"), "w") as out:
    out.write("\n".join(lines) + "\n")
tcl(f"write_db {os.environ['ODB_OUT']}")
