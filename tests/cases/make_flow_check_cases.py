#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_flow_check_cases.py  Broken databases and files for the flow checks
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit tests/cases/make_flow_check_cases.py with
# CASE (one database edit below, or "files" for the RC table and margins),
# ODB_IN (the good database) and CASE_DIR (where the broken copy goes).
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
out = Path(os.environ["CASE_DIR"])
out.mkdir(parents=True, exist_ok=True)
case = os.environ["CASE"]


def fresh():
    design.evalTclString(f"read_db {os.environ['ODB_IN']}")
    block = design.getBlock()
    if block is None:
        sys.exit(f"make_flow_check_cases: cannot read {os.environ['ODB_IN']}")
    return block


def master(block, name):
    found = block.getDb().findMaster(name)
    if found is None:
        sys.exit(f"make_flow_check_cases: no master {name}")
    return found


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
def crowded_decoder(block):
    # Unconnected buffers stacked in the middle of the decoder core, the
    # span between the symbol macros sym_lo_a and sym_lo_b, add 30% of the
    # span's whole area. Its free area is smaller than the whole, so its
    # utilization rises by more than 30 points, past the 68% limit from any
    # figure above 38%. A fixed 0.36 mm2, a quarter of the decoder core of an
    # earlier floorplan, raised the reworked floorplan's 50.7% to 64.1% only.
    buffer = master(block, "sky130_fd_sc_hd__buf_16")
    core = block.getCoreArea()
    edges = {}
    for inst in block.getInsts():
        tokens = re.split(r"[./\\]+", inst.getName())
        for token in ("sym_lo_a", "sym_lo_b"):
            if inst.getMaster().isBlock() and token in tokens:
                edges[token] = inst.getBBox()
    if len(edges) != 2:
        sys.exit(f"make_flow_check_cases: found symbol macros {sorted(edges)}, sym_lo_a and sym_lo_b expected")
    low_x, high_x = edges["sym_lo_a"].xMax(), edges["sym_lo_b"].xMin()
    if high_x <= low_x:
        sys.exit("make_flow_check_cases: the decoder core has no width")
    x = (low_x + high_x) // 2
    y = (core.yMin() + core.yMax()) // 2
    area = (high_x - low_x) * core.dy()
    count = int(0.30 * area / (buffer.getWidth() * buffer.getHeight())) + 1
    for index in range(count):
        inst = odb.dbInst_create(block, buffer, f"crowd_{index}")
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
    dbu = block.getDbUnitsPerMicron()
    print(f"added {count} {buffer.getName()} at the decoder core's middle, "
          f"30% of its {area / dbu ** 2 / 1e6:.2f} mm2")


def unbalanced_chains(block):
    # The last 600 flops of chain 0 move to the end of chain 1.
    def next_flop(net):
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                return iterm.getInst()
            if re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate)_", iterm.getInst().getMaster().getName()):
                for output in iterm.getInst().getITerms():
                    found = next_flop(output.getNet()) if output.isOutputSignal() and output.getNet() else None
                    if found is not None:
                        return found
        return None

    def chain(index):
        flops = []
        flop = next_flop(block.findBTerm(f"scan_in[{index}]").getNet())
        while flop is not None:
            flops.append(flop)
            flop = next_flop(flop.findITerm("Q").getNet())
        return flops

    first, second = chain(0), chain(1)
    if len(first) < 1000 or not second:
        sys.exit("make_flow_check_cases: chains 0 and 1 could not be traced")
    cut = len(first) - 600
    port_first = block.findBTerm("scan_out[0]")
    port_second = block.findBTerm("scan_out[1]")
    tail_net = port_first.getNet()
    port_first.disconnect()
    port_first.connect(first[cut - 1].findITerm("Q").getNet())
    scan_data = first[cut].findITerm("SCD")
    scan_data.disconnect()
    scan_data.connect(second[-1].findITerm("Q").getNet())
    port_second.disconnect()
    port_second.connect(tail_net)
    print(f"chain 0 cut to {cut} flops, chain 1 grown to {len(second) + 600}")


def late_register(block):
    # Three slow delay cells in front of one register's clock pin.
    delay = master(block, "sky130_fd_sc_hd__clkdlybuf4s50_1")
    target = next(inst for inst in block.getInsts()
                  if inst.getName().startswith("u_output.") and inst.findITerm("CLK") is not None)
    clock_pin = target.findITerm("CLK")
    net = clock_pin.getNet()
    clock_pin.disconnect()
    x, y = target.getLocation()
    for index in range(3):
        inst = odb.dbInst_create(block, delay, f"late_clock_{index}")
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        inst.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"late_clock_net_{index}")
        net.setSigType("CLOCK")
        inst.findITerm("X").connect(net)
    clock_pin.connect(net)
    design.evalTclString("global_connect")
    print(f"three delay cells ahead of {target.getName()}/CLK")


def small_core(block):
    # The core loses a tenth of its width, which puts the floorplan's
    # utilization about five points over its target.
    core = block.getCoreArea()
    die = block.getDieArea()
    width = int(core.dx() * 0.9)
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + width + 2 * (core.xMin() - die.xMin()), die.yMax()))
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + width, core.yMax()))
    print(f"core cut from {core.dx() / block.getDbUnitsPerMicron():.1f} to {width / block.getDbUnitsPerMicron():.1f} um")


edits = {"crowded_decoder": crowded_decoder, "unbalanced_chains": unbalanced_chains,
         "late_register": late_register, "small_core": small_core}
if case in edits:
    block = fresh()
    edits[case](block)
    design.evalTclString(f"write_db {out / (case + '.odb')}")
    print(f"wrote {out / (case + '.odb')}")
    sys.exit(0)
if case != "files":
    sys.exit(f"make_flow_check_cases: unknown case {case}")

# ----------------------------------------------------------------------------
# RC table and margins
# ----------------------------------------------------------------------------
# Twice the capacitance on every routed layer.
table = Path("flow/rc/layer_rc.tcl").read_text()
heavy, count = re.subn(r"(-layer met[1-4]\s+-resistance \S+ -capacitance )(\S+)",
                       lambda match: f"{match.group(1)}{2.0 * float(match.group(2)):.4e}", table)
if count != 8:
    sys.exit(f"make_flow_check_cases: {count} met1 to met4 rows in flow/rc/layer_rc.tcl, 8 expected")
(out / "layer_rc_heavy.tcl").write_text(heavy)

# Margins that add 2 ns of slack at every stage instead of taking some.
margins, count = re.subn(r"^(set\s+setup_margin_\w+\s+)\S+", r"\g<1>-2.00", Path("flow/margins.tcl").read_text(), flags=re.M)
if count != 3:
    sys.exit(f"make_flow_check_cases: {count} setup margins in flow/margins.tcl, 3 expected")
(out / "margins_negative.tcl").write_text(margins)

# The extraction of the last flow-checks run less its first net, which the
# read-back must then find without parasitics.
spef = Path(os.environ.get("SPEF_IN", ""))
if not spef.is_file():
    sys.exit(f"make_flow_check_cases: SPEF_IN ({spef}) is not a file; run make flow-checks first")
kept, skipping, cut = [], False, ""
for line in spef.read_text().splitlines(keepends=True):
    if not cut and line.startswith("*D_NET"):
        skipping, cut = True, line.split()[1]
    if not skipping:
        kept.append(line)
    elif line.startswith("*END"):
        skipping = False
if not cut:
    sys.exit(f"make_flow_check_cases: no *D_NET in {spef}")
(out / "rcx_max_cut.spef").write_text("".join(kept))

# The global-route slack table of the last flow-checks run less its met1
# layer share, which the RC check must then miss.
slack = Path(os.environ.get("SLACK_GRT_IN", ""))
if not slack.is_file():
    sys.exit(f"make_flow_check_cases: SLACK_GRT_IN ({slack}) is not a file; run make flow-checks first")
lines = slack.read_text().splitlines(keepends=True)
kept = [line for line in lines if not line.startswith("# layer_capacitance_pf met1 ")]
if len(kept) != len(lines) - 1:
    sys.exit(f"make_flow_check_cases: {slack} has no single met1 layer share")
(out / "slack_grt_no_met1.tsv").write_text("".join(kept))
print(f"wrote layer_rc_heavy.tcl, margins_negative.tcl, rcx_max_cut.spef (net {cut} left out) "
      f"and slack_grt_no_met1.tsv under {out}")
