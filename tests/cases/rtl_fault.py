# ----------------------------------------------------------------------------
# rtl_fault.py  Write a copy of one RTL file with one line of it changed
# ----------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path


def write_fault_copy(tool, what, good, bad):
    """Read --rtl, replace the text good, which must occur once, by bad, and write --out."""
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL file to copy")
    parser.add_argument("--out", required=True, help="file to write")
    args = parser.parse_args()
    text = Path(args.rtl).read_text()
    if text.count(good) != 1:
        sys.exit(f"{tool}: {what} is not in {args.rtl} exactly once")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text.replace(good, bad))
    print(f"{tool}: {args.out}")
