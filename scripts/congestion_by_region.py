#!/usr/bin/env python3
# ============================================================================
# congestion_by_region.py  Global-route overflow summed by floorplan region
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

def regions_of(path):
    """Region rectangles in die coordinates, from the floorplan stage's fence file."""
    rectangles = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "region":
            if len(fields) != 6:
                sys.exit(f"congestion_by_region: unparsed region line in {path}: {line}")
            rectangles[fields[1]] = tuple(float(value) for value in fields[2:6])
    if not rectangles:
        sys.exit(f"congestion_by_region: no region in {path}")
    return rectangles


def macro_label(name):
    """Short label of a macro: replay bank and half, frame buffer or tracker."""
    if found := re.search(r"u_replay\.u_bank(\d)\.u_(low|high)", name):
        return f"replay{found.group(1)}_{found.group(2)}"
    return "frame buffer" if "u_rx_writer" in name else "tracker"


def replay_macros(path):
    macros = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[1].startswith("fake"):
            macros.append((fields[0], tuple(float(value) for value in fields[3:7])))
    if not macros:
        sys.exit(f"congestion_by_region: no macros in {path}")
    return macros


def main():
    parser = argparse.ArgumentParser(description="Sum the overflow of a congestion report by region and direction.")
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("regions", help="fence file of the floorplan stage, with the region rectangles")
    parser.add_argument("macros", help="macro placement report of the floorplan stage")
    arguments = parser.parse_args()

    rectangles = regions_of(arguments.regions)
    macros = replay_macros(arguments.macros)

    # Each tile counts where its centre lies: over a macro or in a region
    sums = {}
    tiles = 0
    kind = overflow = None
    for line in Path(arguments.report).read_text().splitlines():
        if found := re.search(r"violation type: (\w+)", line):
            kind = found.group(1)
        elif found := re.search(r"overflow:(\d+)", line):
            overflow = int(found.group(1))
        elif found := re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line):
            if kind is None or overflow is None:
                sys.exit(f"congestion_by_region: bbox without type or overflow: {line}")
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            place = "other"
            for name, box in macros:
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    place = "over " + macro_label(name)
                    break
            else:
                for name, box in rectangles.items():
                    if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                        place = name
                        break
            sums[(place, kind)] = sums.get((place, kind), 0) + overflow
            tiles += 1
            kind = overflow = None
        elif line.strip() and not line.lstrip().startswith(("srcs:", "comment:")):
            sys.exit(f"congestion_by_region: unparsed line in {arguments.report}: {line}")
    if tiles == 0:
        sys.exit(f"congestion_by_region: no overflowed tile in {arguments.report}")

    print(f"{tiles} tiles, overflow in tracks")
    print(f"{'Place':24s} {'Horizontal':>10s} {'Vertical':>10s}")
    for place in sorted({key[0] for key in sums}):
        print(f"{place:24s} {sums.get((place, 'Horizontal'), 0):10d} {sums.get((place, 'Vertical'), 0):10d}")


if __name__ == "__main__":
    main()
