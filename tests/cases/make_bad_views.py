#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_views.py  Broken copies of the hand-off views
# ----------------------------------------------------------------------------
# Usage: make_bad_views.py TOP VIEWS BAD
import re
import shutil
import sys
from pathlib import Path

top, views, bad = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
bad.mkdir(parents=True, exist_ok=True)


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"make_bad_views: no PIN {name} in the LEF")
    return match


# ----------------------------------------------------------------------------
# LEF: a pin moved to the north edge, a pin dropped, a supply on met4
# ----------------------------------------------------------------------------
lef = (views / f"{top}.lef").read_text()
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())

block = pin_block(lef, "smp_valid")
middle = round(width / 2, 2)
moved = re.sub(r"RECT \S+ \S+ \S+ \S+ ;", f"RECT {middle - 0.15:.2f} {height - 1:.2f} {middle + 0.15:.2f} {height:.2f} ;",
               block.group(0))
(bad / "long_edge.lef").write_text(lef[:block.start()] + moved + lef[block.end():])
print(f"long_edge.lef: smp_valid moved to ({middle}, {height}) on the north edge")

block = pin_block(lef, "dec_valid")
(bad / "dropped_pin.lef").write_text(lef[:block.start()] + lef[block.end():])
print("dropped_pin.lef: dec_valid removed")

block = pin_block(lef, "VGND")
lowered = block.group(0).replace("LAYER met5 ;", "LAYER met4 ;")
(bad / "supply_met4.lef").write_text(lef[:block.start()] + lowered + lef[block.end():])
print("supply_met4.lef: VGND on met4")

# ----------------------------------------------------------------------------
# Liberty: dec_valid's clock-to-output 20% slower at ss
# ----------------------------------------------------------------------------
liberty = (views / f"{top}_ss_100C_1v60.lib").read_text()
start = liberty.index('pin("dec_valid")')
end = liberty.index("pin(", start + 1)


def scaled(match):
    values = ",".join(f"{1.2 * float(value):.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


section = re.sub(r"((?:cell_rise|cell_fall)\(\w+\) \{\s*index_1\([^)]*\);\s*)values\(\"([^\"]*)\"\)", scaled,
                 liberty[start:end])
if section == liberty[start:end]:
    sys.exit("make_bad_views: dec_valid has no delay table to scale")
(bad / "scaled_ss_100C_1v60.lib").write_text(liberty[:start] + section + liberty[end:])
print("scaled_ss_100C_1v60.lib: dec_valid cell_rise and cell_fall times 1.2")

# ----------------------------------------------------------------------------
# Netlist without dec_last
# ----------------------------------------------------------------------------
netlist = (views / f"{top}.v").read_text()
header_end = netlist.index(";") + 1
header = netlist[:header_end].replace("    dec_last,\n", "")
body = netlist[header_end:].replace(" output dec_last;\n", "", 1)
if header == netlist[:header_end] or body == netlist[header_end:]:
    sys.exit("make_bad_views: dec_last not found in the netlist header")
(bad / "missing_port.v").write_text(header + body)
print("missing_port.v: dec_last removed from the module's ports")

# ----------------------------------------------------------------------------
# DEF without the pin of dec_valid
# ----------------------------------------------------------------------------
with open(views / f"{top}.def") as source, open(bad / "dropped_pin.def", "w") as out:
    skipping = False
    for line in source:
        if line.startswith("PINS "):
            line = f"PINS {int(line.split()[1]) - 1} ;\n"
        elif line.startswith("    - dec_valid + NET"):
            skipping = True
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        out.write(line)
print("dropped_pin.def: the pin dec_valid removed")

# ----------------------------------------------------------------------------
# GDS cut short, SPEF without 50 nets
# ----------------------------------------------------------------------------
with open(views / f"{top}.gds", "rb") as source:
    (bad / "truncated.gds").write_bytes(source.read(8 << 20))
print("truncated.gds: the first 8 MiB of the GDS")

with open(views / f"{top}_ff_n40C_1v95.spef") as source, open(bad / "cut_ff_n40C_1v95.spef", "w") as out:
    dropped = 0
    skipping = False
    for line in source:
        if line.startswith("*D_NET") and dropped < 50:
            dropped += 1
            skipping = True
        if skipping:
            skipping = not line.startswith("*END")
            continue
        out.write(line)
print(f"cut_ff_n40C_1v95.spef: the first {dropped} D_NETs removed")

# ----------------------------------------------------------------------------
# Functional SDC without the sample inputs' budgets
# ----------------------------------------------------------------------------
(bad / "sdc").mkdir(exist_ok=True)
shutil.copy(views / "sdc" / "common.sdc", bad / "sdc" / "common.sdc")
sdc = (views / "sdc" / "func.sdc").read_text()
kept = [line for line in sdc.splitlines(keepends=True) if "$sample_inputs" not in line or "set_input_delay" not in line]
if len(kept) == len(sdc.splitlines()):
    sys.exit("make_bad_views: no sample input delay in func.sdc")
(bad / "sdc" / "func.sdc").write_text("".join(kept))
print("sdc/func.sdc: the sample inputs' set_input_delay removed")
