# usage: python3 scripts/congestion_map.py CELLS.txt CONGESTION.rpt OUT.png
# Global routing cells with overflow are drawn over the placement: yellow for one track short,
# orange for two or three, red for more. Macros are grey and other cells light grey.
import re
import struct
import sys
import zlib

width = 1320
microns = 1000

lines = open(sys.argv[1]).read().splitlines()
x0, y0, x1, y1 = map(int, lines[0].split()[1:])
height = int(width * (y1 - y0) / (x1 - x0))
image = bytearray(b"\xff" * (width * height * 3))


def pixel(x, y):
    return int((x - x0) / (x1 - x0) * width), int((y - y0) / (y1 - y0) * height)


def put(px, py, colour):
    if 0 <= px < width and 0 <= py < height:
        offset = ((height - 1 - py) * width + px) * 3
        image[offset:offset + 3] = bytes(colour)


def fill(left, bottom, right, top, colour):
    (a, b), (c, d) = pixel(left, bottom), pixel(right, top)
    for px in range(a, max(c, a + 1)):
        for py in range(b, max(d, b + 1)):
            put(px, py, colour)


for line in lines[1:]:
    name, master, *box = line.split()
    left, bottom, right, top = map(int, box)
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if master.startswith("fakeram"):
        fill(left, bottom, right, top, (190, 190, 190))
        continue
    put(*pixel((left + right) / 2, (bottom + top) / 2), (215, 215, 215))

report = open(sys.argv[2]).read()
pattern = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
boxes = pattern.findall(report)
if not boxes and "violation type" in report:
    sys.exit("congestion_map: no box could be read from " + sys.argv[2])
for overflow, left, bottom, right, top in boxes:
    overflow = int(overflow)
    colour = (230, 200, 0) if overflow == 1 else (240, 130, 0) if overflow <= 3 else (210, 0, 0)
    fill(*(float(value) * microns for value in (left, bottom, right, top)), colour)
print(f"congestion_map: {len(boxes)} cells with overflow drawn")


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


rows = b"".join(b"\x00" + bytes(image[y * width * 3:(y + 1) * width * 3]) for y in range(height))
with open(sys.argv[3], "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
