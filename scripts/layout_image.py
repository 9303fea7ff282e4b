#!/usr/bin/env python3
# ============================================================================
# layout_image.py  Small PNG picture of a placed or routed DEF
# ============================================================================

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef",
]

def main():
    parser = argparse.ArgumentParser(description="Draw a DEF with its cells, macros and power mesh.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(LEF_DIR / name) for name in LEFS]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = False
    config.produce_routing = True
    config.produce_special_routing = True

    source = db.Layout()
    source.read(arguments.def_file, options)
    top = source.top_cell()
    if top is None:
        print(f"layout_image: {arguments.def_file} holds no cell")
        return 1

    # A drawing of its own: die, macros, standard cells and the power mesh
    drawing = db.Layout()
    drawing.dbu = source.dbu
    cell = drawing.create_cell("TOP")
    layers = {name: drawing.layer(number, 0) for number, name in enumerate(["die", "cells", "macros", "mesh"], 1)}
    cell.shapes(layers["die"]).insert(top.bbox())
    for instance in top.each_inst():
        child = source.cell(instance.cell_index)
        kind = "macros" if child.name.startswith("fake") else "cells"
        cell.shapes(layers[kind]).insert(instance.bbox())
    for name in ("M8", "M9"):
        index = source.find_layer(db.LayerInfo(name))
        if index is not None:
            for shape in top.begin_shapes_rec(index).each():
                cell.shapes(layers["mesh"]).insert(shape.shape().bbox().transformed(shape.trans()))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(drawing, True)
    view.max_hier()
    view.clear_layers()
    style = {
        "die": (0x000000, 0xffffff, 1),
        "cells": (0x6a8fc8, 0x6a8fc8, 0),
        "macros": (0x404040, 0xc8a060, 0),
        "mesh": (0x30a030, 0x30a030, 1),
    }
    for name, (frame, fill, dither) in style.items():
        props = lay.LayerPropertiesNode()
        props.source_cellview = index
        props.source_layer_index = layers[name]
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)

    view.zoom_fit()
    box = top.bbox().to_dtype(source.dbu)
    height = max(1, round(arguments.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(arguments.png, arguments.width, height)
    print(f"layout_image: {arguments.png} ({arguments.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
