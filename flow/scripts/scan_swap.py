#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_swap.py  Every flop to its scan twin, enables on scan_en
# ----------------------------------------------------------------------------
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import design, load, tcl  # noqa: E402
block = load()
db = block.getDb()
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
scan_twin = dict(line.split()[:2] for line in open("flow/cells/scan.txt") if line.strip() and not line.startswith("#"))
scan_cells = set(scan_twin.values())

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan_swap: port scan_en is missing or drives nothing")
enable_net = scan_enable.getNet()

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
swapped = collections.Counter()
for inst in list(block.getInsts()):
    master = inst.getMaster()
    name = master.getName()
    if name in scan_cells or master.isBlock() or not design.isSequential(master):
        continue
    if "lclkp" in name:
        continue
    if name not in scan_twin:
        sys.exit(f"scan_swap: {inst.getName()} is a {name}, which has no scan twin in flow/cells/scan.txt")

    connections = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in inst.getITerms() if iterm.getNet()]
    instance_name = inst.getName()
    group = inst.getGroup()
    odb.dbInst.destroy(inst)

    twin = odb.dbInst_create(block, masters[scan_twin[name]], instance_name)
    for pin, net in connections:
        twin.findITerm(pin).connect(net)
    twin.findITerm("SCE").connect(enable_net)
    if group is not None:
        group.addInst(twin)
    swapped[name] += 1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
lines = [f"{name:28s} -> {scan_twin[name]:28s} {count:6d}" for name, count in sorted(swapped.items())]
lines.append(f"{'total':60s} {sum(swapped.values()):6d}")
with open(os.path.join(os.environ["BUILD_DIR"], "scan_swap.rpt"), "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
tcl(f"write_db {os.environ['ODB_OUT']}")
