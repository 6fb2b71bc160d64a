#!/usr/bin/env python3
import csv
import struct
import sys
import zlib

BIN = 2.0     # um a square of the map
SCALE = 4     # pixels a square

# Usage below 70% is blue to green, 70% to 100% yellow to red, and overflow purple.
STEPS = [
    (50.0, (40, 60, 150)),
    (70.0, (50, 150, 90)),
    (85.0, (230, 210, 60)),
    (100.0, (240, 120, 30)),
    (1e9, (200, 30, 30)),
]
OVERFLOW = (150, 40, 170)
EMPTY = (0, 0, 0)


def read_gcells(path):
    with open(path) as table:
        rows = csv.reader(table)
        next(rows)
        return [tuple(float(value) for value in row) for row in rows]


def bin_usage(gcells):
    width = max(cell[2] for cell in gcells)
    height = max(cell[3] for cell in gcells)
    columns = int(width // BIN) + 1
    lines = int(height // BIN) + 1
    total = [[0.0] * columns for _ in range(lines)]
    count = [[0] * columns for _ in range(lines)]
    peak = [[0.0] * columns for _ in range(lines)]
    for x0, y0, x1, y1, usage in gcells:
        column = int(((x0 + x1) / 2) // BIN)
        line = int(((y0 + y1) / 2) // BIN)
        total[line][column] += usage
        count[line][column] += 1
        peak[line][column] = max(peak[line][column], usage)
    return total, count, peak


def colour(mean, peak):
    if peak > 100.0:
        return OVERFLOW
    for limit, rgb in STEPS:
        if mean <= limit:
            return rgb
    return STEPS[-1][1]


def write_png(path, pixels, palette):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(line) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        image.write(chunk(b"PLTE", b"".join(bytes(rgb) for rgb in palette)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    gcells = read_gcells(sys.argv[1])
    total, count, peak = bin_usage(gcells)
    palette = [EMPTY, OVERFLOW] + [rgb for _, rgb in STEPS]

    # North is up, so the rows are written from the top of the die.
    pixels = []
    for line in reversed(range(len(total))):
        row = []
        for column in range(len(total[line])):
            if count[line][column]:
                index = palette.index(colour(total[line][column] / count[line][column], peak[line][column]))
            else:
                index = 0
            row.extend([index] * SCALE)
        pixels.extend([row] * SCALE)
    write_png(sys.argv[2], pixels, palette)

    worst = max(max(line) for line in peak)
    over = sum(1 for cell in gcells if cell[4] > 100.0)
    print(f"congestion map: {len(gcells)} gcells, worst {worst:.0f}%, {over} over 100%")


main()
