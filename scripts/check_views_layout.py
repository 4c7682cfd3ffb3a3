#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views_layout.py  DEF and GDS views against the netlist and die
# ----------------------------------------------------------------------------
# Usage: check_views_layout.py def TOP DEF NETLIST_PWR
#        check_views_layout.py gds TOP GDS FINAL_GDS DEF
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from view_ports import INSTANCE, declared, port_faults  # noqa: E402



def netlist(path):
    ports, instances = {}, {}
    with open(path) as text:
        for line in text:
            port = declared(line)
            if port:
                direction, names = port
                ports.update((name, direction) for name in names)
                continue
            match = INSTANCE.match(line)
            if match:
                instances[match.group(2)] = match.group(1)
    return ports, instances


def read_def(path):
    design = die = None
    pins, components, units = {}, {}, None
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS" and words[0] == "-":
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                pins[words[1].replace("\\", "")] = direction.group(1) if direction else None
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
    return design, units, die, pins, components


def check_def(top, def_path, netlist_path):
    design, units, die, pins, components = read_def(def_path)
    ports, instances = netlist(netlist_path)
    faults = []
    if design != top:
        faults.append(f"design is {design}, not {top}")
    if not die or not units:
        faults.append("no DIEAREA or UNITS")
    faults += port_faults(pins, ports, "port {name} of the netlist has no DEF pin",
                          "DEF pin {name} is no port of the netlist",
                          "pin {name} is {found} in the DEF and {wanted} in the netlist")
    missing = sorted(set(instances) - set(components))
    if missing:
        faults.append(f"{len(missing)} instances of the netlist are not DEF components, first {missing[0]}")
    changed = [name for name in instances if name in components and components[name] != instances[name]]
    if changed:
        faults.append(f"{len(changed)} components differ in master from the netlist, first {changed[0]}")
    size = f"{(die[2] - die[0]) / units} by {(die[3] - die[1]) / units} um" if die and units else "no die"
    summary = f"{len(pins)} pins, {len(components)} components, {len(instances)} netlist instances, die {size}"
    return faults, summary


def check_gds(top, gds_path, final_path, def_path):
    import klayout.db as kdb

    faults = []
    layout = kdb.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        faults.append(f"top cells {tops}, not [{top}]")
    _, units, die, _, _ = read_def(def_path)
    box = layout.top_cell().dbbox() if tops else None
    if box is None or not die or not units:
        faults.append("no bounding box or no die to compare")
    else:
        lower, upper = (die[0] / units, die[1] / units), (die[2] / units, die[3] / units)
        if box.left < lower[0] - 1e-3 or box.bottom < lower[1] - 1e-3 \
                or box.right > upper[0] + 1e-3 or box.top > upper[1] + 1e-3:
            faults.append(f"layout {box} reaches outside the die {lower} to {upper}")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        faults.append(f"{len(empty)} cells without shapes, first {empty[0]}")

    def digest(path):
        hasher = hashlib.sha256()
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(chunk)
        return hasher.hexdigest()

    if digest(gds_path) != digest(final_path):
        faults.append(f"differs from {final_path}")
    summary = f"{layout.cells()} cells, top {tops[0] if tops else 'none'}, bounding box {box}"
    return faults, summary


if __name__ == "__main__":
    view = sys.argv[1] if len(sys.argv) > 1 else ""
    name = f"check_views_{view or 'layout'}"
    try:
        if view == "def" and len(sys.argv) == 5:
            faults, summary = check_def(*sys.argv[2:])
        elif view == "gds" and len(sys.argv) == 6:
            faults, summary = check_gds(*sys.argv[2:])
        else:
            sys.exit("usage: check_views_layout.py def TOP DEF NETLIST_PWR | gds TOP GDS FINAL_GDS DEF")
    except Exception as error:  # noqa: BLE001 - a reader's failure is the check's failure
        print(f"{name}: FAIL cannot run: {type(error).__name__}: {error}")
        sys.exit(1)
    for fault in faults[:20]:
        print(f"error: {fault}")
    if faults:
        print(f"{name}: FAIL {len(faults)} faults, first {faults[0]}; {summary}")
        sys.exit(1)
    print(f"{name}: PASS {summary}")
