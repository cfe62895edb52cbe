#!/usr/bin/env python3
"""Draw a placed block from a table of boxes (kind x0 y0 x1 y1, um) into a PNG."""

import struct
import sys
import zlib

# kinds in drawing order; flops of each block get the next colour of the block palette
FIXED = {
    "die": (255, 255, 255),
    "core": (246, 246, 246),
    "tap": (205, 205, 205),
    "logic": (170, 170, 170),
    "repair": (240, 130, 30),
    "clock_gate": (0, 0, 0),
    "macro": (225, 215, 185),
    "pin_edge": (210, 30, 30),
    "port": (30, 30, 210),
}
BLOCKS = [(31, 119, 180), (44, 160, 44), (148, 103, 189), (23, 190, 207), (214, 39, 40),
          (140, 86, 75), (227, 119, 194), (188, 189, 34), (90, 90, 90), (255, 187, 120)]
ORDER = ["die", "core", "tap", "logic", "repair", None, "clock_gate", "macro", "pin_edge", "port"]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(table, image, scale=10.0):
    boxes = {}
    for line in open(table):
        fields = line.split()
        if len(fields) == 5:
            boxes.setdefault(fields[0], []).append(tuple(float(value) for value in fields[1:]))
    die = boxes["die"][0]
    legend = 20
    width = int((die[2] - die[0]) * scale) + 2 + legend
    height = int((die[3] - die[1]) * scale) + 2
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(box, colour):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = int((die[3] - box[3]) * scale)
        y1 = max(y0 + 1, int((die[3] - box[1]) * scale))
        row = bytes(colour) * (min(x1, width) - max(x0, 0))
        for y in range(max(y0, 0), min(y1, height)):
            start = (y * width + max(x0, 0)) * 3
            pixels[start:start + len(row)] = row

    blocks = sorted(kind for kind in boxes if kind not in FIXED)
    colours = dict(FIXED)
    for index, kind in enumerate(blocks):
        colours[kind] = BLOCKS[index % len(BLOCKS)]
    for kind in ORDER:
        for name in (blocks if kind is None else [kind]):
            for box in boxes.get(name, []):
                fill(box, colours[name])

    # one swatch a block down the right margin, in the order printed below
    right = die[2] + 0.5 / scale * legend
    for index, kind in enumerate(blocks):
        top = die[3] - 2 - index * 4
        fill((right, top - 3, right + 1.2, top), colours[kind])
        print(f"swatch {index + 1} from the top: {kind} rgb{colours[kind]}")
    write_png(image, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
