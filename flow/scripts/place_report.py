#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# place_report.py  Utilization and decoder core density map
# ----------------------------------------------------------------------------
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import design, number, tcl  # noqa: E402

BIN = 50.0

tcl(f"read_db {os.environ['ODB_IN']}")
tcl("source flow/settings.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
build_dir = os.environ["BUILD_DIR"]


def um(value):
    return value / dbu


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
area = lambda inst: inst.getMaster().getWidth() * inst.getMaster().getHeight()
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)
core_area = core.dx() * core.dy()
lines = [
    f"{'core':28s} {um(core.dx()):9.2f} x {um(core.dy()):8.2f} um",
    f"{'cells and taps':28s} {len(cells):9d} {cell_area / dbu ** 2:12.0f} um2",
    f"{'macros':28s} {len(macros):9d} {macro_area / dbu ** 2:12.0f} um2",
    f"{'utilization':28s} {100 * (cell_area + macro_area) / core_area:9.1f} %",
    "",
]

# ----------------------------------------------------------------------------
# Density map of the decoder core
# ----------------------------------------------------------------------------
# Bins between the symbol macro columns, placeable area only.
sym_boxes = sorted((inst.getBBox() for inst in macros if re.search(r"sym_lo_[ab]", inst.getName())), key=lambda box: box.xMin())
halo = number("macro_side_halo")
x_low = sym_boxes[0].xMax() + int(halo * dbu)
x_high = sym_boxes[1].xMin() - int(halo * dbu)
columns = max(1, int(um(x_high - x_low) // BIN))
rows = max(1, int(um(core.dy()) // BIN))
used = [[0.0] * columns for _ in range(rows)]
for inst in cells:
    x, y = center(inst)
    if not x_low <= x < x_high:
        continue
    column = min(columns - 1, int((x - x_low) / (x_high - x_low) * columns))
    row = min(rows - 1, int((y - core.yMin()) / core.dy() * rows))
    used[row][column] += area(inst)
free = [[0.0] * columns for _ in range(rows)]
for table_row in block.getRows():
    box = table_row.getBBox()
    for column in range(columns):
        left = x_low + (x_high - x_low) * column // columns
        right = x_low + (x_high - x_low) * (column + 1) // columns
        overlap = min(right, box.xMax()) - max(left, box.xMin())
        if overlap > 0:
            row = min(rows - 1, int(((box.yMin() + box.yMax()) // 2 - core.yMin()) / core.dy() * rows))
            free[row][column] += overlap * box.dy()
density = [[used[r][c] / free[r][c] if free[r][c] > 0 else None for c in range(columns)] for r in range(rows)]
values = [value for row in density for value in row if value is not None]
lines.append(f"decoder core density, {columns} x {rows} bins of about {BIN:.0f} um, north at the top (%):")
for row in reversed(density):
    lines.append(" ".join("  --" if value is None else f"{100 * value:4.0f}" for value in row))
total_used = sum(map(sum, used))
total_free = sum(map(sum, free))
lines.append(f"mean {100 * total_used / total_free:.1f}%, densest bin {100 * max(values):.1f}%")

with open(os.path.join(build_dir, "place_density.rpt"), "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
