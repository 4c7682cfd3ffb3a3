#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_pin_table.py  Pin and strap tables of the integration notes
# ----------------------------------------------------------------------------
# Usage: views_pin_table.py DEF DOC LABEL
#
# Rewrites the text between the two marker comments of DOC.
import re
import sys
import textwrap
from pathlib import Path

BEGIN = ".. begin generated pin table"
END   = ".. end generated pin table"


def read_pins(path):
    pins, units, die = [], None, None
    with open(path) as text:
        section, entry = None, ""
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "PINS":
                section = "PINS"
            elif section == "PINS" and words[:2] == ["END", "PINS"]:
                break
            elif section == "PINS":
                entry += line
                if line.rstrip().endswith(";"):
                    pins.append(entry)
                    entry = ""
    if not units or not die:
        sys.exit(f"views_pin_table: no UNITS or DIEAREA in {path}")
    found = []
    for entry in pins:
        name = entry.split()[1].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place or place.group(3) != "N":
            sys.exit(f"views_pin_table: pin {name} is not placed unrotated")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            box = [(x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units]
            found.append((name, direction, use, layer, box))
    return found, [value / units for value in die]


def number(value):
    return f"{value:,.2f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *[line(row) for row in rows], rule])


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def tables(pins, die, source, label):
    width = die[2] - die[0]
    signal_rows = []
    for name, direction, use, layer, box in pins:
        if use in ("POWER", "GROUND"):
            continue
        if box[0] <= die[0]:
            edge = "west"
        elif box[2] >= die[2]:
            edge = "east"
        else:
            edge = "other"
        signal_rows.append((edge, -(box[1] + box[3]) / 2, name, direction.lower(), layer,
                            number((box[0] + box[2]) / 2), number((box[1] + box[3]) / 2),
                            f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}"))
    signal_rows.sort(key=lambda row: (row[0] != "west", row[0], row[1], natural(row[2])))

    strap_rows = {}
    for name, direction, use, layer, box in pins:
        if use not in ("POWER", "GROUND"):
            continue
        span = (box[0], box[2], layer, round(box[3] - box[1], 3))
        strap_rows.setdefault((name, span), []).append((box[1] + box[3]) / 2)
    supply = []
    for (name, (left, right, layer, height)), centres in sorted(strap_rows.items()):
        centres.sort()
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        pitch = number(steps.pop()) if len(steps) == 1 and len(centres) > 2 else ("varies" if len(steps) > 1 else "")
        supply.append((name, layer, len(centres), f"{height:.2f}", f"{number(left)} to {number(right)}",
                       number(centres[0]), number(centres[-1]), pitch))

    header = (f"{BEGIN}: written by flow/scripts/views_pin_table.py from {source} ({label}); "
              "do not edit by hand.")
    lines = [header, "",
             rst_table(("Pin", "Dir", "Edge", "Layer", "x (um)", "y (um)", "Size (um)"),
                       [row[2:4] + (row[0],) + row[4:] for row in signal_rows]),
             "",
             textwrap.fill(f"The supply pins are the met5 shapes below, listed by net and x extent with the y of "
                           f"the first and last centre. The die is {number(width)} by {number(die[3] - die[1])} um.",
                           width=78),
             "",
             rst_table(("Net", "Layer", "Shapes", "Width (um)", "x (um)", "First y (um)", "Last y (um)",
                        "Pitch (um)"), supply),
             "", END]
    others = [row[2] for row in signal_rows if row[0] == "other"]
    return "\n".join(lines), len(signal_rows), others


def main(def_path, doc_path, label):
    pins, die = read_pins(def_path)
    text, count, others = tables(pins, die, Path(def_path).name, label)
    doc = Path(doc_path).read_text()
    start, end = doc.find(BEGIN), doc.find(END)
    if start < 0 or end < start:
        sys.exit(f"views_pin_table: {doc_path} has no '{BEGIN}' and '{END}' markers")
    Path(doc_path).write_text(doc[:start] + text + doc[end + len(END):])
    print(f"views_pin_table: {count} signal pins written to {doc_path}")
    if others:
        sys.exit(f"views_pin_table: {len(others)} pins on neither short edge, first {others[0]}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: views_pin_table.py DEF DOC LABEL")
    main(*sys.argv[1:])
