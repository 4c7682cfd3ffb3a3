#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# guides.py  ACS units drawn into their guides after global placement
# ----------------------------------------------------------------------------
import fnmatch
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import load, tcl  # noqa: E402

block = load()
dbu = block.getDbUnitsPerMicron()
lines = []

for line in open(os.path.join(os.environ["BUILD_DIR"], "acs_guides.txt")):
    if not line.strip():
        continue
    name, pattern, *box = line.split()
    x_low, y_low, x_high, y_high = (int(round(float(value) * dbu)) for value in box)
    # Tie cells stay outside the guides, where their padding can be kept.
    members = [inst for inst in block.getInsts() if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern)
               and inst.getMaster().getName() != "sky130_fd_sc_hd__conb_1"]
    if not members:
        sys.exit(f"guides: no cell matches {name} ({pattern})")

    region = odb.dbRegion_create(block, name)
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, x_low, y_low, x_high, y_high)
    group = odb.dbGroup_create(region, name)
    for inst in members:
        group.addInst(inst)

    # Each unit keeps its place relative to the others, scaled into the box.
    centers = [((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2, (inst.getBBox().yMin() + inst.getBBox().yMax()) // 2)
               for inst in members]
    left, right = min(x for x, _ in centers), max(x for x, _ in centers)
    bottom, top = min(y for _, y in centers), max(y for _, y in centers)
    inset = 2 * dbu
    for inst, (x, y) in zip(members, centers):
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        new_x = x_low + inset + (x - left) * (x_high - x_low - 2 * inset - width) // max(right - left, 1)
        new_y = y_low + inset + (y - bottom) * (y_high - y_low - 2 * inset - height) // max(top - bottom, 1)
        inst.setLocation(int(new_x), int(new_y))
        inst.setPlacementStatus("PLACED")
    lines.append(f"{name:14s} {len(members):5d} cells drawn from a {(right - left) / dbu:7.1f} x {(top - bottom) / dbu:6.1f} um spread")

print("\n".join(lines))
with open(os.path.join(os.environ["BUILD_DIR"], "acs_guides.rpt"), "w") as out:
    out.write("\n".join(lines) + "\n")
tcl(f"write_db {os.environ['ODB_OUT']}")
