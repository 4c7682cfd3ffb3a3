# ----------------------------------------------------------------------------
# view_ports.py  Netlist port parsing shared by the view checks
# ----------------------------------------------------------------------------
import re
import sys

DECLARED = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;")
INSTANCE = re.compile(r"\s*(sky130_\w+)\s+\\?(\S+)\s*\(")


def declared(line):
    # Direction and bit names of a port declaration, or None for another line.
    match = DECLARED.match(line)
    if not match:
        return None
    direction, high, low, name = match.groups()
    if high is None:
        return direction.upper(), [name]
    bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
    return direction.upper(), [f"{name}[{index}]" for index in bits]


def port_faults(found, wanted, missing, extra, differs):
    # Messages for ports missing from found, extra in it, or of another direction.
    faults = [missing.format(name=name) for name in sorted(set(wanted) - set(found))]
    faults += [extra.format(name=name) for name in sorted(set(found) - set(wanted))]
    faults += [differs.format(name=name, found=found[name], wanted=wanted[name])
               for name in sorted(set(found) & set(wanted)) if found[name] != wanted[name]]
    return faults


def verdict(name, failures, summary):
    # One verdict line, the first faults before it; exits with the result.
    for failure in failures[:20]:
        print(f"error: {failure}")
    if failures:
        print(f"{name}: FAIL {len(failures)} faults, first {failures[0]}; {summary}")
        sys.exit(1)
    print(f"{name}: PASS {summary}")
    sys.exit(0)
