# ----------------------------------------------------------------------
# png.py    Plain RGB picture written as PNG
# ----------------------------------------------------------------------

import struct
import zlib


class Picture:
    def __init__(self, pixels, die, background=(4, 4, 16)):
        self.pixels = pixels
        self.die = die
        self.scale = pixels / max(die[2] - die[0], die[3] - die[1])
        self.image = [[background] * pixels for _ in range(pixels)]

    def fill(self, box, colour, outline=False):
        x0, y0, x1, y1 = (int((v - o) * self.scale) for v, o in zip(box, (self.die[0], self.die[1]) * 2))
        for y in range(max(0, y0), min(self.pixels, y1 + 1)):
            for x in range(max(0, x0), min(self.pixels, x1 + 1)):
                if not outline or y in (y0, y1) or x in (x0, x1):
                    self.image[self.pixels - 1 - y][x] = colour

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in self.image)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.pixels, self.pixels, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            png.write(chunk(b"IEND", b""))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
