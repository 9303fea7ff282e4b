#!/usr/bin/env python3
# ============================================================================
# congestion_image.py  Small PNG map of global-route overflow
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

BIN_UM = 3.0
SCALE = 3
MACRO = (208, 160, 80)
BACKGROUND = (255, 255, 255)


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the overflow of a global-route congestion report over the macros.")
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("macros", help="macro placement report of the floorplan stage")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    arguments = parser.parse_args()

    columns = int(arguments.die[0] / BIN_UM) + 1
    rows = int(arguments.die[1] / BIN_UM) + 1
    overflow = [[0] * columns for _ in range(rows)]
    pending = None
    for line in Path(arguments.report).read_text().splitlines():
        found = re.search(r"overflow:(\d+)", line)
        if found:
            pending = int(found.group(1))
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if pending is None:
                sys.exit(f"congestion_image: bbox without overflow in {arguments.report}: {line}")
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            column = min(columns - 1, int((x0 + x1) / 2 / BIN_UM))
            row = min(rows - 1, int((y0 + y1) / 2 / BIN_UM))
            overflow[row][column] += pending
            pending = None

    macros = []
    for line in Path(arguments.macros).read_text().splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[1].startswith("fake"):
            macros.append([float(value) for value in fields[3:7]])
    if not macros:
        sys.exit(f"congestion_image: no macros in {arguments.macros}")

    worst = max(max(row) for row in overflow) or 1
    pixels = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            x, y = (column + 0.5) * BIN_UM, (row + 0.5) * BIN_UM
            value = overflow[row][column]
            if value:
                level = min(1.0, 0.25 + 0.75 * value / worst)
                pixel = (int(255 * level), int(40 * (1 - level)), int(40 * (1 - level)))
            elif any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
                pixel = MACRO
            else:
                pixel = BACKGROUND
            line.extend([pixel] * SCALE)
        pixels.extend([line] * SCALE)
    png(arguments.output, columns * SCALE, rows * SCALE, pixels)
    print(f"congestion_image: {sum(map(sum, overflow))} overflowed tracks drawn, worst {worst} in a {BIN_UM:.0f} um bin")


if __name__ == "__main__":
    main()
