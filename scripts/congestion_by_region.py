#!/usr/bin/env python3
# ============================================================================
# congestion_by_region.py  Global-route overflow summed by floorplan region
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

REGIONS = ("west", "middle", "channel_a", "channel_b", "north", "south", "east")


def regions_as_built(path, margin):
    """Region rectangles of the last table in the floorplan report, in die coordinates."""
    text = Path(path).read_text()
    table = text.split("As built")[-1]
    rectangles = {}
    for line in table.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in REGIONS:
            rectangles[fields[0]] = tuple(float(value) + margin for value in fields[1:5])
    if set(rectangles) != set(REGIONS):
        sys.exit(f"congestion_by_region: regions missing in {path}: {sorted(set(REGIONS) - set(rectangles))}")
    return rectangles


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
    parser.add_argument("regions", help="region table of the floorplan stage")
    parser.add_argument("macros", help="macro placement report of the floorplan stage")
    parser.add_argument("--core-margin", type=float, default=2.16)
    arguments = parser.parse_args()

    rectangles = regions_as_built(arguments.regions, arguments.core_margin)
    macros = replay_macros(arguments.macros)
    replay = [box for name, box in macros if "u_replay" in name]
    replay_x = sorted({box[0] for box in replay})
    if len(replay_x) != 4:
        sys.exit(f"congestion_by_region: {len(replay_x)} replay columns in {arguments.macros}, expected 4")
    inner = (replay_x[1], max(box[2] for box in replay if box[0] == replay_x[2]))

    # Each tile counts where its centre lies: over a macro, in a region, or
    # between the inner replay columns (the routing channel, if any).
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
                    column = "inner" if inner[0] <= box[0] < inner[1] and "u_replay" in name else "outer"
                    place = f"over {column} replay" if "u_replay" in name else "over other macros"
                    break
            else:
                for name, box in rectangles.items():
                    if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                        place = name
                        break
                else:
                    if inner[0] <= x <= inner[1]:
                        place = "between inner columns"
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
