#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_inputs.py  Broken copies of a placed block for the checks
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit tests/cases/make_bad_inputs.py
# with ODB_IN (a good placed database), CASE_DIR (where copies go) and CASE
# (one database edit below, or "files" for the settings and constraints).
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
source = os.environ["ODB_IN"]
out = Path(os.environ["CASE_DIR"])
out.mkdir(parents=True, exist_ok=True)


def fresh():
    design.evalTclString(f"read_db {source}")
    block = design.getBlock()
    return block, block.getDbUnitsPerMicron()



def macro(block, token):
    inst = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and token in inst.getName()][0]
    inst.setPlacementStatus("PLACED")
    return inst


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
def moved_macro(block, dbu):
    inst = macro(block, "sym_lo_a")
    x, y = inst.getLocation()
    inst.setLocation(x, y - 60 * dbu)
    inst.setPlacementStatus("FIRM")


def rotated_macro(block, dbu):
    inst = macro(block, "ext_hi")
    inst.setOrient("R0")
    inst.setPlacementStatus("FIRM")


def overlapping_macro(block, dbu):
    other = macro(block, "sym_lo_a")
    inst = macro(block, "ext_lo")
    inst.setLocation(*other.getLocation())
    inst.setPlacementStatus("FIRM")
    other.setPlacementStatus("FIRM")


def pin_on_long_edge(block, dbu):
    bterm = block.findBTerm("smp_valid")
    die = block.getDieArea()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
            odb.dbBox.destroy(box)
            middle = (die.xMin() + die.xMax()) // 2
            odb.dbBox_create(pin, layer, middle, die.yMax() - width, middle + height, die.yMax())


def broken_chain(block, dbu):
    source = block.findBTerm("scan_in[0]").getNet()
    for iterm in source.getITerms():
        if iterm.getMTerm().getName() == "SCD":
            iterm.disconnect()
            return


def floating_supply(block, dbu):
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sky130_fd_sc_hd__nand2"):
            inst.findITerm("VPWR").disconnect()
            return


edits = {"moved_macro": moved_macro, "rotated_macro": rotated_macro, "overlapping_macro": overlapping_macro,
         "pin_on_long_edge": pin_on_long_edge, "broken_chain": broken_chain, "floating_supply": floating_supply}
case = os.environ["CASE"]
if case in edits:
    block, dbu = fresh()
    edits[case](block, dbu)
    design.evalTclString(f"write_db {out / (case + '.odb')}")
    print(f"wrote {out / (case + '.odb')}")
    sys.exit(0)
if case != "files":
    sys.exit(f"make_bad_inputs: unknown case {case}")

# ----------------------------------------------------------------------------
# Settings and constraints
# ----------------------------------------------------------------------------
settings = Path("flow/settings.tcl").read_text()
(out / "settings_met5.tcl").write_text(re.sub(r"set signal_layers\s+\{[^}]*\}", "set signal_layers {met1 met5}", settings))

constraints = out / "constraints"
constraints.mkdir(exist_ok=True)
common = Path("constraints/common.sdc").read_text()
function = Path("constraints/func.sdc").read_text()
(constraints / "common.sdc").write_text(common)
(constraints / "unmatched.sdc").write_text(
    function + "\n# Deliberately names a port that the block does not have.\nset_false_path -from [get_ports no_such_port]\n")
(constraints / "unconstrained.sdc").write_text(
    re.sub(r"^set_output_delay .*\$stream_outputs\n", "", function, flags=re.M))
print(f"wrote settings and constraints under {out}")
