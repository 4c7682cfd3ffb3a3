#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_bad_scan_netlist.py  Netlist copy with broken scan connections
# ----------------------------------------------------------------------------
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="scan_chains.txt of the good netlist")
parser.add_argument("--netlist", required=True, help="good netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Chain members and their scan data pins
# ----------------------------------------------------------------------------
chains = []
for line in open(args.chains):
    if line.startswith("chain "):
        chains.append([])
    elif line.strip():
        chains[-1].append(line.strip().replace("\\", ""))

lines = open(args.netlist).read().split("\n")
instance = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+\\?(\S+)\s*\(")
scan_data = re.compile(r"\.SCD\(([^()]*)\)")
pin_line = {}
current = None
for number, line in enumerate(lines):
    found = instance.match(line)
    if found:
        current = found.group(1)
    if current is not None and scan_data.search(line):
        pin_line[current] = number
    if line.rstrip().endswith(");"):
        current = None


def net(name):
    if name not in pin_line:
        sys.exit(f"make_bad_scan_netlist: no SCD pin found for {name}")
    return scan_data.search(lines[pin_line[name]]).group(1)


def connect(name, value):
    number = pin_line[name]
    lines[number] = scan_data.sub(lambda _: f".SCD({value})", lines[number])


# ----------------------------------------------------------------------------
# Defects
# ----------------------------------------------------------------------------
# Both go into one copy to save a build. The swap keeps both lengths, so only
# the chain signatures can reveal it, and the bypass makes chain 6 one short.
middle_2 = chains[2][len(chains[2]) // 2]
middle_5 = chains[5][len(chains[5]) // 2]
net_2, net_5 = net(middle_2), net(middle_5)
connect(middle_2, net_5)
connect(middle_5, net_2)

position = 1000
skipped_from = chains[6][position - 1]
connect(chains[6][position], net(skipped_from))

open(args.out, "w").write("\n".join(lines))
print(f"swap  {middle_2} <-> {middle_5}")
print(f"skip  chain 6 flop {position} takes the scan data of flop {position - 1}")
