#!/usr/bin/env python3
# ---------------------------------------------------------------------
# congestion_map.py
# Picture of global route overflow over the floorplan
# ---------------------------------------------------------------------
"""Usage: congestion_map.py DEF LEF CONGESTION_REPORT PNG

Draws the die, the hardened blocks and macros named in DEF (sizes
from LEF), and every global-routing cell that the router's congestion
report lists, darker red for more overflow. Prints the overflow count
by region of 40 um columns.
"""

import re
import struct
import sys
import zlib

SCALE = 2.0  # pixels per um

# =====================================================================
# Inputs
# =====================================================================


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    blocks = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        blocks.append((name, master, int(x) / units, int(y) / units, orient))
    return die, blocks


def read_sizes(path):
    sizes = {}
    for master, width, height in re.findall(
            r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
        sizes[master] = (float(width), float(height))
    return sizes


def read_congestion(path):
    cells = []
    pattern = re.compile(
        r"violation type: (\S+) congestion\s+srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+)"
        r" congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for direction, capacity, usage, over, x1, y1, x2, y2 in pattern.findall(open(path).read()):
        cells.append((direction, max(1, int(over)),
                      float(x1), float(y1), float(x2), float(y2)))
    return cells

# =====================================================================
# Picture
# =====================================================================


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    die, blocks = read_def(sys.argv[1])
    sizes = {}
    for lef in sys.argv[2].split(","):
        sizes.update(read_sizes(lef))
    cells = read_congestion(sys.argv[3])

    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [[235, 235, 235] * width for _ in range(height)]

    def fill(x1, y1, x2, y2, colour):
        for row in range(max(0, int(y1 * SCALE)), min(height, int(y2 * SCALE) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x1 * SCALE)), min(width, int(x2 * SCALE) + 1)):
                line[3 * column:3 * column + 3] = colour

    drawn = 0
    for name, master, x, y, orient in blocks:
        if master not in sizes:
            continue
        block_width, block_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            block_width, block_height = block_height, block_width
        fill(x, y, x + block_width, y + block_height, [150, 150, 170])
        drawn += 1

    worst = max([over for _, over, *_ in cells] or [1])
    columns = {}
    for direction, over, x1, y1, x2, y2 in cells:
        shade = int(200 * (1 - over / worst))
        fill(x1, y1, x2, y2, [230, shade, shade] if direction == "Horizontal" else [shade, shade, 230])
        columns[int(x1 // 40) * 40] = columns.get(int(x1 // 40) * 40, 0) + 1

    write_png(sys.argv[4], width, height, pixels)
    print(f"congestion_map: {len(cells)} overflowing cells, {drawn} blocks drawn, {sys.argv[4]}")
    for column in sorted(columns):
        print(f"  x {column:4d} to {column + 40:4d} um: {columns[column]}")
    if not cells:
        print("  no overflow")


if __name__ == "__main__":
    main()
