#!/usr/bin/env python3
# ============================================================================
# layout_picture.py - small PNG of a DEF or GDS layout
# ============================================================================
"""usage: layout_picture.py LAYOUT PNG [--width PIXELS] [--lef FILE]...

Draws macros, cells and wires of a DEF (read with the kit's LEF views and
any --lef given) or a GDS, as a picture for the documents. Runs in a Python
that has the klayout module. In a GDS the kit's SRAMs are empty cells and do
not show."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# ASAP7 stream numbers of the metals, and colours from the lowest up
GDS_METALS = {19: 1, 20: 2, 30: 3, 40: 4, 50: 5, 60: 6, 70: 7, 80: 8, 90: 9}
METAL_COLOURS = {
    1: 0x4f81bd, 2: 0xc0504d, 3: 0x9bbb59, 4: 0x8064a2, 5: 0x4bacc6,
    6: 0xf79646, 7: 0xd4a017, 8: 0x7f7f7f, 9: 0x2f4f4f,
}
CELL_COLOUR    = 0xd8d8d8
MACRO_COLOUR   = 0x808080
OUTLINE_COLOUR = 0x000000
BACKGROUND     = 0xffffff
MACRO_AREA_UM2 = 20.0


def kit_lefs():
    lefs = [os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")]
    for vt in ("R", "L", "SL"):
        lefs.append(os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    return lefs


def load_options(lefs):
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = kit_lefs() + lefs
    config.read_lef_with_def = False
    config.create_other_layers = True
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = False
    config.produce_via_geometry = False
    config.special_routing_suffix = ".SUPPLY"
    config.special_routing_datatype = 7
    config.produce_pins = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = False
    config.paths_relative_to_cwd = True
    options.lefdef_config = config
    return options


def metal_of(info):
    """The metal number of a layer, by name (DEF) or stream number (GDS);
    supply wires of a DEF count from M5 up, since the rails would hide the
    cells."""
    match = re.match(r"^M(\d)(\.SUPPLY)?$", info.name or "")
    if match:
        metal = int(match.group(1))
        return None if match.group(2) and metal < 5 else metal
    if not info.name and info.datatype == 0:
        return GDS_METALS.get(info.layer)
    return None


def colour_of(info):
    if info.name == "CELLS":
        return CELL_COLOUR
    if info.name == "MACRO":
        return MACRO_COLOUR
    metal = metal_of(info)
    return METAL_COLOURS[metal] if metal else None


def mark_instances(layout, top):
    """Boxes over the instances of the top cell: large cells on MACRO, the
    rest on CELLS. A LEF cell's box is that of its pins and obstructions."""
    macro_layer = layout.layer(db.LayerInfo("MACRO"))
    cell_layer = layout.layer(db.LayerInfo("CELLS"))
    macros = 0
    for instance in top.each_inst():
        box = instance.dbbox()
        if box.empty():
            continue
        if box.area() >= MACRO_AREA_UM2:
            top.shapes(macro_layer).insert(box)
            macros += 1
        else:
            top.shapes(cell_layer).insert(box)
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    missing = [path for path in [args.layout] + args.lef if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"layout_picture: missing {' '.join(missing)}")

    # Layout
    view = lay.LayoutView()
    if args.layout.endswith(".def"):
        view.load_layout(args.layout, load_options(args.lef), True)
    else:
        view.load_layout(args.layout, True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    if top is None or top.bbox().empty():
        raise SystemExit(f"layout_picture: {args.layout} has no top cell with shapes")

    macros = mark_instances(layout, top)

    # Layers, cells first and the highest metal last
    view.clear_layers()
    styled = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        colour = colour_of(info)
        if colour is not None:
            rank = metal_of(info) or {"CELLS": 0, "MACRO": 4.5}[info.name]
            styled.append((rank, index, colour))
    if not styled:
        raise SystemExit(f"layout_picture: no metal, cell or macro layer in {args.layout}")
    for rank, index, colour in sorted(styled):
        node = lay.LayerPropertiesNode()
        node.source_layer_index = index
        node.source_cellview = 0
        node.frame_color = colour
        node.fill_color = colour
        # Supply straps are drawn hollow and signal wires from M5 up
        # transparent, so that the macros and cells under them stay visible.
        node.dither_pattern = 1 if layout.get_info(index).name.endswith(".SUPPLY") else 0
        node.transparent = rank >= 5
        view.insert_layer(view.end_layers(), node)

    # Macro outlines again above every wire
    macro_layer = layout.find_layer(db.LayerInfo("MACRO"))
    if macro_layer is not None:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = macro_layer
        node.source_cellview = 0
        node.frame_color = OUTLINE_COLOUR
        node.dither_pattern = 1
        node.width = 2
        view.insert_layer(view.end_layers(), node)

    # Picture
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png} ({args.width} x {height} px, {len(styled)} layers, {macros} macros)")


if __name__ == "__main__":
    sys.exit(main())
