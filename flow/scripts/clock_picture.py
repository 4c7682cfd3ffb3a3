# ----------------------------------------------------------------------------
# clock_picture.py  Clock distribution of clk_core as a PNG
# ----------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import open_block, write_png  # noqa: E402

WIDTH = 1440
MARGIN = 6
BACKGROUND = (255, 255, 255)
MACRO = (215, 215, 215)
OUTLINE = (0, 0, 0)
TRUNK = (200, 0, 0)
GATE = (230, 120, 0)
BRANCH = (90, 90, 90)
BRANCH_COLOURS = [(31, 119, 180), (44, 160, 44), (148, 103, 189), (140, 86, 75), (23, 190, 207),
                  (188, 189, 34), (227, 119, 194), (255, 127, 14), (0, 80, 160),
                  (60, 120, 60), (120, 60, 120)]

database, picture = sys.argv[1], sys.argv[2]
session, block, die, scale, height = open_block(database, WIDTH, MARGIN)
pixels = [[c for _ in range(WIDTH) for c in BACKGROUND] for _ in range(height)]


def point(x, y):
    return (int((x - die.xMin()) * scale) + MARGIN, height - 1 - (int((y - die.yMin()) * scale) + MARGIN))


def centre(inst):
    box = inst.getBBox()
    return point((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def put(x, y, colour):
    if 0 <= x < WIDTH and 0 <= y < height:
        pixels[y][3 * x:3 * x + 3] = colour


def dot(at, colour, radius):
    for dy in range(-radius, radius + 1):
        for dx in range(-radius, radius + 1):
            put(at[0] + dx, at[1] + dy, colour)


def line(start, end, colour, width):
    (x0, y0), (x1, y1) = start, end
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step // steps
        y = y0 + (y1 - y0) * step // steps
        dot((x, y), colour, width // 2)


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    (x0, y1), (x1, y0) = point(box.xMin(), box.yMin()), point(box.xMax(), box.yMax())
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            put(x, y, OUTLINE if x in (x0, x1) or y in (y0, y1) else MACRO)

# ----------------------------------------------------------------------------
# Walk the tree from the clock port
# ----------------------------------------------------------------------------
# A cell that is neither sequential nor a macro passes the clock on. Each
# branch below a tap or a gate keeps one colour down to its registers.
port = block.findBTerm("clk_core")
if port is None or port.getNet() is None:
    sys.exit("clock_picture: no clk_core port or net")
source = port.getBBox()
start = point((source.xMin() + source.xMax()) / 2, (source.yMin() + source.yMax()) / 2)
pending = [(port.getNet(), start, None)]
branches = {}
registers = 0
buffers = 0
seen = set()
while pending:
    net, origin, branch = pending.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal() and not iterm.getMTerm().getSigType() == "CLOCK":
            continue
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        at = centre(inst)
        if master.isBlock() or master.isSequential() and "dlclkp" not in master.getName():
            registers += 1
            colour = BRANCH_COLOURS[branches.get(branch, 0) % len(BRANCH_COLOURS)] if branch else BRANCH
            dot(at, colour, 0)
            continue
        buffers += 1
        name = inst.getName()
        below = branch
        if branch is None and ("clk_tap_" in name or "clkbuf_tap_" in name or "dlclkp" in master.getName()
                               or name.startswith("u_engine_gate")):
            below = name
            branches.setdefault(name, len(branches))
        trunk = branch is None and below is None
        colour = TRUNK if trunk else GATE if below != branch else BRANCH
        line(origin, at, colour, 3 if trunk else 1)
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                pending.append((output.getNet(), at, below))

for box in [(MARGIN - 1, MARGIN - 1, WIDTH - MARGIN, height - MARGIN)]:
    for x in range(box[0], box[2] + 1):
        put(x, box[1], OUTLINE)
        put(x, box[3], OUTLINE)
    for y in range(box[1], box[3] + 1):
        put(box[0], y, OUTLINE)
        put(box[2], y, OUTLINE)

write_png(picture, WIDTH, height, pixels)
print(f"clock_picture: {picture} {WIDTH} x {height} px, {buffers} tree cells, {registers} clock pins, "
      f"{len(branches)} branches")
