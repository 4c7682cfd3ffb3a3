#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views_netlist.py  Gate netlists against the database's ports
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/check_views_netlist.py with ODB_IN,
# NETLIST (without supplies) and NETLIST_PWR (with them).
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from view_ports import INSTANCE, declared, port_faults, verdict  # noqa: E402

NAME     = "check_views_netlist"
SUPPLIES = ("VPWR", "VGND")


def stop(reason):
    print(f"{NAME}: FAIL cannot run: {reason}")
    sys.exit(1)


def read(path):
    # Ports with their directions, instance count, and instances with supply pins.
    ports, instances = {}, 0
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        stop(error)
    if not re.search(r"^module\s", text, re.M) or not re.search(r"^endmodule", text, re.M):
        stop(f"{path} is not a whole module")
    for line in text.splitlines():
        port = declared(line)
        if port:
            direction, names = port
            ports.update((name, direction) for name in names)
        elif INSTANCE.match(line):
            instances += 1
    # Cells take VPWR and the SRAMs vccd1, one pin each.
    supplied = len(re.findall(r"\.(?:VPWR|vccd1)\(", text))
    return ports, instances, supplied


for key in ("ODB_IN", "NETLIST", "NETLIST_PWR"):
    if not os.path.isfile(os.environ.get(key, "")):
        stop(f"{key} {os.environ.get(key)} is missing")

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {os.environ['ODB_IN']}")
block = design.getBlock()
if block is None:
    stop(f"no block in {os.environ['ODB_IN']}")
design_ports = {bterm.getName(): bterm.getIoType() for bterm in block.getBTerms()}
signal_ports = {name: kind for name, kind in design_ports.items() if name not in SUPPLIES}

failures = []
plain, plain_count, plain_supplied = read(os.environ["NETLIST"])
powered, powered_count, powered_supplied = read(os.environ["NETLIST_PWR"])

for label, ports, wanted in (("netlist", plain, signal_ports), ("power netlist", powered, design_ports)):
    failures += port_faults(ports, wanted, f"{label}: port {{name}} of the design is missing",
                            f"{label}: port {{name}} is no port of the design",
                            f"{label}: port {{name}} is {{found}}, the design has {{wanted}}")

for supply in SUPPLIES:
    if supply in plain:
        failures.append(f"netlist: supply {supply} is a port, it must have none")
if plain_supplied:
    failures.append(f"netlist: {plain_supplied} instances connect a supply, it must have none")
if powered_count and powered_supplied < powered_count:
    failures.append(f"power netlist: {powered_count - powered_supplied} of {powered_count} instances "
                    f"have no supply connection")
if plain_count != powered_count:
    failures.append(f"the netlists hold {plain_count} and {powered_count} instances")
if not plain_count:
    failures.append("netlist: no instance")

summary = (f"{len(signal_ports)} signal ports and {len(design_ports) - len(signal_ports)} supplies as in the "
           f"database; {plain_count} instances, supply pins on {powered_supplied} in the power netlist only")
verdict(NAME, failures, summary)
