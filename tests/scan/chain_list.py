#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chain_list.py  Chain lengths for the flush bench, checked against netlist
# ----------------------------------------------------------------------------
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="scan_chains.txt written by the stitch stage")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True, help="SystemVerilog include with the lengths")
args = parser.parse_args()

CHAINS = 8

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
lengths = {}
members = {}
current = None
for line in open(args.chains):
    if line.startswith("chain "):
        fields = line.split()
        source = re.fullmatch(r"scan_in\[(\d+)\]", fields[1])
        sink = re.fullmatch(r"scan_out\[(\d+)\]", fields[2])
        if not source or not sink or source.group(1) != sink.group(1):
            sys.exit(f"chain_list: cannot use line '{line.strip()}'")
        current = int(source.group(1))
        lengths[current] = int(fields[3])
        members[current] = []
    elif line.strip():
        if current is None:
            sys.exit(f"chain_list: flop listed before any chain: '{line.strip()}'")
        members[current].append(line.strip().replace("\\", ""))

if sorted(lengths) != list(range(CHAINS)):
    sys.exit(f"chain_list: expected chains 0 to {CHAINS - 1}, found {sorted(lengths)}")
for index in range(CHAINS):
    if len(members[index]) != lengths[index]:
        sys.exit(f"chain_list: chain {index} lists {len(members[index])} flops but gives length {lengths[index]}")

# ----------------------------------------------------------------------------
# Sequential cells in the netlist
# ----------------------------------------------------------------------------
# Clock gates are sequential but never on a chain.
instance = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\(")
scan_flops = set()
plain = []
for line in open(args.netlist):
    found = instance.match(line)
    if not found:
        continue
    master, name = found.groups()
    cell = master.split("__")[1]
    if re.match(r"se?df", cell):
        scan_flops.add(name)
    elif re.match(r"(e?df|dl[xr])", cell):
        plain.append(f"{name} ({master})")

listed = [name for index in range(CHAINS) for name in members[index]]
missing = sorted(set(listed) - scan_flops)
unlisted = sorted(scan_flops - set(listed))
problems = []
if len(set(listed)) != len(listed):
    problems.append(f"{len(listed) - len(set(listed))} flops are listed twice")
if missing:
    problems.append(f"{len(missing)} listed flops are not scan flops in the netlist, first {missing[0]}")
if unlisted:
    problems.append(f"{len(unlisted)} scan flops are on no chain, first {unlisted[0]}")
if plain:
    problems.append(f"{len(plain)} flops or latches have no scan twin, first {plain[0]}")

print(f"chain_list: {len(scan_flops)} scan flops in the netlist, {len(listed)} on chains")
for problem in problems:
    print(f"chain_list: {problem}")
if problems:
    sys.exit(1)

with open(args.out, "w") as out:
    values = ", ".join(str(lengths[index]) for index in range(CHAINS))
    out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{values}}};\n")
    out.write(f"localparam int LONGEST_CHAIN = {max(lengths.values())};\n")
