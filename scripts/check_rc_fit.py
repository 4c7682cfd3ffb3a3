#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_rc_fit.py  Global-route RC estimate against OpenRCX extraction
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/check_rc_fit.py with GRT_ODB and
# ROUTE_ODB (the global-routed and the routed database), SPEF_MAX and SPEF_MIN
# (OpenRCX on ROUTE_ODB), SLACK_GRT and SLACK_FINAL (check_endpoint_slack.tcl
# on the two), LAYER_RC (default flow/rc/layer_rc.tcl) and REPORT_DIR.
import os
import re
import sys

import numpy
import odb

LIMIT     = 10.0                  # percent, per layer, in total and per path
ENDPOINTS = 500
LAYERS    = ("met1", "met2", "met3", "met4")
CUTS      = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3"}
CORNERS   = {"slow": "SPEF_MAX", "fast": "SPEF_MIN"}


def fail(text):
    sys.exit(f"check_rc_fit: {text}")


def plain(name):
    return name.replace("\\", "")


def signal_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()]


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"no block in {path}")
    return database.getChip().getBlock()


# ----------------------------------------------------------------------------
# Starting table
# ----------------------------------------------------------------------------
table_path = os.environ.get("LAYER_RC", "flow/rc/layer_rc.tcl")
table = {}
for corner, layer, resistance, capacitance in re.findall(
        r"^set_layer_rc -corner (\w+) -layer (\w+)\s+-resistance (\S+) -capacitance (\S+)", open(table_path).read(), re.M):
    table[corner, layer] = (float(resistance), float(capacitance))
vias = dict(re.findall(r"^\s*set_layer_rc -corner \$corner -via (\w+)\s+-resistance (\S+)", open(table_path).read(), re.M))
for corner in CORNERS:
    for layer in ("li1",) + LAYERS:
        if (corner, layer) not in table:
            fail(f"{table_path} gives no {corner} RC for {layer}")
if set(vias) != set(CUTS.values()):
    fail(f"{table_path} gives via resistance for {sorted(vias)}, not {sorted(CUTS.values())}")

# ----------------------------------------------------------------------------
# Routed lengths and vias per net
# ----------------------------------------------------------------------------
def add_shape(net, shape, lengths, cuts):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        cut = CUTS.get(via.getBottomLayer().getName())
        if cut is None:
            fail(f"net {net.getName()} has a via above met4")
        cuts[cut] += 1
        return
    layer = shape.getTechLayer().getName()
    if layer not in lengths:
        fail(f"net {net.getName()} is routed on {layer}")
    # A segment's shape runs half its width past each end point.
    lengths[layer] += (max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())) / dbu


route_block = read_block(os.environ["ROUTE_ODB"])
dbu = route_block.getDbUnitsPerMicron()
routed = {}
for net in signal_nets(route_block):
    wire = net.getWire()
    if wire is None:
        continue
    lengths = dict.fromkeys(("li1",) + LAYERS, 0.0)
    cuts = dict.fromkeys(CUTS.values(), 0)
    paths, path, step = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            add_shape(net, step.shape, lengths, cuts)
    routed[plain(net.getName())] = (lengths, cuts)
if len(routed) < 1000:
    fail(f"only {len(routed)} routed nets in {os.environ['ROUTE_ODB']}")

# ----------------------------------------------------------------------------
# Global-route lengths from the guides
# ----------------------------------------------------------------------------
# A guide covers the gcells of one straight run, so the run between gcell
# centres is its long side less its short side.
grt_block = read_block(os.environ["GRT_ODB"])
grt_length = dict.fromkeys(LAYERS, 0.0)
guided = 0
for net in signal_nets(grt_block):
    guides = net.getGuides()
    if guides:
        guided += 1
    for guide in guides:
        layer = guide.getLayer().getName()
        box = guide.getBox()
        if layer in grt_length:
            grt_length[layer] += (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / grt_block.getDbUnitsPerMicron()
if guided < 1000:
    fail(f"only {guided} nets carry guides in {os.environ['GRT_ODB']}")


# ----------------------------------------------------------------------------
# Extracted net totals
# ----------------------------------------------------------------------------
def read_spef(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    names, nets = {}, {}
    scale_c = scale_r = None
    net = section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "*C_UNIT":
            scale_c = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
        elif words[0] == "*R_UNIT":
            scale_r = float(words[1]) * {"OHM": 1e-3, "KOHM": 1.0}[words[2].upper()]
        elif words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit() and net is None:
            names[words[0]] = plain(words[1])
        elif words[0] == "*D_NET":
            net = names.get(words[1], plain(words[1]))
            nets[net] = [float(words[2]) * scale_c, 0.0]
        elif words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif words[0] == "*END":
            net = section = None
        elif section == "*RES" and net is not None:
            nets[net][1] += float(words[3]) * scale_r
    if scale_c is None or scale_r is None or not nets:
        fail(f"{path} has no units or no nets")
    return nets


extracted = {corner: read_spef(os.environ[variable]) for corner, variable in CORNERS.items()}

# ----------------------------------------------------------------------------
# Fit per-layer RC over the routed nets
# ----------------------------------------------------------------------------
# Capacitance is fitted to each net's extracted total, and resistance to its
# total less the vias at the table's resistance per cut.
fitted = {}
for corner, nets in extracted.items():
    names = [name for name in routed if name in nets]
    if len(names) < 0.9 * len(routed):
        fail(f"the {corner} extraction covers {len(names)} of {len(routed)} routed nets")
    lengths = numpy.array([[routed[name][0][layer] for layer in LAYERS] for name in names])
    via_ohms = numpy.array([sum(routed[name][1][cut] * float(vias[cut]) for cut in vias) for name in names])
    capacitance = numpy.linalg.lstsq(lengths, numpy.array([nets[name][0] for name in names]), rcond=None)[0]
    resistance = numpy.linalg.lstsq(lengths, numpy.array([nets[name][1] for name in names]) - via_ohms, rcond=None)[0]
    if min(capacitance) <= 0 or min(resistance) <= 0:
        fail(f"the {corner} fit is not physical: C {capacitance}, R {resistance}")
    fitted[corner] = dict(zip(LAYERS, zip(resistance, capacitance)))

# ----------------------------------------------------------------------------
# Slack tables of the two databases
# ----------------------------------------------------------------------------
def read_slack(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows, wire, layers = {}, None, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("# wire_capacitance_pf"):
            words = line.split()
            wire = {words[2]: float(words[3]), words[4]: float(words[5])}
            continue
        if line.startswith("# layer_capacitance_pf"):
            words = line.split()
            if len(words) != 9 or {words[3], words[6]} != set(CORNERS):
                fail(f"{path} has an unreadable line: {line.strip()}")
            for at in (3, 6):
                layers[words[2], words[at]] = (float(words[at + 1]), float(words[at + 2]))
            continue
        if line.startswith("#") or fields[0] == "endpoint":
            continue
        if len(fields) != 5:
            fail(f"{path} has an unreadable line: {line.strip()}")
        rows[fields[0]] = (float(fields[1]), float(fields[2]) - float(fields[3]))
    if wire is None or set(wire) != set(CORNERS):
        fail(f"{path} gives no wire capacitance for both corners")
    return rows, wire, layers


grt_paths, grt_wire, grt_shares = read_slack(os.environ["SLACK_GRT"])
final_paths, final_wire, _ = read_slack(os.environ["SLACK_FINAL"])

# The estimate's own capacitance per layer at global route, which
# check_endpoint_slack.tcl measures by setting one layer's capacitance to zero
# at a time. Every layer of the table must be there, the shares must add up
# to the timer's total, and li1, which carries no routing, must have none.
for corner in CORNERS:
    for layer in ("li1",) + LAYERS:
        if (layer, corner) not in grt_shares:
            fail(f"{os.environ['SLACK_GRT']} gives no {corner} share for {layer}")
    shares = sum(grt_shares[layer, corner][0] for layer in ("li1",) + LAYERS)
    if abs(shares - grt_wire[corner]) > 0.005 * grt_wire[corner]:
        fail(f"the {corner} layer shares add up to {shares:.1f} pF, not the timer's {grt_wire[corner]:.1f} pF")
    if grt_shares["li1", corner][0] > 0.005 * grt_wire[corner]:
        fail(f"the estimate puts {grt_shares['li1', corner][0]:.1f} pF on li1 at {corner}")
# The estimate's length on each layer, guides and pin wires together: the
# share over the capacitance per micron that was in force.
estimate_length = {(layer, corner): grt_shares[layer, corner][0] / grt_shares[layer, corner][1]
                   for layer in LAYERS for corner in CORNERS}

# ----------------------------------------------------------------------------
# Capacitance per layer and in total
# ----------------------------------------------------------------------------
# A layer's estimate is the timer's own share on it, rescaled to the table
# under check: its guides and, on met1, the wire from each pin to its gcell's
# centre. The guides alone, times the table, are reported beside it. The
# totals are the wire capacitance that the timer sees.
route_length = {layer: sum(routed[name][0][layer] for name in routed) for layer in LAYERS}
failures = []
cap_rows = []
guide_rows = {}
for corner in CORNERS:
    for layer in LAYERS:
        estimate = estimate_length[layer, corner] * table[corner, layer][1]
        measured = route_length[layer] * fitted[corner][layer][1]
        cap_rows.append((corner, layer, estimate, measured, 100.0 * (estimate - measured) / measured))
        guide_rows[corner, layer] = grt_length[layer] * table[corner, layer][1]
    cap_rows.append((corner, "total", grt_wire[corner], final_wire[corner],
                     100.0 * (grt_wire[corner] - final_wire[corner]) / final_wire[corner]))
failures += [f"{corner} {layer} C {difference:+.1f}%" for corner, layer, _, _, difference in cap_rows
             if abs(difference) > LIMIT]

# ----------------------------------------------------------------------------
# Delay on the worst setup paths
# ----------------------------------------------------------------------------
worst = sorted(final_paths, key=lambda pin: final_paths[pin][0])[:ENDPOINTS]
missing = [pin for pin in worst if pin not in grt_paths]
if missing:
    fail(f"{len(missing)} of the {ENDPOINTS} worst endpoints are not timed at global route, first {missing[0]}")
delay_rows = sorted(((100.0 * (grt_paths[pin][1] - final_paths[pin][1]) / max(final_paths[pin][1], 0.001), pin)
                     for pin in worst),
                    key=lambda row: abs(row[0]), reverse=True)
outside = [row for row in delay_rows if abs(row[0]) > LIMIT]
if outside:
    failures.append(f"{len(outside)} of {ENDPOINTS} path delays off by more than {LIMIT:.0f}%")

# ----------------------------------------------------------------------------
# Fitted tables
# ----------------------------------------------------------------------------
# Two fits are written. The routed-length fit above is the capacitance and
# resistance of a micron of routed wire; it serves the estimates before
# routing, which lay Steiner trees without gcells. The estimate at global
# route lays each layer's guides and, on met1, a wire from each pin to its
# gcell's centre, so its rows are fitted to that geometry: a layer's
# extracted capacitance (routed length times the routed-length fit) over the
# estimate's length on it, and resistance in the same way.
geometry = {corner: {layer: (fitted[corner][layer][0] * route_length[layer] / estimate_length[layer, corner],
                             fitted[corner][layer][1] * route_length[layer] / estimate_length[layer, corner])
                     for layer in LAYERS} for corner in CORNERS}
report_dir = os.environ.get("REPORT_DIR", "build/flowchecks")
os.makedirs(report_dir, exist_ok=True)
lines = ["# " + "-" * 76,
         "# layer_rc_fitted.tcl  Per-layer RC fitted to OpenRCX on the routed block",
         "# " + "-" * 76,
         "# Generated by scripts/check_rc_fit.py, not edited by hand. Fitted over",
         f"# {len(routed)} routed nets of {os.environ['ROUTE_ODB']} against SPEF from the",
         "# kit's OpenRCX rules (max for slow, min for fast), and the global-route",
         f"# estimate of {os.environ['GRT_ODB']}.",
         "# The metal rows are fitted to the estimate's geometry at global route:",
         "# guides, and on met1 the wire from each pin to its gcell's centre. The",
         "# estimates before routing take the routed-length fit, a micron of routed",
         f"# wire. li1 carries no routing, so its row and the vias are kept from",
         f"# {table_path}. Units are pF/um and kohm/um."]
for corner in CORNERS:
    lines += ["", "# " + "-" * 76, f"# {corner.capitalize()} corner", "# " + "-" * 76]
    resistance, capacitance = table[corner, "li1"]
    lines.append(f"set_layer_rc -corner {corner} -layer li1  -resistance {resistance:.4e} -capacitance {capacitance:.4e}")
    for layer in LAYERS:
        resistance, capacitance = geometry[corner][layer]
        lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {resistance:.4e} -capacitance {capacitance:.4e}")
lines += ["", "# " + "-" * 76, "# Vias, both corners", "# " + "-" * 76, "foreach corner {slow fast} {"]
lines += [f"    set_layer_rc -corner $corner -via {cut:4s} -resistance {vias[cut]}" for cut in CUTS.values()]
lines += ["}", "", "# Estimates before routing, on the routed-length fit: signals on the mean",
          "# of met2 and met3, clocks on the mean of met3 and met4, for each corner."]
for corner in CORNERS:
    for kind, pair in (("signal", ("met2", "met3")), ("clock ", ("met3", "met4"))):
        resistance = sum(fitted[corner][layer][0] for layer in pair) / 2
        capacitance = sum(fitted[corner][layer][1] for layer in pair) / 2
        lines.append(f"set_wire_rc -corner {corner} -{kind} -resistance {resistance:.4e} -capacitance {capacitance:.4e}")
with open(os.path.join(report_dir, "layer_rc_fitted.tcl"), "w") as out:
    out.write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------
worst_cap = max(cap_rows, key=lambda row: abs(row[4]))
verdict = "FAIL" if failures else "PASS"
summary = (f"check_rc_fit: {verdict} capacitance worst {worst_cap[0]} {worst_cap[1]} {worst_cap[4]:+.1f}%, "
           f"path delay worst {delay_rows[0][0]:+.1f}% over {ENDPOINTS} endpoints, {len(outside)} beyond {LIMIT:.0f}%")
report = [f"global route  {os.environ['GRT_ODB']}, estimate from {table_path}",
          f"routed        {os.environ['ROUTE_ODB']}, {len(routed)} nets",
          "",
          "Capacitance of a layer at global route is the timer's share on it (guides, and on met1 the",
          "wire from each pin to its gcell's centre) at the table's C, and after routing routed length",
          "times the fitted C. Guides alone is guide length less one gcell a run, times the table's C.",
          "The totals are the timer's wire capacitance of every net.",
          "",
          f"{'corner':7s} {'layer':6s} {'estimate (pF)':>14s} {'extracted (pF)':>15s} {'difference':>11s} {'guides alone':>13s}"]
report += [f"{corner:7s} {layer:6s} {estimate:14.1f} {measured:15.1f} {difference:+10.1f}% "
           + (f"{guide_rows[corner, layer]:13.1f}" if (corner, layer) in guide_rows else "")
           for corner, layer, estimate, measured, difference in cap_rows]
report += [f"{corner:7s} fit    {sum(route_length[layer] * fitted[corner][layer][1] for layer in LAYERS):14.1f} "
           f"{sum(total for total, _ in extracted[corner].values()):15.1f}  fitted layers against the SPEF's net totals"
           for corner in CORNERS]
report += ["", f"{'layer':6s} {'guides (um)':>12s} {'estimate (um)':>14s} {'routed (um)':>12s}"]
report += [f"{layer:6s} {grt_length[layer]:12.0f} {estimate_length[layer, 'slow']:14.0f} {route_length[layer]:12.0f}"
           for layer in LAYERS]
report += ["", "Fits: routed is a micron of routed wire, estimate is a micron of the estimate's geometry.",
           f"{'corner':7s} {'layer':6s} {'R table':>11s} {'R routed':>11s} {'R estimate':>11s} "
           f"{'C table':>11s} {'C routed':>11s} {'C estimate':>11s}"]
report += [f"{corner:7s} {layer:6s} {table[corner, layer][0]:11.4e} {fitted[corner][layer][0]:11.4e} "
           f"{geometry[corner][layer][0]:11.4e} {table[corner, layer][1]:11.4e} {fitted[corner][layer][1]:11.4e} "
           f"{geometry[corner][layer][1]:11.4e}" for corner in CORNERS for layer in LAYERS]
report += ["", f"Data path delay at ss (arrival less launch latency), worst path to each of the {ENDPOINTS}",
           "worst endpoints after extraction, global route against extraction; the ten furthest:"]
report += [f"  {difference:+7.1f}%  {pin}" for difference, pin in delay_rows[:10]]
report += [""] + [f"error: {failure}" for failure in failures] + [summary]
with open(os.path.join(report_dir, "rc_fit.rpt"), "w") as out:
    out.write("\n".join(report) + "\n")
for failure in failures:
    print(f"error: {failure}")
print(summary)
sys.exit(1 if failures else 0)
