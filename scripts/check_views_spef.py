#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views_spef.py  Corner parasitics against the gate netlist
# ----------------------------------------------------------------------------
# Usage: check_views_spef.py TOP NETLIST SS.spef TT.spef FF.spef
#
# Every net of the netlist with two or more connections must have a D_NET.
# Nets with one connection (an unread port, an SRAM output left open) carry
# no wire and are counted apart. The corners' total capacitance must fall
# from ss (max rules) over tt (nominal) to ff (min rules).
import re
import sys

CORNERS    = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
DECLARED   = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;", re.M)
CONNECTION = re.compile(r"\.\w+\(\s*(\{[^}]*\}|\\\S+ |[^(){}\s]+)\s*\)")


def unescape(name):
    return name.strip().lstrip("\\").replace("\\", "")


def netlist_nets(path):
    nets, connections = {}, {}
    text = open(path).read()
    for kind, high, low, name in DECLARED.findall(text):
        names = [name] if not high else \
            [f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        for net in names:
            nets[net] = kind
            if kind != "wire":
                connections[net] = connections.get(net, 0) + 1
    # A bus pin takes a concatenation, which may run over several lines.
    for found in CONNECTION.findall(text):
        members = found[1:-1].split(",") if found.startswith("{") else [found]
        for member in members:
            net = unescape(member)
            connections[net] = connections.get(net, 0) + 1
    return nets, connections


def spef_nets(path, top):
    names, annotated, total = {}, set(), 0.0
    header = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                annotated.add(unescape(net))
                total += float(fields[2])
            elif line.startswith("*") and not annotated:
                fields = line.split(None, 1)
                if re.fullmatch(r"\*\d+", fields[0]) and len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
                elif len(fields) == 2:
                    header[fields[0]] = fields[1].strip().strip('"')
    if header.get("*DESIGN") != top:
        raise ValueError(f"design is {header.get('*DESIGN')}, not {top}")
    if header.get("*C_UNIT") != "1 PF":
        raise ValueError(f"capacitance unit is {header.get('*C_UNIT')}, not 1 PF")
    return annotated, total


def main(top, netlist, *spefs):
    try:
        nets, connections = netlist_nets(netlist)
    except OSError as error:
        for corner in CORNERS:
            print(f"check_views_spef_{corner}: FAIL cannot run: {error}")
        return 1
    wired = {net for net in nets if connections.get(net, 0) >= 2}
    totals, results = {}, {}
    for corner, spef in zip(CORNERS, spefs):
        try:
            annotated, totals[corner] = spef_nets(spef, top)
        except (OSError, ValueError, IndexError) as error:
            results[corner] = [f"cannot run: {error}"]
            continue
        missing = sorted(wired - annotated)
        unknown = sorted(annotated - set(nets))
        faults = []
        if missing:
            faults.append(f"{len(missing)} nets not annotated, first {missing[0]}")
        if unknown:
            faults.append(f"{len(unknown)} D_NETs name no net of the netlist, first {unknown[0]}")
        results[corner] = faults

    # Corner order of the total capacitance.
    order = [corner for corner in CORNERS if corner in totals]
    for high, low in zip(order, order[1:]):
        if totals[high] <= totals[low]:
            results[high].append(f"total {totals[high]:.1f} pF is not above {low}'s {totals[low]:.1f} pF")
            results[low].append(f"total {totals[low]:.1f} pF is not below {high}'s {totals[high]:.1f} pF")

    status = 0
    single = len(nets) - len(wired)
    for corner in CORNERS:
        total = f"{totals[corner]:.1f} pF" if corner in totals else "unread"
        summary = f"{len(wired)} connected nets, {single} nets with one connection, total {total}"
        if results[corner]:
            status = 1
            print(f"check_views_spef_{corner}: FAIL {'; '.join(results[corner])}; {summary}")
        else:
            print(f"check_views_spef_{corner}: PASS every connected net annotated; {summary}")
    return status


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: check_views_spef.py TOP NETLIST SS.spef TT.spef FF.spef")
    sys.exit(main(*sys.argv[1:]))
