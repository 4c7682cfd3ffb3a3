# ----------------------------------------------------------------------------
# placement_picture.py  Placed block as a PNG, cells coloured by unit
# ----------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import open_block, write_png  # noqa: E402

WIDTH = 960
MARGIN = 4

# Unit colours by instance prefix, first match wins
UNITS = [
    ("u_engine0.", (214, 39, 40)),
    ("u_engine1.", (148, 103, 189)),
    ("u_front_end.", (44, 160, 44)),
    ("u_decoder.", (255, 127, 14)),
    ("u_output.", (31, 119, 180)),
    ("u_estimator.", (23, 190, 207)),
    ("u_regs.", (188, 189, 34)),
]
OTHER = (127, 127, 127)
MACRO = (200, 200, 200)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


# ----------------------------------------------------------------------------
# Read the database
# ----------------------------------------------------------------------------
database, picture = sys.argv[1], sys.argv[2]
session, block, die, scale, height = open_block(database, WIDTH, MARGIN)

# ----------------------------------------------------------------------------
# Cell area per pixel and unit
# ----------------------------------------------------------------------------
# Each pixel takes the colour of the unit with the most cell area in it, and
# its brightness follows the pixel's total cell density.
area = {}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst.getBBox())
        continue
    if master.getType() != "CORE":
        continue
    box = inst.getBBox()
    x = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale) + MARGIN
    y = height - 1 - (int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale) + MARGIN)
    colour = unit_colour(inst.getName())
    cell = area.setdefault((x, y), {})
    cell[colour] = cell.get(colour, 0) + master.getWidth() * master.getHeight()

pixel_area = (1.0 / scale) ** 2
pixels = [[c for _ in range(WIDTH) for c in BACKGROUND] for _ in range(height)]


def put(x, y, colour):
    if 0 <= x < WIDTH and 0 <= y < height:
        pixels[y][3 * x:3 * x + 3] = colour


for (x, y), shares in area.items():
    colour = max(shares, key=shares.get)
    density = min(1.0, sum(shares.values()) / pixel_area)
    shade = tuple(int(255 - (255 - c) * (0.35 + 0.65 * density)) for c in colour)
    put(x, y, shade)

# ----------------------------------------------------------------------------
# Macros and the die outline
# ----------------------------------------------------------------------------
for box in macros:
    x0 = int((box.xMin() - die.xMin()) * scale) + MARGIN
    x1 = int((box.xMax() - die.xMin()) * scale) + MARGIN
    y0 = height - 1 - (int((box.yMax() - die.yMin()) * scale) + MARGIN)
    y1 = height - 1 - (int((box.yMin() - die.yMin()) * scale) + MARGIN)
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            edge = x in (x0, x1) or y in (y0, y1)
            put(x, y, OUTLINE if edge else MACRO)

for x in range(MARGIN - 1, WIDTH - MARGIN + 1):
    put(x, MARGIN - 1, OUTLINE)
    put(x, height - MARGIN, OUTLINE)
for y in range(MARGIN - 1, height - MARGIN + 1):
    put(MARGIN - 1, y, OUTLINE)
    put(WIDTH - MARGIN, y, OUTLINE)

write_png(picture, WIDTH, height, pixels)
print(f"placement_picture: {picture} {WIDTH} x {height} px, {len(area)} occupied pixels, {len(macros)} macros")
