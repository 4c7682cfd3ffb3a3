#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fanout_tree.py  Buffer trees for scan enable, resets and other wide nets
# ----------------------------------------------------------------------------
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import load, number, setting, tcl  # noqa: E402

block = load()
threshold = int(number("fanout_tree_threshold"))
group_size = int(number("fanout_tree_group"))
buffer_master = block.getDb().findMaster(setting("fanout_tree_buffer"))

# repair_design strings a net of thousands of loads into one chain of
# repeaters (60 deep for 2,000 scan enables), so the buffers from the
# timing-driven passes go first and each wide net gets a tree by location.
tcl("remove_buffers")


def center(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# A group never joins loads on two sides of a macro, because its net would
# cross the macro on met4, the only layer left free there.
side_halo = int(round(number("macro_side_halo") * block.getDbUnitsPerMicron()))
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def zone(point):
    x, y = point
    for index, box in enumerate(macros):
        if box.xMin() - side_halo <= x <= box.xMax() + side_halo:
            if y < box.yMin():
                return (index, "below")
            if y > box.yMax():
                return (index, "above")
    return None


def split(loads):
    zones = {}
    for load in loads:
        zones.setdefault(zone(center(load)), []).append(load)
    if len(zones) > 1:
        return [group for part in zones.values() for group in split(part)]
    if len(loads) <= group_size:
        return [loads]
    points = [center(load) for load in loads]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(loads, key=lambda load: center(load)[axis])
    half = len(ordered) // 2
    return split(ordered[:half]) + split(ordered[half:])


# Clock nets are left to the tree builder.
clock_pins = {"CLK", "CLK_N", "clk0", "clk1"}

lines = []
wide = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.isSpecial():
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) > threshold and not any(load.getMTerm().getName() in clock_pins for load in loads):
        wide.append((net, loads))

for net, loads in wide:
    level = 0
    current = loads
    while len(current) > group_size:
        inputs = []
        for index, group in enumerate(split(current)):
            if len(group) == 1 and level > 0:
                inputs.append(group[0])
                continue
            name = f"fanout_{net.getId()}_{level}_{index}"
            buffer = odb.dbInst_create(block, buffer_master, name)
            # The net takes another name than its driver, since Verilog
            # keeps instances and nets in one name space.
            branch = odb.dbNet_create(block, f"{name}_net")
            for load in group:
                load.disconnect()
                load.connect(branch)
            buffer.findITerm("X").connect(branch)
            points = [center(load) for load in group]
            buffer.setLocation(sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
            buffer.setPlacementStatus("PLACED")
            inputs.append(buffer.findITerm("A"))
        current = inputs
        level += 1
    for load in current:
        load.connect(net)
    lines.append(f"{net.getName():60s} {len(loads):6d} loads {level:2d} levels")

print("\n".join(lines))
with open(os.path.join(os.environ["BUILD_DIR"], "fanout_tree.rpt"), "w") as out:
    out.write("\n".join(lines) + "\n")
tcl(f"write_db {os.environ['ODB_OUT']}")
