#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_fences.py  Unit fences removed after global placement
# ----------------------------------------------------------------------------
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import load, tcl  # noqa: E402

block = load()

# The fences go before repair, whose new buffers would join no group and be
# pushed out of them.
lines = []
for region in list(block.getRegions()):
    name = region.getName()
    if name.startswith("fence_"):
        for group in list(region.getGroups()):
            for inst in list(group.getInsts()):
                group.removeInst(inst)
            odb.dbGroup_destroy(group)
        odb.dbRegion_destroy(region)
        lines.append(f"{name:14s} removed")

print("\n".join(lines))
tcl(f"write_db {os.environ['ODB_OUT']}")
