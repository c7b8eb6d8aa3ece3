#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as klay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEVEL_LEFS = {
    "ctx_bank": [os.path.join(PLATFORM_LEF, "fakeram_256x128.lef"), os.path.join(PLATFORM_LEF, "fakeregfile_64x64.lef")],
    "ctx_cache": [os.path.join(ROOT, "build", "ctx_bank", "views", "ctx_bank.lef")],
}

# Drawn layers: name, fill colour, frame colour, dither pattern; each is drawn over the ones before
STYLE = [
    ("die", 0xFFFFFF, 0x000000, 0),
    ("straps", 0xF0D0D0, 0xF0D0D0, 0),
    ("blockages", 0xF2D7A6, 0xF2D7A6, 5),
    ("cells", 0x9A9A9A, 0x9A9A9A, 0),
    ("macros", 0x3B6EA5, 0x1D3A5C, 0),
    ("M4", 0x7B5FB0, 0x7B5FB0, 9),
    ("M5", 0x2B9AC0, 0x2B9AC0, 9),
    ("M6", 0xB04F7A, 0xB04F7A, 9),
    ("M7", 0x303030, 0x303030, 9),
    ("pins", 0xD02020, 0xD02020, 0),
]
# M2 and M3 are left out: at this scale they would cover the cells
WIRE_LAYERS = ("M4", "M5", "M6", "M7")


def write_def(database, folder):
    """A .def of the database, from a short OpenROAD session."""
    script = os.path.join(folder, "write_def.tcl")
    output = os.path.join(folder, "layout.def")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(database)}}}\nwrite_def {{{output}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(output):
        sys.exit(f"layout_picture: openroad could not write a DEF of {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return output


def read_def(path, lefs, wires):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM_LEF, "asap7_tech_1x_201209.lef")] + \
        [os.path.join(PLATFORM_LEF, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")] + lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.produce_routing = wires
    config.routing_suffix = ".WIRE"
    config.produce_via_geometry = False
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(path, options)
    return layout


def picture_layout(source, macro_names):
    """Flat boxes for cells, macros, blockages, supply straps, pins and the die."""
    top = source.top_cell()
    picture = kdb.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    layers = {name: picture.layer(index, 0, name) for index, (name, *_) in enumerate(STYLE, 1)}

    outline = source.find_layer(kdb.LayerInfo("OUTLINE"))
    for shape in top.shapes(outline).each():
        cell.shapes(layers["die"]).insert(shape.bbox())
    for instance in top.each_inst():
        name = "macros" if instance.cell.name in macro_names else "cells"
        cell.shapes(layers[name]).insert(instance.bbox())
    # Supply pins run the length of their straps; signal pins are short.
    short = round(2.0 / source.dbu)
    for index in source.layer_indexes():
        name = source.get_info(index).name
        if name == "PLACEMENT_BLK":
            target = "blockages"
        elif any(part.endswith(".WIRE") and part[:-5] in WIRE_LAYERS for part in name.split(";")):
            target = next(part[:-5] for part in name.split(";") if part.endswith(".WIRE"))
        elif name.endswith(".PIN") or name in ("M6", "M7"):
            target = "straps"
        else:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            pin = name.endswith(".PIN") and max(box.width(), box.height()) < short
            cell.shapes(layers["pins" if pin else target]).insert(box)
    return picture


def main():
    parser = argparse.ArgumentParser(description="Small PNG of a placed or routed level, macros shown.")
    parser.add_argument("level", choices=sorted(LEVEL_LEFS))
    parser.add_argument("database", help="a .odb or .def of the level")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="pixels across")
    parser.add_argument("--lef", action="append", help="macro LEF (default: the level's macros)")
    parser.add_argument("--wires", action="store_true", help="draw the signal routing on M4 to M7")
    args = parser.parse_args()

    lefs = [os.path.abspath(lef) for lef in args.lef or LEVEL_LEFS[args.level]]
    for lef in lefs:
        if not os.path.isfile(lef):
            sys.exit(f"layout_picture: no LEF {lef}")
    with tempfile.TemporaryDirectory() as folder:
        path = write_def(args.database, folder) if args.database.endswith(".odb") else args.database
        source = read_def(path, lefs, args.wires)
    macro_names = {"fakeram_256x128", "fakeregfile_64x64", "ctx_bank"}
    picture = picture_layout(source, macro_names)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for index, (name, fill, frame, dither) in enumerate(STYLE, 1):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{index}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(picture.top_cell().dbbox().enlarged(2.0, 2.0))
    box = picture.top_cell().dbbox()
    height = int(args.width * box.height() / box.width()) + 8
    view.save_image(args.output, args.width, height)
    print(f"layout_picture: {args.output} ({args.width} x {height} pixels)")


if __name__ == "__main__":
    main()
