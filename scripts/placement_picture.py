import argparse
import struct
import sys
import zlib

import odb

UNIT_COLOURS = {
    "u_ingest": (230, 159, 0),
    "u_lane0": (86, 180, 233),
    "u_lane1": (0, 114, 178),
    "u_tracker": (0, 158, 115),
    "u_detector": (213, 94, 0),
    "u_report": (204, 121, 167),
}
OTHER = (150, 150, 150)
MACRO = (70, 70, 70)
BACKGROUND = (255, 255, 255)
CORE_EDGE = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="draws the placed cells coloured by unit")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"FAIL {args.odb} holds no design")
        return 1

    die = block.getDieArea()
    scale = args.width / die.dx()
    width = args.width
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            start = (y * width + max(0, x0)) * 3
            end = (y * width + min(width, x1)) * 3
            pixels[start:end] = bytes(colour) * ((end - start) // 3)

    placed = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
            continue
        if master.isFiller() or master.getName().startswith("sg13g2_fill"):
            continue
        unit = inst.getName().split("/")[0].split(".")[0]
        fill(inst.getBBox(), UNIT_COLOURS.get(unit, OTHER))
        placed += 1

    core = block.getCoreArea()
    for box in (odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + int(1 / scale)),
                odb.Rect(core.xMin(), core.yMax() - int(1 / scale), core.xMax(), core.yMax()),
                odb.Rect(core.xMin(), core.yMin(), core.xMin() + int(1 / scale), core.yMax()),
                odb.Rect(core.xMax() - int(1 / scale), core.yMin(), core.xMax(), core.yMax())):
        fill(box, CORE_EDGE)

    if placed == 0:
        print(f"FAIL no placed standard cell in {args.odb}")
        return 1
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {placed} cells, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
