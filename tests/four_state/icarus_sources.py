#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# icarus_sources.py  RTL and SRAM model copies that Icarus can compile
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True, help="directory for the copies and files.txt")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
kit_srams = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros/verilog"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8.v", "sky130_sram_1kbyte_1rw1r_8x1024_8.v"]


# ----------------------------------------------------------------------------
# Concurrent assertions
# ----------------------------------------------------------------------------
# Icarus runs none of them and cannot parse some of their operators, so each
# is blanked up to its closing semicolon. Newlines are kept, so that messages
# still give the line numbers of rtl/.
assertion = re.compile(r"(\b\w+\s*:\s*)?\b(assert|assume|cover)\s+property\s*\(")


def strip_assertions(text):
    pieces = []
    position = 0
    for found in assertion.finditer(text):
        if found.start() < position:
            continue
        depth = 0
        end = found.end() - 1
        while end < len(text):
            if text[end] == "(":
                depth += 1
            elif text[end] == ")":
                depth -= 1
            elif text[end] == ";" and depth == 0:
                break
            end += 1
        if end == len(text):
            sys.exit(f"icarus_sources: no end to the assertion at offset {found.start()}")
        pieces.append(text[position:found.start()])
        pieces.append(re.sub(r"[^\n]", " ", text[found.start():end + 1]))
        position = end + 1
    pieces.append(text[position:])
    return "".join(pieces)


# ----------------------------------------------------------------------------
# Whole unpacked-array assignments
# ----------------------------------------------------------------------------
# Icarus rejects "a <= b;" when b is an array of nets, so such assignments
# become loops over the elements, on the same line.
array = re.compile(r"^\s*logic\s*(\[[^\]]*\])?\s*(\w+)\s*((\s*\[\s*\w+\s*\])+)\s*;", re.M)
copy = re.compile(r"^(\s*)(\w+)\s*<=\s*(\w+)\s*;", re.M)


def split_arrays(text):
    sizes = {found.group(2): re.findall(r"\[\s*(\w+)\s*\]", found.group(3)) for found in array.finditer(text)}

    def expand(found):
        indent, target, source = found.groups()
        if target not in sizes or sizes.get(source) != sizes[target]:
            return found.group(0)
        loops = "".join(f"for (int i{level} = 0; i{level} < {size}; i{level}++) "
                        for level, size in enumerate(sizes[target]))
        index = "".join(f"[i{level}]" for level in range(len(sizes[target])))
        return f"{indent}{loops}{target}{index} <= {source}{index};"

    return copy.sub(expand, text)


# ----------------------------------------------------------------------------
# Copies and file list
# ----------------------------------------------------------------------------
files = []
for name in json.load(open(args.design))["files"]:
    text = Path(name).read_text()
    changed = text
    notes = []
    for note, change in (("concurrent assertions blanked", strip_assertions),
                         ("whole-array assignments split", split_arrays)):
        result = change(changed)
        if result != changed:
            notes.append(note)
            changed = result
    if not notes:
        files.append(name)
        continue
    target = out / Path(name).name
    target.write_text(changed)
    files.append(str(target))
    print(f"icarus_sources: {name}: {', '.join(notes)}")

# The kit models read their memory in a $display above its declaration, which
# Icarus cannot bind, so the declaration moves ahead of the first process.
for name in SRAMS:
    lines = (kit_srams / name).read_text().split("\n")
    memory = [index for index, line in enumerate(lines) if re.match(r"\s*reg\s.*\bmem\s*\[", line)]
    first = next((index for index, line in enumerate(lines) if re.match(r"\s*always\b", line)), None)
    if len(memory) != 1 or first is None:
        sys.exit(f"icarus_sources: cannot find the memory and first process of {name}")
    declaration = lines.pop(memory[0])
    if memory[0] > first:
        lines.insert(first, declaration)
    (out / name).write_text("\n".join(lines))
    files.append(str(out / name))
    print(f"icarus_sources: {name}: memory declared ahead of its first use")

(out / "files.txt").write_text("\n".join(files) + "\n")
