#!/usr/bin/env python3
"""Map of a layout's spare cells: die, macros or partitions, logic cells and spares, as a PNG (openroad -python)"""
import argparse
import struct
import sys
import zlib

import odb

COLOURS = {"logic": (200, 200, 200), "macro": (120, 140, 170), "spare": (220, 30, 30), "edge": (0, 0, 0)}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.db)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = (arguments.width - 1) / die.dx()
    width = arguments.width
    height = int(die.dy() * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def paint(box, colour, least=1):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + least, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + least, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            for x in range(max(0, x0), min(width, x1)):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    spares = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            paint(inst.getBBox(), COLOURS["macro"])
        elif master.getType() == "CORE" and not inst.getName().startswith("spare_"):
            paint(inst.getBBox(), COLOURS["logic"])
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            paint(inst.getBBox(), COLOURS["spare"], least=3)
            spares += 1
    if spares == 0:
        sys.exit(f"spare_map: no spare_ cell in {arguments.db}")
    for x in range(width):
        for y in (0, height - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(COLOURS["edge"])
    for y in range(height):
        for x in (0, width - 1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(COLOURS["edge"])
    write_png(arguments.out, width, height, pixels)
    print(f"spare_map: {spares} spare cells drawn, {width} x {height} pixels, {arguments.out}")


if __name__ == "__main__":
    main()
