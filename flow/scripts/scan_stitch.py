#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_stitch.py  Eight scan chains by location, west to east
# ----------------------------------------------------------------------------
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import load, tcl  # noqa: E402

CHAINS = 8

block = load()
build_dir = os.environ["BUILD_DIR"]
scan_twin = dict(line.split()[:2] for line in open("flow/cells/scan.txt") if line.strip() and not line.startswith("#"))
scan_masters = set(scan_twin.values())


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def pin_y(bterm):
    return bterm.getBBox().yMin()


def clock_net(inst):
    iterm = inst.findITerm("CLK") or inst.findITerm("CLK_N")
    return iterm.getNet() if iterm else None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]
if len(flops) < CHAINS:
    sys.exit(f"scan_stitch: only {len(flops)} scan flops")

# ----------------------------------------------------------------------------
# Synchronizer first stages, which must not end a chain
# ----------------------------------------------------------------------------
# A first stage takes D from a flop on another clock net or from a constant.
first_stages = set()
for inst in flops:
    net = inst.findITerm("D").getNet()
    if net is None:
        continue
    for driver in net.getITerms():
        if not driver.isOutputSignal():
            continue
        source = driver.getInst()
        if source.getMaster().getName() == "sky130_fd_sc_hd__conb_1":
            first_stages.add(inst.getName())
        elif source.getMaster().getName() in scan_masters and clock_net(source) != clock_net(inst):
            first_stages.add(inst.getName())

# ----------------------------------------------------------------------------
# Bands by height, each walked west to east in short columns
# ----------------------------------------------------------------------------
scan_in = sorted((block.findBTerm(f"scan_in[{index}]") for index in range(CHAINS)), key=pin_y)
scan_out = {bterm.getName(): bterm for bterm in (block.findBTerm(f"scan_out[{index}]") for index in range(CHAINS))}
if None in scan_in or None in scan_out.values():
    sys.exit("scan_stitch: scan_in[7:0] and scan_out[7:0] must all exist")

flops.sort(key=lambda inst: (center(inst)[1], center(inst)[0]))
core = block.getCoreArea()
column = (core.yMax() - core.yMin()) / CHAINS / 4
chains = []
for index in range(CHAINS):
    members = flops[index * len(flops) // CHAINS:(index + 1) * len(flops) // CHAINS]
    members.sort(key=lambda inst: (int(center(inst)[0] // column), center(inst)[1] * (1 if int(center(inst)[0] // column) % 2 == 0 else -1)))
    if members[-1].getName() in first_stages:
        for position in range(len(members) - 2, -1, -1):
            if members[position].getName() not in first_stages:
                members.append(members.pop(position))
                break
    chains.append(members)

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
def output_net(inst):
    iterm = inst.findITerm("Q")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_q_{inst.getId()}")
        iterm.connect(net)
    return net


report = []
for index, (source, members) in enumerate(zip(scan_in, chains)):
    chain_name = source.getName().replace("scan_in", "scan_out")
    net = source.getNet()
    if net is None:
        net = odb.dbNet_create(block, source.getName())
        source.connect(net)
    for inst in members:
        scan_data = inst.findITerm("SCD")
        scan_data.disconnect()
        scan_data.connect(net)
        net = output_net(inst)

    sink = scan_out[chain_name]
    old = sink.getNet()
    sink.disconnect()
    sink.connect(net)
    if old is not None and not old.getBTerms():
        drivers = [iterm.getInst() for iterm in old.getITerms()]
        if len(drivers) == len(old.getITerms()) == 1 and drivers[0].getMaster().getName() == "sky130_fd_sc_hd__conb_1":
            odb.dbInst.destroy(drivers[0])
            odb.dbNet.destroy(old)
    report.append((source.getName(), chain_name, members))

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
lengths = [len(members) for _, _, members in report]
spread = (max(lengths) - min(lengths)) / max(lengths)
lines = [f"{'input':12s} {'output':12s} {'flops':>6s}  last flop"]
for source, sink, members in sorted(report, key=lambda item: natural(item[0])):
    lines.append(f"{source:12s} {sink:12s} {len(members):6d}  {members[-1].getName()}")
lines.append(f"balance {100 * spread:.1f}% between the longest and the shortest chain")
lines.append(f"{len(first_stages)} synchronizer first stages kept off chain ends")
with open(os.path.join(build_dir, "scan_chains.rpt"), "w") as out:
    out.write("\n".join(lines) + "\n")
with open(os.path.join(build_dir, "scan_chains.txt"), "w") as out:
    for source, sink, members in sorted(report, key=lambda item: natural(item[0])):
        out.write(f"chain {source} {sink} {len(members)}\n")
        out.writelines(f"  {inst.getName()}\n" for inst in members)
print("\n".join(lines))
if spread > 0.10:
    sys.exit("scan_stitch: chains differ by more than 10%")
tcl(f"write_db {os.environ['ODB_OUT']}")
