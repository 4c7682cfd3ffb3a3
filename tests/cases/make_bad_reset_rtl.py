#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_reset_rtl.py  RTL copy with one register's reset removed
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--files", required=True, help="files.txt of the good source list")
parser.add_argument("--out", required=True, help="directory for the copy and its files.txt")
parser.add_argument("--file", default="output_stage.sv")
parser.add_argument("--register", default="dec_valid")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
files = Path(args.files).read_text().split()
matches = [name for name in files if Path(name).name == args.file]
if len(matches) != 1:
    sys.exit(f"make_bad_reset_rtl: {args.file} is not in {args.files} exactly once")

# ----------------------------------------------------------------------------
# Drop the assignment from the first reset branch that makes one
# ----------------------------------------------------------------------------
lines = Path(matches[0]).read_text().split("\n")
assignment = re.compile(rf"^\s*{re.escape(args.register)}\s*<=")
in_reset = False
removed = None
for number, line in enumerate(lines):
    if re.search(r"if\s*\(\s*!\s*\w*rst\w*\s*\)", line):
        in_reset = True
    elif re.search(r"\bend\s+else\b", line):
        in_reset = False
    elif in_reset and assignment.match(line):
        removed = number
        break
if removed is None:
    sys.exit(f"make_bad_reset_rtl: no reset assignment of {args.register} in {matches[0]}")

print(f"make_bad_reset_rtl: {matches[0]} line {removed + 1} removed: {lines[removed].strip()}")
lines[removed] = ""
copy = out / args.file
copy.write_text("\n".join(lines))
(out / "files.txt").write_text("\n".join(str(copy) if name == matches[0] else name for name in files) + "\n")
