#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fences.py  Unit fences for global placement, by floorplan region
# ----------------------------------------------------------------------------
import fnmatch
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import load, number, setting, tcl  # noqa: E402

block = load()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
halo = int(round(number("macro_side_halo") * dbu))
strip = int(round(number("fence_middle_strip") * dbu))


def find_macro(token):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and token in re.split(r"[./\\]+", inst.getName())]
    if len(found) != 1:
        sys.exit(f"fences: expected one macro named by {token}, found {[inst.getName() for inst in found]}")
    return found[0].getBBox()


# ----------------------------------------------------------------------------
# Region boxes from the placed macros
# ----------------------------------------------------------------------------
# The engines' part of the decoder core lies between the extrinsic macros
# and symbol buffer B. Each engine takes one half of it, and a strip along
# the middle is left to the decoder control and the estimator, which talk to
# both engines.
sym_a = find_macro("sym_lo_a")
sym_b = find_macro("sym_lo_b")
sym_b_south = find_macro("sym_hi_b")
ext = find_macro("ext_lo")
middle = (core.yMin() + core.yMax()) // 2
decoder_west = ext.xMax() + halo
decoder_east = sym_b.xMin() - halo
boxes = {
    "west":          (core.xMin(), core.yMin(), sym_a.xMin() - halo, core.yMax()),
    "decoder_north": (decoder_west, middle + strip // 2, decoder_east, core.yMax()),
    "decoder_south": (decoder_west, core.yMin(), decoder_east, middle - strip // 2),
    "decoder_middle": (decoder_west, middle - strip // 2, decoder_east, middle + strip // 2),
    "east":          (sym_b.xMax() + halo, core.yMin(), core.xMax(), core.yMax()),
    "symbol_b_channel": (sym_b.xMin(), sym_b_south.yMax(), sym_b.xMax(), sym_b.yMin()),
}

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------
# Each fence is cut around the macros and their halos. Inside a fence, global
# placement takes the area under a macro for free space and puts cells on it,
# which legalization then cannot place.
row_halo = int(round(number("macro_row_halo") * dbu))
smallest = int(round(number("fence_min_piece") * dbu))
keepouts = [(box.xMin() - halo, box.yMin() - row_halo, box.xMax() + halo, box.yMax() + row_halo)
            for box in (inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock())]


def cut(pieces, hole):
    result = []
    for x_low, y_low, x_high, y_high in pieces:
        if hole[0] >= x_high or hole[2] <= x_low or hole[1] >= y_high or hole[3] <= y_low:
            result.append((x_low, y_low, x_high, y_high))
            continue
        middle_low, middle_high = max(x_low, hole[0]), min(x_high, hole[2])
        result += [(x_low, y_low, middle_low, y_high), (middle_high, y_low, x_high, y_high),
                   (middle_low, y_low, middle_high, max(y_low, hole[1])),
                   (middle_low, min(y_high, hole[3]), middle_high, y_high)]
    return [piece for piece in result if piece[2] - piece[0] >= smallest and piece[3] - piece[1] >= smallest]


# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
fences = setting("gpl_fences").split()
report = []
for name, pattern, box_name in zip(fences[0::3], fences[1::3], fences[2::3]):
    if box_name not in boxes:
        sys.exit(f"fences: unknown region {box_name} for {name}")
    patterns = pattern.split(",")
    members = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
               and any(fnmatch.fnmatchcase(inst.getName().replace("\\", ""), item) for item in patterns)]
    if not members:
        sys.exit(f"fences: no cell matches {name} ({pattern})")
    pieces = [boxes[box_name]]
    for hole in keepouts:
        pieces = cut(pieces, hole)
    region = odb.dbRegion_create(block, f"fence_{name}")
    region.setRegionType("EXCLUSIVE")
    for piece in pieces:
        odb.dbBox_create(region, *piece)
    group = odb.dbGroup_create(region, f"fence_{name}")
    for inst in members:
        group.addInst(inst)
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members) / dbu ** 2
    free = sum((piece[2] - piece[0]) * (piece[3] - piece[1]) for piece in pieces) / dbu ** 2
    report.append(f"{name:12s} {len(members):6d} cells {area:9.0f} um2 in {free:9.0f} um2 ({100 * area / free:4.1f}%)"
                  f"  {box_name:14s} {len(pieces)} boxes")
    for piece in pieces:
        report.append(f"{'':14s} {piece[0] / dbu:8.1f} {piece[1] / dbu:7.1f} {piece[2] / dbu:8.1f} {piece[3] / dbu:7.1f}")

print("\n".join(report))
with open(os.path.join(os.environ["BUILD_DIR"], "fences.rpt"), "w") as out:
    out.write("\n".join(report) + "\n")
tcl(f"write_db {os.environ['ODB_OUT']}")
