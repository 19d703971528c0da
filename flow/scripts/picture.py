#!/usr/bin/env python3
"""Placement picture"""

import struct
import sys
import zlib

COLOURS = {
    "macro": (150, 150, 160),
    "flop": (40, 90, 200),
    "gate": (220, 30, 30),
    "buffer": (240, 150, 30),
    "logic": (60, 170, 90),
    "physical": (215, 215, 215),
}
DRAW_ORDER = ["physical", "macro", "logic", "buffer", "flop", "gate"]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main(boxes_path, png_path, size=1000):
    # read the boxes
    boxes = {kind: [] for kind in COLOURS}
    with open(boxes_path) as boxes_file:
        _, *die = boxes_file.readline().split()
        left, bottom, right, top = map(int, die)
        for line in boxes_file:
            kind, *corners = line.split()
            boxes[kind].append(tuple(map(int, corners)))

    # scale the die into the picture
    scale = (size - 1) / max(right - left, top - bottom)
    width = int((right - left) * scale) + 1
    height = int((top - bottom) * scale) + 1
    pixels = bytearray(b"\xff" * width * height * 3)

    # fill the boxes, the small kinds last, north up
    for kind in DRAW_ORDER:
        colour = bytes(COLOURS[kind])
        for x0, y0, x1, y1 in boxes[kind]:
            column0 = max(0, int((x0 - left) * scale))
            column1 = min(width - 1, max(column0, int((x1 - left) * scale) - (kind == "macro")))
            row0 = max(0, int((top - y1) * scale))
            row1 = min(height - 1, max(row0, int((top - y0) * scale) - (kind == "macro")))
            span = colour * (column1 - column0 + 1)
            for row in range(row0, row1 + 1):
                start = (row * width + column0) * 3
                pixels[start:start + len(span)] = span

    write_png(png_path, width, height, pixels)
    print(f"picture: {png_path}, {width} x {height} pixels, "
          + ", ".join(f"{len(boxes[kind])} {kind}" for kind in DRAW_ORDER))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py BOXES PNG")
    main(sys.argv[1], sys.argv[2])
