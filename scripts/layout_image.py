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

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    if top is None:
        print(f"layout_image: {arguments.def_file} holds no cell")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(arguments.def_file, options, True)
    view.max_hier()
    view.clear_layers()

    cellview = view.cellview(index)
    for layer_index in cellview.layout().layer_indexes():
        info = cellview.layout().get_info(layer_index)
        name = info.name or ""
        props = lay.LayerPropertiesNode()
        props.source = f"{info.to_s()}@{index + 1}"
        if name == "OUTLINE":
            props.frame_color = 0x707070
            props.fill_color = 0xd8d8e8
            props.dither_pattern = 1
            props.width = 0
        elif name.startswith("M8") or name.startswith("M9"):
            props.frame_color = 0x3050c0
            props.fill_color = 0x3050c0
            props.dither_pattern = 5
        elif "PIN" in name:
            props.frame_color = 0xe03030
            props.fill_color = 0xe03030
            props.dither_pattern = 0
        else:
            continue
        view.insert_layer(view.end_layers(), props)

    view.zoom_fit()
    box = top.bbox().to_dtype(layout.dbu)
    height = max(1, round(arguments.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(arguments.png, arguments.width, height)
    print(f"layout_image: {arguments.png} ({arguments.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
