#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan_chains.py  Scan chain lengths traced through the netlist
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/check_scan_chains.py
# with ODB_IN (any database after scan stitching) and REPORT_DIR.
import os
import sys

sys.path.insert(0, "flow/scripts")
from session import design, tcl  # noqa: E402

CHAINS  = 8
SPREAD  = 10.0                    # percent, longest over shortest less one
PASSING = ("sky130_fd_sc_hd__buf", "sky130_fd_sc_hd__clkbuf", "sky130_fd_sc_hd__dlygate",
           "sky130_fd_sc_hd__dlymetal", "sky130_fd_sc_hd__clkdlybuf", "sky130_fd_sc_hd__inv",
           "sky130_fd_sc_hd__clkinv")

tcl(f"read_db {os.environ['ODB_IN']}")
block = design.getBlock()
if block is None:
    sys.exit("check_scan_chains: no block in the database")
# A scan flop is any master with a scan data pin. The list of scan twins in
# flow/cells/scan.txt is not enough: timing repair upsizes flops to sizes
# that it does not name (sedfxtp_2), and run 010's final database then
# seemed to break five chains there.
scan_masters = {inst.getMaster().getName() for inst in block.getInsts()
                if inst.getMaster().findMTerm("SCD") is not None}


# Repair and hold fixing put buffers and delay cells on the scan paths, so
# the trace passes through them to the next SCD pin or port.
def successors(net):
    flops, ports, seen, nets = [], [], set(), [net]
    while nets:
        current = nets.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master in scan_masters:
                if iterm.getMTerm().getName() == "SCD":
                    flops.append(inst)
            elif master.startswith(PASSING) and inst.getName() not in seen:
                seen.add(inst.getName())
                outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
                nets += [output for output in outputs if output is not None]
    return flops, ports


# ----------------------------------------------------------------------------
# Trace each chain
# ----------------------------------------------------------------------------
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in scan_masters}
chained = set()
errors = []
lengths = {}
for index in range(CHAINS):
    source = block.findBTerm(f"scan_in[{index}]")
    if source is None or source.getNet() is None:
        errors.append(f"scan_in[{index}] is missing or unconnected")
        continue
    net = source.getNet()
    count = 0
    while True:
        flops, ports = successors(net)
        if len(flops) > 1:
            errors.append(f"chain {index} forks after {count} flops into {len(flops)} SCD pins")
            break
        if not flops:
            scan_ports = [port for port in ports if port.startswith("scan_out")]
            if scan_ports != [f"scan_out[{index}]"]:
                errors.append(f"chain {index} ends after {count} flops at {scan_ports or 'no scan port'}, "
                              f"not scan_out[{index}]")
            break
        flop = flops[0]
        if flop.getName() in chained:
            errors.append(f"chain {index} meets {flop.getName()} a second time")
            break
        chained.add(flop.getName())
        count += 1
        net = flop.findITerm("Q").getNet()
        if net is None:
            errors.append(f"chain {index} stops at {flop.getName()}, whose Q is unconnected")
            break
    lengths[index] = count

unchained = sorted(scan_flops - chained)
if unchained:
    errors.append(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
if len(lengths) != CHAINS or min(lengths.values()) == 0:
    errors.append("a chain has no flops, so the spread is not defined")
    spread = float("inf")
else:
    spread = 100.0 * (max(lengths.values()) / min(lengths.values()) - 1)

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------
failed = errors or spread > SPREAD
figures = " ".join(str(lengths.get(index, "-")) for index in range(CHAINS))
summary = (f"check_scan_chains: {'FAIL' if failed else 'PASS'} lengths {figures}, spread {spread:.1f}% "
           f"(limit {SPREAD:.0f}%), {len(chained)} of {len(scan_flops)} scan flops chained")
lines = [f"database  {os.environ['ODB_IN']}", "", f"{'chain':6s} {'flops':>6s}"]
lines += [f"{index:<6d} {lengths.get(index, 0):6d}" for index in range(CHAINS)]
lines += [""] + [f"error: {error}" for error in errors] + [summary]

report_dir = os.environ.get("REPORT_DIR", "build/flowchecks")
os.makedirs(report_dir, exist_ok=True)
with open(os.path.join(report_dir, "scan_chains.rpt"), "w") as out:
    out.write("\n".join(lines) + "\n")
for error in errors:
    print(f"error: {error}")
print(summary)
sys.exit(1 if failed else 0)
