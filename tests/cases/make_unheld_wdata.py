#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_unheld_wdata.py  Core port copy that changes reg_wdata after a strobe
# ----------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True, help="apb_core_port.sv")
parser.add_argument("--out", required=True, help="file to write")
args = parser.parse_args()

# The copy loads reg_wdata again in the strobe cycle, inverted, so that it
# changes while the write enable is high.
good = "      reg_wdata    <= request_wdata;\n"
text = Path(args.rtl).read_text()
if text.count(good) != 1:
    sys.exit(f"make_unheld_wdata: the reg_wdata load is not in {args.rtl} exactly once")
text = text.replace(good, good + "    end else if (strobe) begin\n      reg_wdata    <= ~request_wdata;\n")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
print(f"make_unheld_wdata: {args.out}")
