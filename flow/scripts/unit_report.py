#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_report.py  Cells and area per unit from the synthesis figures
# ----------------------------------------------------------------------------
import json
import sys

units = json.load(open(sys.argv[1]))["modules"]
flat = json.load(open(sys.argv[2]))["modules"]
top = sys.argv[3]
depth = int(sys.argv[4]) if len(sys.argv) > 4 else 2


def instance_path(name):
    return name.split("$", 1)[1] if "$" in name else name


def totals(name, memo={}):
    if name in memo:
        return memo[name]
    module = units[name]
    cells = flops = 0
    for kind, count in module["num_cells_by_type"].items():
        child = "\\" + kind
        if child in units:
            sub = totals(child)
            cells, flops = cells + count * sub[0], flops + count * sub[2]
        else:
            cells += count
            if "__df" in kind:
                flops += count
    area = module.get("area", 0.0)
    memo[name] = (cells, area, flops)
    return memo[name]


rows = []
for name in units:
    path = instance_path(name.lstrip("\\"))
    parts = path.split(".")
    if parts[0] != top or len(parts) - 1 > depth:
        continue
    cells, area, flops = totals(name)
    rows.append((path, cells, area, flops))

flat_module = flat["\\" + top]
print(f"{'unit':56s} {'cells':>8s} {'area_um2':>12s} {'flops':>7s}")
print("-" * 86)
for path, cells, area, flops in sorted(rows):
    print(f"{path:56s} {cells:8d} {area:12.0f} {flops:7d}")
print("-" * 86)
print(f"{'flat netlist':56s} {flat_module['num_cells']:8d} {flat_module.get('area', 0.0):12.0f}")
