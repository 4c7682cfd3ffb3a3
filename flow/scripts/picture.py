# ----------------------------------------------------------------------------
# picture.py  Database reading and PNG writing for the flow's pictures
# ----------------------------------------------------------------------------
import struct
import zlib

from openroad import Design, Tech


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def open_block(database, width, margin):
    """The session to keep, the block, its die, and a picture's scale and height."""
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    die = block.getDieArea()
    scale = (width - 2 * margin) / die.dx()
    return (tech, design), block, die, scale, int(die.dy() * scale) + 2 * margin
