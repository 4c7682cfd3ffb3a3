#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# config_registers.py  Configuration registers moved beside the units they feed
# ----------------------------------------------------------------------------
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import load, tcl  # noqa: E402

block = load()
dbu = block.getDbUnitsPerMicron()
reach = 1000 * dbu
home = ("u_regs.", "u_apb")

# The register file is fenced with the APB end in global placement, so that
# its address decode and read multiplexer stay there. A register that feeds
# a unit 4 mm away then took eleven repeaters and missed setup at global
# route. Each register whose loads lie more than 1 mm off moves to their
# centre, with the enable multiplexer in front of it. The write data and the
# read-back then cross the die instead, each with no logic beside the wire.


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def is_register(inst):
    return inst.getMaster().isSequential()


def sole_driver(iterm):
    """The register-file cell that drives this pin and nothing else."""
    net = iterm.getNet()
    if net is None or len(net.getITerms()) != 2:
        return None
    for other in net.getITerms():
        if other.isOutputSignal():
            source = other.getInst()
            if source.getName().startswith(home[0]) and not is_register(source):
                return source
    return None


lines = []
moved = 0
for inst in block.getInsts():
    if not inst.getName().startswith(home[0]) or not is_register(inst):
        continue
    output = inst.findITerm("Q")
    if output is None or output.getNet() is None:
        continue
    loads = [iterm.getInst() for iterm in output.getNet().getITerms()
             if iterm.isInputSignal() and not iterm.getInst().getName().startswith(home)]
    if not loads:
        continue
    points = [center(load) for load in loads]
    target_x = sum(x for x, _ in points) // len(points)
    target_y = sum(y for _, y in points) // len(points)
    x, y = center(inst)
    if math.hypot(target_x - x, target_y - y) < reach:
        continue
    group = [inst]
    data = inst.findITerm("D")
    multiplexer = sole_driver(data) if data is not None else None
    if multiplexer is not None:
        group.append(multiplexer)
    for member in group:
        member.setLocation(int(target_x), int(target_y))
        member.setPlacementStatus("PLACED")
    moved += 1
    lines.append(f"{inst.getName():50s} {(target_x - x) / dbu:8.0f} {(target_y - y) / dbu:7.0f} um"
                 f"  {len(loads):4d} loads{'  with its multiplexer' if multiplexer else ''}")

lines.append(f"{moved} configuration registers moved to their loads")
print(lines[-1])

# The write enables stayed at the APB end, and the enable of a moved register
# then crossed the die in its one cycle: write_ctrl to rx_en missed setup by
# 0.52 ns at global route (run 016). An enable whose loads lie more than 1 mm
# off now moves half way from its decode to their centre, so that the decode
# and the loads each get half the way in their cycle.
enables = 0
for inst in block.getInsts():
    if not inst.getName().startswith(home[0] + "write_") or not is_register(inst):
        continue
    output = inst.findITerm("Q")
    if output is None or output.getNet() is None:
        continue
    loads = [iterm.getInst() for iterm in output.getNet().getITerms() if iterm.isInputSignal()]
    if not loads:
        continue
    points = [center(load) for load in loads]
    load_x = sum(x for x, _ in points) // len(points)
    load_y = sum(y for _, y in points) // len(points)
    x, y = center(inst)
    if math.hypot(load_x - x, load_y - y) < reach:
        continue
    data = inst.findITerm("D").getNet()
    decode = data.getFirstOutput() if data is not None else None
    source_x, source_y = center(decode.getInst()) if decode is not None else (x, y)
    target_x, target_y = (source_x + load_x) // 2, (source_y + load_y) // 2
    inst.setLocation(int(target_x), int(target_y))
    inst.setPlacementStatus("PLACED")
    enables += 1
    lines.append(f"{inst.getName():50s} {(target_x - x) / dbu:8.0f} {(target_y - y) / dbu:7.0f} um"
                 f"  {len(loads):4d} loads, write enable")
lines.append(f"{enables} write enables moved half way to their loads")
print(lines[-1])
with open(os.path.join(os.environ["BUILD_DIR"], "config_registers.rpt"), "w") as out:
    out.write("\n".join(lines) + "\n")
tcl(f"write_db {os.environ['ODB_OUT']}")
