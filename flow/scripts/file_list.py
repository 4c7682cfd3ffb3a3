#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# file_list.py  read_slang arguments from design.json, one per line
# ----------------------------------------------------------------------------
import json
import sys

design = json.load(open(sys.argv[1]))
for directory in design.get("inc") or []:
    print("-I")
    print(directory)
defines = design.get("defines") or {}
if isinstance(defines, dict):
    defines = [name if value is None else f"{name}={value}" for name, value in defines.items()]
for define in defines:
    print("-D")
    print(define)
for path in design["files"]:
    print(path)
