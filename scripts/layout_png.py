import os
import struct
import sys
import zlib

import numpy as np
import odb

WIDTH_PX = 1200
BIN_PX = 3
MACRO_COLOUR = (70, 110, 165)
SPARE_COLOUR = (0, 150, 60)
OUTLINE_COLOUR = (0, 0, 0)


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH_PX / die.dx()
    height_px = int(die.dy() * scale) + 1

    # CELL DENSITY
    density = np.zeros((height_px // BIN_PX + 1, WIDTH_PX // BIN_PX + 1))
    macros, spares = [], []
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            macros.append(box)
        elif inst.getName().startswith("spare_"):
            spares.append(box)
        elif not inst.getMaster().getName().startswith(("TAP", "FILLER", "DECAP")):
            x = (box.xMin() + box.xMax()) / 2 * scale
            y = (box.yMin() + box.yMax()) / 2 * scale
            density[int(y) // BIN_PX, int(x) // BIN_PX] += box.getDX() * box.getDY()
    density = np.clip(density / (BIN_PX / scale) ** 2, 0, 1)

    # Cells shade from white through orange to dark red
    rows, columns = np.mgrid[0:height_px, 0:WIDTH_PX]
    shade = density[rows // BIN_PX, columns // BIN_PX]
    image = np.full((height_px, WIDTH_PX, 3), 255, np.uint8)
    image[..., 0] = (255 - 60 * shade).astype(np.uint8)
    image[..., 1] = (255 - 230 * shade).astype(np.uint8)
    image[..., 2] = (255 - 255 * np.minimum(1, shade * 1.5)).astype(np.uint8)

    def fill(box, colour, grow=0):
        x0 = max(0, int(box.xMin() * scale) - grow)
        x1 = min(WIDTH_PX, max(int(box.xMax() * scale), x0 + 1) + grow)
        y0 = max(0, int(box.yMin() * scale) - grow)
        y1 = min(height_px, max(int(box.yMax() * scale), y0 + 1) + grow)
        image[height_px - y1:height_px - y0, x0:x1] = colour

    # MACROS, SPARES, CORE OUTLINE
    for box in macros:
        fill(box, MACRO_COLOUR)
    for box in spares:
        fill(box, SPARE_COLOUR, 1)
    core = block.getCoreArea()
    for x0, y0, x1, y1 in [(core.xMin(), core.yMin(), core.xMax(), core.yMin()),
                           (core.xMin(), core.yMax(), core.xMax(), core.yMax()),
                           (core.xMin(), core.yMin(), core.xMin(), core.yMax()),
                           (core.xMax(), core.yMin(), core.xMax(), core.yMax())]:
        fill(odb.Rect(x0, y0, x1, y1), OUTLINE_COLOUR)

    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height_px))
    header = struct.pack(">IIBBBBB", WIDTH_PX, height_px, 8, 2, 0, 0, 0)
    with open(sys.argv[2], "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + png_chunk(b"IHDR", header) + png_chunk(b"IDAT", zlib.compress(raw, 9)) + png_chunk(b"IEND", b""))
    print(f"wrote {sys.argv[2]}: {WIDTH_PX} x {height_px} px, {len(macros)} macros, {len(spares)} spare cells")
    sys.stdout.flush()
    # openroad -python always exits 1 through sys.exit
    os._exit(0)


if __name__ == "__main__":
    main()
