#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed block against floorplan and scan targets
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/check_floorplan.py
# with ODB_IN (a placed database) and SETTINGS (default flow/settings.tcl).
import fnmatch
import os
import re
import sys

from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_BAND   = (44.0, 50.0)       # percent, cells, taps and macros over the core
EDGE_DISTANCE      = (30.0, 36.9)       # um, macro to its long core edge, one SRAM grid step
SIDE_HALO          = 30.0               # um, no row west or east of a macro
CHANNEL_MINIMUM    = {"symbol": 170.0, "extrinsic": 110.0}
ORIENTATION        = {"sym_lo_a": "R0", "sym_hi_a": "MX", "ext_lo": "R0",
                      "ext_hi": "MX", "sym_lo_b": "MY", "sym_hi_b": "R180"}
WEST_PINS          = ["clk_core", "rst_n", "test_mode", "scan_en", "smp_*", "scan_in*"]
EAST_PINS          = ["dec_*", "sts_*", "pclk", "presetn", "paddr*", "psel", "penable", "pwrite",
                      "pwdata*", "prdata*", "pready", "pslverr", "scan_out*"]
ROUTING_LAYERS     = ["li1", "met1", "met2", "met3", "met4"]
CHAINS             = 8
CHAIN_BALANCE      = 0.10
SCAN_MASTER        = re.compile(r"sky130_fd_sc_hd__se?df")

tech = Tech()
design = Design(tech)
failures = []
notes = []


def fail(text):
    failures.append(text)


def settings(path):
    values = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        values[match.group(1)] = match.group(2).strip("{}").split()
    return values


flow = settings(os.environ.get("SETTINGS", "flow/settings.tcl"))
design.evalTclString(f"read_db {os.environ['ODB_IN']}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return value / dbu


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
for key in ("signal_layers", "clock_layers"):
    for layer in flow.get(key, []):
        if layer not in ROUTING_LAYERS:
            fail(f"layers: {key} names {layer}, outside li1 to met4")
if not flow.get("signal_layers"):
    fail("layers: no signal_layers in the settings")

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER",) or "fill" in master.getName() or "decap" in master.getName():
        continue
    area += master.getWidth() * master.getHeight()
core_area = core.dx() * core.dy()
utilization = 100.0 * area / core_area
notes.append(f"utilization {utilization:.1f}% of a {um(core.dx()):.1f} x {um(core.dy()):.1f} um core")
if not UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1]:
    fail(f"utilization {utilization:.1f}% outside {UTILIZATION_BAND[0]} to {UTILIZATION_BAND[1]}%")

# ----------------------------------------------------------------------------
# Macros: orientation, edge, halo, region order and channels
# ----------------------------------------------------------------------------
macros = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    tokens = re.split(r"[./\\]+", inst.getName())
    names = [name for name in ORIENTATION if name in tokens]
    if len(names) != 1:
        fail(f"macro {inst.getName()} matches no planned instance")
        continue
    macros[names[0]] = inst
for name in ORIENTATION:
    if name not in macros:
        fail(f"macro {name} is missing")

boxes = {name: inst.getBBox() for name, inst in macros.items()}
for name, inst in macros.items():
    box = boxes[name]
    if inst.getOrient() != ORIENTATION[name]:
        fail(f"macro {name} is {inst.getOrient()}, planned {ORIENTATION[name]}")
    north = name in ("sym_lo_a", "ext_lo", "sym_lo_b")
    distance = um(core.yMax() - box.yMax()) if north else um(box.yMin() - core.yMin())
    if not EDGE_DISTANCE[0] - 0.01 <= distance <= EDGE_DISTANCE[1] + 0.01:
        fail(f"macro {name} is {distance:.2f} um from its long edge, planned {EDGE_DISTANCE[0]} to {EDGE_DISTANCE[1]}")
    for row in block.getRows():
        row_box = row.getBBox()
        if row_box.yMax() <= box.yMin() or row_box.yMin() >= box.yMax():
            continue
        gap = max(box.xMin() - row_box.xMax(), row_box.xMin() - box.xMax())
        if gap < int(SIDE_HALO * dbu) - 1:
            fail(f"macro {name}: row {row.getName()} within {um(max(gap, 0)):.1f} um of its side")
            break

if len(macros) == len(ORIENTATION):
    if not boxes["sym_lo_a"].xMax() < boxes["ext_lo"].xMin() < boxes["ext_lo"].xMax() < boxes["sym_lo_b"].xMin():
        fail("macros: west to east order is not symbol A, extrinsic, symbol B")
    for north, south, kind in (("sym_lo_a", "sym_hi_a", "symbol"), ("ext_lo", "ext_hi", "extrinsic"),
                               ("sym_lo_b", "sym_hi_b", "symbol")):
        if boxes[north].xMin() != boxes[south].xMin():
            fail(f"macros {north} and {south} are not stacked")
        channel = um(boxes[north].yMin() - boxes[south].yMax())
        notes.append(f"channel {north}/{south} {channel:.2f} um")
        if channel < CHANNEL_MINIMUM[kind]:
            fail(f"channel {north}/{south} is {channel:.2f} um, at least {CHANNEL_MINIMUM[kind]} needed")
    front = um(boxes["sym_lo_a"].xMin() - core.xMin())
    output = um(core.xMax() - boxes["sym_lo_b"].xMax())
    notes.append(f"front end {front:.0f} um wide, output region {output:.0f} um wide")
    if output < front / 4:
        fail(f"output region {output:.0f} um is narrower than a quarter of the front end")

# ----------------------------------------------------------------------------
# Pins on the short edges
# ----------------------------------------------------------------------------
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName().replace("\\", "")
    box = bterm.getBBox()
    if box.xMax() <= die.xMin() + 2 * dbu:
        side = "west"
    elif box.xMin() >= die.xMax() - 2 * dbu:
        side = "east"
    else:
        side = "long edge"
    wanted = "west" if any(fnmatch.fnmatchcase(name, p) for p in WEST_PINS) else \
             "east" if any(fnmatch.fnmatchcase(name, p) for p in EAST_PINS) else "none"
    if side != wanted:
        fail(f"pin {name} is on the {side}, planned {wanted}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def next_flop(net, seen):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if SCAN_MASTER.match(inst.getMaster().getName()):
            if iterm.getMTerm().getName() == "SCD":
                found.append(inst)
        elif inst.getName() not in seen and len([t for t in inst.getITerms() if t.isOutputSignal()]) == 1:
            output = [t for t in inst.getITerms() if t.isOutputSignal()][0].getNet()
            if output is not None and (inst.getMaster().getName().startswith("sky130_fd_sc_hd__buf")
                                       or inst.getMaster().getName().startswith("sky130_fd_sc_hd__dly")
                                       or inst.getMaster().getName().startswith("sky130_fd_sc_hd__clkdly")):
                seen.add(inst.getName())
                found += next_flop(output, seen)
    return found


def reaches(net, port, seen):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getName() not in seen and not SCAN_MASTER.match(inst.getMaster().getName()):
            outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
            if len(outputs) == 1 and outputs[0].getNet() is not None:
                seen.add(inst.getName())
                if reaches(outputs[0].getNet(), port, seen):
                    return True
    return False


scan_flops = {inst.getName() for inst in block.getInsts() if SCAN_MASTER.match(inst.getMaster().getName())}
chained = set()
lengths = []
for index in range(CHAINS):
    source = block.findBTerm(f"scan_in[{index}]")
    if source is None or source.getNet() is None:
        fail(f"scan: scan_in[{index}] is missing or unconnected")
        continue
    net = source.getNet()
    count = 0
    while True:
        flops = next_flop(net, set())
        if len(flops) != 1:
            break
        flop = flops[0]
        if flop.getName() in chained:
            fail(f"scan: chain {index} loops at {flop.getName()}")
            break
        chained.add(flop.getName())
        count += 1
        net = flop.findITerm("Q").getNet()
        if net is None:
            break
    if net is None or not reaches(net, f"scan_out[{index}]", set()):
        fail(f"scan: chain from scan_in[{index}] does not end at scan_out[{index}] ({count} flops traced)")
    lengths.append(count)
if lengths and max(lengths) > 0:
    spread = (max(lengths) - min(lengths)) / max(lengths)
    notes.append(f"scan chains {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart")
    if spread > CHAIN_BALANCE:
        fail(f"scan: chains differ by {100 * spread:.1f}%, more than {100 * CHAIN_BALANCE:.0f}%")
missing = scan_flops - chained
if missing:
    fail(f"scan: {len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
for note in notes:
    print(f"note: {note}")
for failure in failures:
    print(f"FLOORPLAN-FAIL {failure}")
print(f"check_floorplan: {len(failures)} failures")
sys.exit(1 if failures else 0)
