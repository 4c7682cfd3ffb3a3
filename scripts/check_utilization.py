#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_utilization.py  Cell utilization of the core and decoder core
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/check_utilization.py
# with FLOORPLAN_ODB (the floorplan's database), ODB_IN (any placed database)
# and REPORT_DIR (default build/flowchecks).
import os
import re
import sys

import odb

sys.path.insert(0, "flow/scripts")
from session import design, number, tcl  # noqa: E402

# A final 68% routed clean on met1 to met4 and 74% did not (sign-off closing
# notes, sky130hd at size). Neither the settings nor the limits file sets a
# bar, so it stands here.
LIMIT = 68.0
# The specification's utilization counts cells, taps and macros over the core
# at the floorplan. Its 46% is held to the nearest whole percent.
TARGET = 46.0
TOLERANCE = 0.5
FILL = {line.split()[0] for line in open("flow/cells/fill.txt") if line.strip() and not line.startswith("#")}

tcl(f"read_db {os.environ['ODB_IN']}")
tcl("source flow/settings.tcl")
block = design.getBlock()
if block is None:
    sys.exit("check_utilization: no block in the database")
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
side_halo = int(round(number("macro_side_halo") * dbu))
row_halo = int(round(number("macro_row_halo") * dbu))


def clip(box, low_x, high_x):
    return (max(box[0], low_x), max(box[1], core.yMin()), min(box[2], high_x), min(box[3], core.yMax()))


def union_area(boxes):
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------
cells = []
macros = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        tokens = re.split(r"[./\\]+", inst.getName())
        for token in ("sym_lo_a", "sym_hi_a", "ext_lo", "ext_hi", "sym_lo_b", "sym_hi_b"):
            if token in tokens:
                macros[token] = inst
        continue
    if master.getName() in FILL or master.getType() == "CORE_SPACER":
        continue
    if not inst.isPlaced():
        sys.exit(f"check_utilization: {inst.getName()} is not placed")
    box = inst.getBBox()
    cells.append(((box.xMin() + box.xMax()) // 2, master.getWidth() * master.getHeight()))
if len(macros) != 6:
    sys.exit(f"check_utilization: found macros {sorted(macros)}, six expected")

keep_out = []
for inst in macros.values():
    box = inst.getBBox()
    keep_out.append((box.xMin() - side_halo, box.yMin() - row_halo, box.xMax() + side_halo, box.yMax() + row_halo))

# ----------------------------------------------------------------------------
# Core and decoder core
# ----------------------------------------------------------------------------
# The decoder core lies between the symbol macro columns and their halos.
regions = {
    "core": (core.xMin(), core.xMax()),
    "decoder core": (macros["sym_lo_a"].getBBox().xMax() + side_halo, macros["sym_lo_b"].getBBox().xMin() - side_halo),
}
results = {}
for name, (low_x, high_x) in regions.items():
    if high_x <= low_x:
        sys.exit(f"check_utilization: the {name} has no width")
    free = (high_x - low_x) * core.dy() - union_area([clip(box, low_x, high_x) for box in keep_out])
    used = sum(area for x, area in cells if low_x <= x < high_x)
    results[name] = (100.0 * used / free, used / dbu ** 2, free / dbu ** 2, (high_x - low_x) / dbu)

# ----------------------------------------------------------------------------
# Specification figure at the floorplan
# ----------------------------------------------------------------------------
floorplan_path = os.environ.get("FLOORPLAN_ODB", "")
if not floorplan_path or not os.path.exists(floorplan_path):
    sys.exit(f"check_utilization: no floorplan database ({floorplan_path or 'FLOORPLAN_ODB unset'})")
floorplan_db = odb.dbDatabase.create()
odb.read_db(floorplan_db, floorplan_path)
floorplan = floorplan_db.getChip().getBlock()
floorplan_core = floorplan.getCoreArea()
floorplan_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts()
                     if inst.getMaster().getName() not in FILL)
specification = 100.0 * floorplan_area / (floorplan_core.dx() * floorplan_core.dy())

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------
failed = [name for name, result in results.items() if result[0] > LIMIT]
off_target = abs(specification - TARGET) > TOLERANCE
lines = [f"floorplan {floorplan_path}",
         f"utilization at the floorplan {specification:.2f}% (cells, taps and macros over the core; "
         f"target {TARGET:.0f}% within {TOLERANCE} points)",
         "",
         f"database  {os.environ['ODB_IN']}",
         f"limit     {LIMIT:.0f}% of the core less macros and halos ({side_halo / dbu:.0f} um sides, "
         f"{row_halo / dbu:.0f} um ends), taps counted, fill and decap not",
         "",
         f"{'region':14s} {'width (um)':>11s} {'cells (um2)':>13s} {'free (um2)':>13s} {'utilization':>12s}"]
for name, (percent, used, free, width) in results.items():
    lines.append(f"{name:14s} {width:11.1f} {used:13.0f} {free:13.0f} {percent:11.1f}%")
errors = [f"error: {name} {results[name][0]:.1f}% over the {LIMIT:.0f}% limit" for name in failed]
if off_target:
    errors.append(f"error: utilization at the floorplan {specification:.2f}% is not {TARGET:.0f}%")
verdict = "FAIL" if errors else "PASS"
summary = (f"check_utilization: {verdict} {specification:.2f}% at the floorplan (target {TARGET:.0f}%); "
           f"placed, core less macros and halos {results['core'][0]:.1f}%, decoder core "
           f"{results['decoder core'][0]:.1f}% (limit {LIMIT:.0f}%)")
lines += [""] + errors + [summary]

report_dir = os.environ.get("REPORT_DIR", "build/flowchecks")
os.makedirs(report_dir, exist_ok=True)
with open(os.path.join(report_dir, "utilization.rpt"), "w") as out:
    out.write("\n".join(lines) + "\n")
for line in errors:
    print(line)
print(summary)
sys.exit(1 if errors else 0)
