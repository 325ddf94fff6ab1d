# usage: python3 scripts/unit_map.py CELLS.txt OUT.png
# Registers keep their unit's name through synthesis, so each is drawn in its unit's colour.
# Other cells are grey, buffers and inverters light blue, macros filled.
import struct
import sys
import zlib

units = [
    ("u_xfer.u_pool", (200, 30, 30)),
    ("u_xfer", (240, 140, 40)),
    ("g_dir_bank", (40, 90, 200)),
    ("u_staging", (30, 160, 60)),
    ("u_transfer", (150, 60, 180)),
    ("u_dram", (0, 170, 170)),
    ("u_link", (200, 60, 150)),
    ("u_host_port", (120, 120, 0)),
    ("u_router", (90, 50, 20)),
    ("u_dispatcher", (100, 100, 255)),
    ("u_csr", (0, 0, 0)),
]
width = 1320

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


for line in lines[1:]:
    name, master, *box = line.split()
    name = name.replace("\\", "")
    left, bottom, right, top = map(int, box)
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if master.startswith("fakeram"):
        (a, b), (c, d) = pixel(left, bottom), pixel(right, top)
        for px in range(a, c):
            for py in range(b, d):
                put(px, py, (190, 190, 190))
        continue
    colour = next((c for prefix, c in units if name.startswith(prefix)), None)
    if colour is None:
        colour = (170, 200, 230) if master.startswith(("BUF", "INV")) else (225, 225, 225)
    put(*pixel((left + right) / 2, (bottom + top) / 2), colour)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


rows = b"".join(b"\x00" + bytes(image[y * width * 3:(y + 1) * width * 3]) for y in range(height))
with open(sys.argv[2], "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
