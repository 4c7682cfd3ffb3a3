#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views_lef.py  Abstract LEF read back against netlist and placement
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/check_views_lef.py with ODB_IN (the
# final database), LEF (the abstract), NETLIST and NETLIST_PWR (the views).
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from view_ports import declared, verdict  # noqa: E402

OBSTRUCTION_LAYERS = {"li1", "met1", "met2", "met3", "met4"}
SUPPLY_LAYER       = "met5"
SUPPLIES           = {"VPWR": "POWER", "VGND": "GROUND"}
NAME               = "check_views_lef"

failures = []


def finish(summary):
    verdict(NAME, failures, summary)


def stop(reason):
    print(f"{NAME}: FAIL cannot run: {reason}")
    sys.exit(1)


def ports(path):
    # Port names and directions of the module header, bus bits expanded.
    found = {}
    try:
        with open(path) as netlist:
            for line in netlist:
                port = declared(line)
                if port:
                    direction, names = port
                    found.update((name, direction) for name in names)
                elif found and re.match(r"\s*(wire\b|\S+\s+\S+\s*\()", line):
                    break
    except OSError as error:
        stop(error)
    if not found:
        stop(f"no port in {path}")
    return found


for key in ("ODB_IN", "LEF", "NETLIST", "NETLIST_PWR"):
    if not os.path.isfile(os.environ.get(key, "")):
        stop(f"{key} {os.environ.get(key)} is missing")

expected = ports(os.environ["NETLIST"])
powered = ports(os.environ["NETLIST_PWR"])
for supply in SUPPLIES:
    if supply in powered:
        expected[supply] = powered[supply]
    else:
        failures.append(f"{supply} is not a port of {os.environ['NETLIST_PWR']}")

# ----------------------------------------------------------------------------
# Read the abstract into the database that it was written from
# ----------------------------------------------------------------------------
tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {os.environ['ODB_IN']}")
block = design.getBlock()
if block is None:
    stop(f"no block in {os.environ['ODB_IN']}")
status = design.evalTclString(f"catch {{read_lef -library {os.environ['LEF']}}} ::lef_result")
if status not in ("0", "2"):
    stop(f"read_lef: {design.evalTclString('set ::lef_result')}")
db = block.getDb()
master = db.findMaster(block.getName())
if master is None:
    stop(f"{os.environ['LEF']} defines no macro {block.getName()}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.dx(), die.dy()

if master.getType() != "BLOCK":
    failures.append(f"macro class is {master.getType()}, not BLOCK")
if (master.getWidth(), master.getHeight()) != (width, height):
    failures.append(f"size {master.getWidth() / dbu} by {master.getHeight() / dbu} um, "
                    f"the die is {width / dbu} by {height / dbu} um")

# ----------------------------------------------------------------------------
# Pins: names, directions, edges, shapes as placed
# ----------------------------------------------------------------------------
pins = {mterm.getName(): mterm for mterm in master.getMTerms()}
for name in sorted(set(expected) - set(pins)):
    failures.append(f"port {name} of the netlist is missing from the LEF")
for name in sorted(set(pins) - set(expected)):
    failures.append(f"pin {name} of the LEF is no port of the netlist")

west = east = supply_straps = 0
for name, mterm in sorted(pins.items()):
    if name in expected and mterm.getIoType() != expected[name]:
        failures.append(f"pin {name} is {mterm.getIoType()} in the LEF and {expected[name]} in the netlist")
    shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
              for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    if not shapes:
        failures.append(f"pin {name} has no shape")
        continue
    bterm = block.findBTerm(name)
    placed = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for bpin in bterm.getBPins() for box in bpin.getBoxes()) if bterm else []
    if sorted(shapes) != placed:
        failures.append(f"pin {name} differs from its placement in the database")
    if name in SUPPLIES:
        if mterm.getSigType() != SUPPLIES[name]:
            failures.append(f"pin {name} is USE {mterm.getSigType()}, not {SUPPLIES[name]}")
        off = [shape for shape in shapes if shape[0] != SUPPLY_LAYER]
        if off:
            failures.append(f"supply pin {name} has {len(off)} shapes off {SUPPLY_LAYER}, first on {off[0][0]}")
        supply_straps += len(shapes)
        continue
    for layer, x_min, y_min, x_max, y_max in shapes:
        if x_min == 0:
            west += 1
        elif x_max == width:
            east += 1
        else:
            failures.append(f"pin {name} at ({x_min / dbu}, {y_min / dbu}) um on {layer} "
                            f"is not on the west or east edge")

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
blocked = {}
for box in master.getObstructions():
    layer = box.getTechLayer().getName()
    blocked[layer] = blocked.get(layer, 0) + box.getDX() * box.getDY()
for layer in sorted(OBSTRUCTION_LAYERS - set(blocked)):
    failures.append(f"no obstruction on {layer}")
for layer in sorted(set(blocked) - OBSTRUCTION_LAYERS):
    failures.append(f"obstruction on {layer}, outside li1 to met4")
coverage = " ".join(f"{layer} {100 * blocked[layer] / (width * height):.2f}%" for layer in sorted(blocked))

finish(f"{len(pins)} pins ({west} west, {east} east, {supply_straps} {SUPPLY_LAYER} supply shapes), "
       f"obstructions {coverage}")
