#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_lef.py  Abstract LEF of the final database
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit flow/scripts/views_lef.py with ODB_IN and LEF_OUT.
import os
import sys

import odb
from openroad import Design, Tech

OBSTRUCTION_LAYERS = ["li1", "met1", "met2", "met3", "met4"]

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {os.environ['ODB_IN']}")
block = design.getBlock()
if block is None:
    sys.exit(f"views_lef: no block in {os.environ['ODB_IN']}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
db_tech = block.getDb().getTech()


def um(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def rect(box):
    return f"RECT {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])} ;"


# ----------------------------------------------------------------------------
# Antenna figures of each pin's net inside the block
# ----------------------------------------------------------------------------
def antenna(net):
    gate = diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += sum(value for value, _ in mterm.getDefaultAntennaModel().getGateArea())
        diff += sum(value for value, _ in mterm.getDiffArea())
    metal = {}
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                if piece.shape.isVia():
                    continue
                area = piece.shape.getDX() * piece.shape.getDY() / dbu ** 2
                metal[piece.layer.getName()] = metal.get(piece.layer.getName(), 0.0) + area
    return gate, diff, metal


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
pins = []
signal_boxes = {}
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    lines = [f"  PIN {bterm.getName()}",
             f"    DIRECTION {bterm.getIoType()} ;",
             f"    USE {bterm.getSigType()} ;"]
    supply = bterm.getSigType() in ("POWER", "GROUND")
    if not supply and bterm.getNet() is not None:
        gate, diff, metal = antenna(bterm.getNet())
        if gate:
            lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        if diff:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
        for layer in sorted(metal):
            lines.append(f"    ANTENNAPARTIALMETALAREA {metal[layer]:.4f} LAYER {layer} ;")
    boxes = {}
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.setdefault(box.getTechLayer().getName(), []).append(
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        sys.exit(f"views_lef: pin {bterm.getName()} has no shape")
    lines.append("    PORT")
    for layer in sorted(boxes):
        lines.append(f"      LAYER {layer} ;")
        lines += [f"        {rect(box)}" for box in sorted(boxes[layer])]
        if not supply:
            signal_boxes.setdefault(layer, []).extend(boxes[layer])
    lines += ["    END", f"  END {bterm.getName()}"]
    pins.append("\n".join(lines))


# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Each layer from li1 to met4 is blocked over the whole die. On a layer with
# signal pins, each pin is cut out with one spacing around it, so that a
# wire from outside can reach the pin; met5 is left to the supply pins.
def free_of(holes):
    edges = sorted({die.xMin(), die.xMax()} | {x for hole in holes for x in (hole[0], hole[2])})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        covering = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        spans, bottom = [], die.yMin()
        for low, high in covering:
            if low > bottom:
                spans.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < die.yMax():
            spans.append((bottom, die.yMax()))
        if slabs and slabs[-1][2] == left and slabs[-1][3] == spans:
            slabs[-1][2] = right
        else:
            slabs.append([left, None, right, spans])
    return [(left, low, right, high) for left, _, right, spans in slabs for low, high in spans]


obstructions = []
for name in OBSTRUCTION_LAYERS:
    layer = db_tech.findLayer(name)
    if layer is None:
        sys.exit(f"views_lef: the technology has no layer {name}")
    spacing = layer.getSpacing()
    holes = [(max(box[0] - spacing, die.xMin()), max(box[1] - spacing, die.yMin()),
              min(box[2] + spacing, die.xMax()), min(box[3] + spacing, die.yMax()))
             for box in signal_boxes.get(name, [])]
    obstructions.append(f"    LAYER {name} ;")
    obstructions += [f"      {rect(box)}" for box in free_of(holes)]

# ----------------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------------
name = block.getName()
text = "\n".join([
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {name}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {name} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {um(die.dx())} BY {um(die.dy())} ;",
    "  SYMMETRY X Y ;",
    *pins,
    "  OBS",
    *obstructions,
    "  END",
    f"END {name}",
    "",
    "END LIBRARY",
    ""])
with open(os.environ["LEF_OUT"], "w") as out:
    out.write(text)
signals = sum(1 for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND"))
print(f"views_lef: {os.environ['LEF_OUT']}, {signals} signal pins, "
      f"{len(pins) - signals} supply pins, obstructions on {' '.join(OBSTRUCTION_LAYERS)}")
