#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# setup_kit.py  Run-time technology views derived from the installed kit
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

TECH_LEF = FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
NOMINAL_LEF = PDK / "libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
SRAM_DIR = PDK / "libs.ref/sky130_sram_macros"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
ANTENNA_GATE_AREA = "0.06"


def layer_blocks(text):
    return {match.group(1): match for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1\n", text, re.M | re.S)}


def resistance(body):
    match = re.search(r"^\s*RESISTANCE (?:RPERSQ )?([0-9.eE+-]+) ;", body, re.M)
    return float(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def tech_lef(out):
    text = TECH_LEF.read_text()
    nominal = layer_blocks(NOMINAL_LEF.read_text())
    changes = []
    for name, match in sorted(layer_blocks(text).items(), key=lambda item: -item[1].start()):
        if name not in nominal:
            continue
        body = match.group(2)
        own = resistance(body)
        kit = resistance(nominal[name].group(2))
        if kit is None or (own is not None and own >= kit):
            continue
        if own is None:
            line = f"  RESISTANCE {kit} ;\n"
            body = re.sub(r"(^\s*WIDTH [^\n]*\n)", lambda m: m.group(1) + line, body, count=1, flags=re.M)
        else:
            body = re.sub(r"(RESISTANCE RPERSQ )[0-9.eE+-]+", lambda m: f"{m.group(1)}{kit}", body, count=1)
        changes.append(f"{name}: resistance {own} -> {kit}")
        text = text[:match.start(2)] + body + text[match.end(2):]
    out.write_text(text)
    return changes


# ----------------------------------------------------------------------------
# SRAM LEF with gate area on every input
# ----------------------------------------------------------------------------
def sram_lef(name, out):
    text = (SRAM_DIR / "lef" / f"{name}.lef").read_text()
    text = text.replace("VERSION 5.4 ;", "VERSION 5.7 ;", 1)
    text = text.replace("NAMESCASESENSITIVE ON ;\n", "", 1)
    count = 0

    def add(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}      ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n"

    text = re.sub(r"(   PIN \S+\n      DIRECTION INPUT ;\n)", add, text)
    out.write_text(text)
    return count


# ----------------------------------------------------------------------------
# SRAM Liberty without the 0.04 ns input limit
# ----------------------------------------------------------------------------
def sram_lib(name, out):
    text = (SRAM_DIR / "lib" / f"{name}_TT_1p8V_25C.lib").read_text()
    library = re.search(r"^library \((\S+)\)", text).group(1)
    lifted = []
    for match in re.finditer(r"^\s*(bus|pin)\((\S+?)\)\{[^{}]*?max_transition\s*:\s*0\.04;", text, re.M):
        lifted.append(match.group(2))
    text = re.sub(r"^\s*max_transition\s*:\s*0\.04;\n", "", text, flags=re.M)
    out.write_text(text)

    # OpenSTA reads a library name once, so the fast corner gets a renamed copy.
    fast = text.replace(f"library ({library})", f"library ({library}_fast)", 1)
    out.with_name(out.stem + "_fast.lib").write_text(fast)
    return lifted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    report = ["technology LEF from " + str(TECH_LEF)]
    report += ["  " + line for line in tech_lef(args.out / "sky130_fd_sc_hd.tlef")]

    pins = []
    for name in SRAMS:
        count = sram_lef(name, args.out / f"{name}.lef")
        report.append(f"{name}.lef: ANTENNAGATEAREA {ANTENNA_GATE_AREA} on {count} input pins")
        if count == 0:
            sys.exit(f"setup_kit: no input pin found in {name}.lef")
        buses = sram_lib(name, args.out / f"{name}.lib")
        report.append(f"{name}.lib: 0.04 ns limit removed on {' '.join(buses)}")
        if not buses:
            sys.exit(f"setup_kit: no 0.04 ns limit found in {name}.lib")
        pins += [f"{name} {bus}" for bus in buses]

    (args.out / "lifted_pins.txt").write_text("\n".join(pins) + "\n")
    (args.out / "setup_kit.log").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
