#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Global-route overflow of the top drawn as a PNG
# ============================================================================

import re
import struct
import sys
import zlib

# Top outline and partition row (um), one pixel per um
DIE_WIDTH = 1307.232
DIE_HEIGHT = 163.392
LANE_WIDTH = 132.624
LANE_BOTTOM = 5.184
LANE_TOP = 96.192
LANE_WEST_EDGES = [4.32 + step * 143.424 for step in range(4)] + \
                  [740.016 + step * 143.424 for step in range(4)]

BACKGROUND = (20, 20, 20)
PARTITION = (60, 60, 90)


def overflow_grid(path, columns, rows):
    grid = [[0] * columns for _ in range(rows)]
    with open(path) as handle:
        text = handle.read()
    entries = re.findall(r"congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\)", text)
    if not entries and "violation type" in text:
        sys.exit(f"congestion_map: entries in {path} not understood")
    for overflow, x, y in entries:
        column = min(int(float(x)), columns - 1)
        row = min(int(float(y)), rows - 1)
        grid[row][column] += int(overflow)
    return grid, len(entries)


def colour(overflow, x, y):
    if overflow:
        return (255, min(255, 40 * overflow), 0) if overflow < 6 else (255, 0, 0)
    if LANE_BOTTOM <= y <= LANE_TOP and any(west <= x <= west + LANE_WIDTH for west in LANE_WEST_EDGES):
        return PARTITION
    return BACKGROUND


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_map.py CONGESTION_REPORT PNG")
    columns = int(DIE_WIDTH) + 1
    rows = int(DIE_HEIGHT) + 1
    grid, count = overflow_grid(sys.argv[1], columns, rows)
    pixels = [[colour(grid[y][x], x, y) for x in range(columns)] for y in range(rows - 1, -1, -1)]
    write_png(sys.argv[2], pixels, columns, rows)
    print(f"congestion_map: {count} overflowing gcell edges drawn into {sys.argv[2]}")


if __name__ == "__main__":
    main()
