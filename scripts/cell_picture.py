# A placement drawn as a PNG from the cell list that scripts/unit_map.tcl writes, in its database
# units, one pixel row per 1/1320 of the die width.
import struct
import zlib


class CellPicture:
    width = 1320

    def __init__(self, cell_list):
        lines = open(cell_list).read().splitlines()
        self.x0, self.y0, self.x1, self.y1 = map(int, lines[0].split()[1:])
        self.height = int(self.width * (self.y1 - self.y0) / (self.x1 - self.x0))
        self.image = bytearray(b"\xff" * (self.width * self.height * 3))
        self.cells = [line.split() for line in lines[1:]]

    def pixel(self, x, y):
        return (int((x - self.x0) / (self.x1 - self.x0) * self.width),
                int((y - self.y0) / (self.y1 - self.y0) * self.height))

    def put(self, px, py, colour):
        if 0 <= px < self.width and 0 <= py < self.height:
            offset = ((self.height - 1 - py) * self.width + px) * 3
            self.image[offset:offset + 3] = bytes(colour)

    def fill(self, left, bottom, right, top, colour):
        (a, b), (c, d) = self.pixel(left, bottom), self.pixel(right, top)
        for px in range(a, max(c, a + 1)):
            for py in range(b, max(d, b + 1)):
                self.put(px, py, colour)

    # macros filled grey, every other cell a dot
    def draw(self, colour_of):
        for name, master, *box in self.cells:
            left, bottom, right, top = map(int, box)
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            if master.startswith("fakeram"):
                self.fill(left, bottom, right, top, (190, 190, 190))
                continue
            self.put(*self.pixel((left + right) / 2, (bottom + top) / 2), colour_of(name.replace("\\", ""), master))

    def write(self, path):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        row_bytes = self.width * 3
        rows = b"".join(b"\x00" + bytes(self.image[y * row_bytes:(y + 1) * row_bytes]) for y in range(self.height))
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            png.write(chunk(b"IEND", b""))
