#!/usr/bin/env python3
# ============================================================================
# layout_image.py  PNG picture of a placed or routed DEF
# ============================================================================

import argparse
import os
import struct
import sys
import time
import zlib
from pathlib import Path

import klayout.db as db
import numpy

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef",
]

# Colour of each unit's cells
UNIT_COLOURS = {
    "u_tx_remap": (31, 119, 180),
    "u_tx_packer": (23, 190, 207),
    "u_replay": (44, 160, 44),
    "u_tx_framer": (148, 103, 189),
    "u_rx_writer": (255, 127, 14),
    "u_rx_unpacker": (214, 39, 40),
    "u_rx_restore": (140, 86, 75),
    "u_scheduler": (227, 119, 194),
    "u_csr": (188, 189, 34),
    "u_ring_node": (188, 189, 34),
    "u_passthrough": (127, 127, 127),
    "clock": (0, 0, 0),
    "other": (170, 170, 170),
}
MACRO_COLOUR = (225, 200, 140)
WIRE_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SKIPPED_CELLS = ("VIA", "via", "FILLER", "DECAP", "TAPCELL")


def master_sizes(units):
    """LEF size of every macro, in database units."""
    sizes = {}
    for name in LEFS:
        master = None
        for line in (LEF_DIR / name).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = db.Box(0, 0, round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def read_def(path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(LEF_DIR / name) for name in LEFS]
    config.instance_property_name = 1
    config.produce_special_routing = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def coverage(region, origin, pixel, columns, rows):
    """Share of each pixel that the region covers, rows from the top."""
    area = numpy.array(region.rasterize(origin, db.Vector(pixel, pixel), columns, rows), dtype=float)
    return area[::-1] / float(pixel * pixel)


def write_png(path, image):
    rows = b"".join(b"\x00" + row.tobytes() for row in image)
    height, width = image.shape[:2]

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the cells, macros and wires of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--units", help="instance and unit on each line, from unit_map.py")
    parser.add_argument("--wires", action="store_true", help="darken by the signal wiring of M2 to M7")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    start = time.time()
    source = read_def(arguments.def_file)
    top = source.top_cell()
    units = {}
    if arguments.units:
        for line in Path(arguments.units).read_text().splitlines():
            name, unit = line.split()
            units[name.replace("\\", "")] = unit

    sizes = master_sizes(round(1 / source.dbu))
    cells = {unit: db.Region() for unit in UNIT_COLOURS}
    macros = db.Region()
    for inst in top.each_inst():
        cell_name = inst.cell.name
        if cell_name.startswith(SKIPPED_CELLS) or cell_name not in sizes:
            continue
        box = sizes[cell_name].transformed(inst.trans)
        if cell_name.startswith("fake"):
            macros.insert(box)
        else:
            unit = units.get(inst.property(1), "other")
            cells[unit if unit in cells else "other"].insert(box)

    die = top.bbox()
    pixel = max(1, die.width() // arguments.width + 1)
    columns = die.width() // pixel + 1
    rows = die.height() // pixel + 1
    origin = db.Point(die.left, die.bottom)

    image = numpy.full((rows, columns, 3), 255.0)
    for unit, region in cells.items():
        if region.is_empty():
            continue
        share = numpy.clip(coverage(region, origin, pixel, columns, rows), 0, 1)[..., None]
        image = image * (1 - share) + numpy.array(UNIT_COLOURS[unit]) * share
    share = numpy.clip(coverage(macros, origin, pixel, columns, rows), 0, 1)[..., None]
    image = image * (1 - share) + numpy.array(MACRO_COLOUR) * share

    # Wiring darkens each pixel by its metal share over the drawn layers
    if arguments.wires:
        metal = numpy.zeros((rows, columns))
        for index in source.layer_indexes():
            info = source.get_info(index)
            if info.name in WIRE_LAYERS and info.datatype == 0:
                metal += coverage(db.Region(top.shapes(index)), origin, pixel, columns, rows)
        darkness = numpy.clip(metal / len(WIRE_LAYERS) * 1.4, 0, 0.6)[..., None]
        image = image * (1 - darkness)

    image[[0, -1], :, :] = 0
    image[:, [0, -1], :] = 0
    write_png(arguments.png, image.round().astype(numpy.uint8))
    print(f"layout_image: {arguments.png} ({columns} x {rows}) in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
