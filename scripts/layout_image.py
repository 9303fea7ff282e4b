#!/usr/bin/env python3
# ============================================================================
# layout_image.py  Small PNG picture of a placed or routed DEF
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef",
]

# Frame, fill and dither pattern of each drawn layer (pattern 0 is solid)
STYLE = {
    "die": (0x000000, 0xffffff, 1),
    "cells": (0x5b7fbf, 0x5b7fbf, 0),
    "macros": (0x303030, 0xd0a050, 0),
    "pins": (0xd02020, 0xd02020, 0),
}


def master_sizes():
    """Width and height in microns of every LEF macro."""
    sizes = {}
    for name in LEFS:
        master = None
        for line in (LEF_DIR / name).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Database units, die box, placed components and pin boxes of a DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    placed = re.findall(r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        components)
    # Pins as squares of 1 um at their placed points
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        half = units // 2
        for entry in section.group(1).split("\n- ")[1:]:
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if match:
                x, y = (int(value) for value in match.groups())
                pins.append((x - half, y - half, x + half, y + half))
    return units, die, placed, pins


def main():
    parser = argparse.ArgumentParser(description="Draw the cells, macros and pins of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    sizes = master_sizes()
    units, die, placed, pins = read_def(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("TOP")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(STYLE, 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    missing = set()
    for master, x, y, orient in placed:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "macros" if master.startswith("fake") else "cells"
        top.shapes(layers[kind]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))
    for box in pins:
        top.shapes(layers["pins"]).insert(db.Box(*box))
    if missing:
        print(f"layout_image: no size for {', '.join(sorted(missing))}")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, True)
    view.max_hier()
    view.clear_layers()
    for name, (frame, fill, dither) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source_cellview = index
        props.source_layer_index = layers[name]
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)

    view.zoom_fit()
    box = top.bbox()
    height = max(1, round(arguments.width * box.height() / max(box.width(), 1)))
    view.save_image(arguments.png, arguments.width, height)
    print(f"layout_image: {arguments.png} ({arguments.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
