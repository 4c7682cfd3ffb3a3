#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# guides.py  ACS units drawn into their guides after global placement
# ----------------------------------------------------------------------------
import fnmatch
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import load, number, tcl  # noqa: E402

block = load()
dbu = block.getDbUnitsPerMicron()
lines = []

# The unit fences have placed their cells. They go before repair, whose new
# buffers would join no group and be pushed out of them.
for region in list(block.getRegions()):
    name = region.getName()
    if name.startswith("fence_"):
        for group in list(region.getGroups()):
            for inst in list(group.getInsts()):
                group.removeInst(inst)
            odb.dbGroup_destroy(group)
        odb.dbRegion_destroy(region)
        lines.append(f"{name:14s} removed")

core = block.getCoreArea()
halo = int(round(number("macro_side_halo") * dbu))
keepouts = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
site = block.getRows()[0].getSite()

# A guide keeps its size from the floorplan and is centred on its units as
# global placement left them, moved clear of any macro, of the guides
# already drawn and of a halo around each.


def clear_of_macros(x_low, y_low, width, height):
    for box in keepouts:
        if x_low < box.xMax() + halo and x_low + width > box.xMin() - halo \
                and y_low < box.yMax() + halo and y_low + height > box.yMin() - halo:
            west = box.xMin() - halo - width
            east = box.xMax() + halo
            x_low = west if abs(west - x_low) <= abs(east - x_low) else east
    x_low = min(max(x_low, core.xMin()), core.xMax() - width)
    y_low = min(max(y_low, core.yMin()), core.yMax() - height)
    return x_low, y_low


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
    width, height = x_high - x_low, y_high - y_low
    center_x = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 for inst in members) // len(members)
    center_y = sum((inst.getBBox().yMin() + inst.getBBox().yMax()) // 2 for inst in members) // len(members)
    x_low = core.xMin() + (center_x - width // 2 - core.xMin()) // site.getWidth() * site.getWidth()
    y_low = core.yMin() + (center_y - height // 2 - core.yMin()) // site.getHeight() * site.getHeight()
    x_low, y_low = clear_of_macros(x_low, y_low, width, height)
    x_high, y_high = x_low + width, y_low + height
    keepouts.append(odb.Rect(x_low, y_low, x_high, y_high))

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
    lines.append(f"{name:14s} {len(members):5d} cells drawn from a {(right - left) / dbu:7.1f} x {(top - bottom) / dbu:6.1f} um spread"
                 f" into {x_low / dbu:8.1f} {y_low / dbu:7.1f} {x_high / dbu:8.1f} {y_high / dbu:7.1f}")

print("\n".join(lines))
with open(os.path.join(os.environ["BUILD_DIR"], "acs_guides.rpt"), "w") as out:
    out.write("\n".join(lines) + "\n")
tcl(f"write_db {os.environ['ODB_OUT']}")
