# -----------------------------------------------------------------------------
# top_picture.py : small dcu_top layout picture as PNG
# -----------------------------------------------------------------------------

import struct
import sys
import zlib

import odb

WIDTH = 816

COLOURS = {
    "background": (255, 255, 255),
    "row": (236, 238, 242),
    "strap": (232, 196, 120),
    "partition": (92, 124, 178),
    "cell": (40, 40, 40),
    "keepout": (200, 60, 60),
    "pin": (20, 150, 60),
}


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(COLOURS["background"] * (WIDTH * height))

    def fill(box, colour, outline=False):
        x1 = max(0, int((box[0] - die.xMin()) * scale))
        x2 = min(WIDTH - 1, int((box[2] - die.xMin()) * scale))
        y1 = max(0, int((die.yMax() - box[3]) * scale))
        y2 = min(height - 1, int((die.yMax() - box[1]) * scale))
        for y in range(y1, y2 + 1):
            for x in range(x1, x2 + 1):
                if outline and x1 < x < x2 and y1 < y < y2:
                    continue
                index = (y * WIDTH + x) * 3
                pixels[index:index + 3] = bytes(colour)

    def corners(rect):
        return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    # ------------------------------------------------------------------------------
    # Layers, bottom up
    # ------------------------------------------------------------------------------

    for row in block.getRows():
        fill(corners(row.getBBox()), COLOURS["row"])
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(corners(inst.getBBox()), COLOURS["partition"])
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "M9":
                    fill(corners(wire), COLOURS["strap"])
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not master.isEndCap() and master.getType() != "CORE_WELLTAP":
            fill(corners(inst.getBBox()), COLOURS["cell"])
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == "M9":
            fill(corners(box), COLOURS["keepout"], outline=True)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = pin.getBBox()
            fill((box.xMin() - 300, box.yMin() - 300, box.xMax() + 300, box.yMax() + 300), COLOURS["pin"])

    write_png(target, pixels, WIDTH, height)
    print(f"{target}: {WIDTH} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
