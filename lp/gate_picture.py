#!/usr/bin/env python3
# ============================================================================
# gate_picture.py - level picture with the macro clock gates marked
# ============================================================================
"""usage: gate_picture.py DEF PNG --lef FILE... [--width PIXELS]

Draws the level's outline, its macros and blocks, each macro clock gate and
the routed wires from each gate to its macro's clock pin. Runs in a Python
that has the klayout module."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

BACKGROUND = 0xffffff
DIE        = 0x606060
MACRO      = 0xd9c9a3
BLOCK      = 0xc9d2dc
GATE       = 0xd62728
WIRE       = 0x1f77b4
TEXT       = 0x000000
GATE_NAMES = ("u_bank_gate", "u_macro_gate")


def read_def(path):
    text = open(path).read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit(f"gate_picture: no DIEAREA in {path}")
    components = re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    start = text.index("\nNETS ")
    nets = re.split(r"\n\s*- ", text[start:text.index("END NETS", start)])[1:]
    return [int(value) / 1000 for value in die.groups()], components, nets


def segments(block):
    """Wire centre lines of a net's routing, in um."""
    lines = []
    for segment in re.split(r"\+\s*ROUTED|\bNEW\b", block)[1:]:
        segment = re.sub(r"RECT\s*\([^)]*\)", "", segment.split("+ USE")[0].split(";")[0])
        points = []
        x = y = None
        for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            x = x if px == "*" else int(px) / 1000
            y = y if py == "*" else int(py) / 1000
            points.append((x, y))
        if len(points) > 1:
            lines.append(points)
    return lines


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def style(view, index, colour, fill=True):
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    die, components, nets = read_def(args.def_path)
    sizes = macro_sizes(args.lef)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("GATES")
    layers = {name: layout.layer(db.LayerInfo(name)) for name in ("DIE", "MACRO", "BLOCK", "GATE", "WIRE", "TEXT")}

    box = db.DBox(*die)
    top.shapes(layers["DIE"]).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                               db.DPoint(box.left, box.top), box.p1], 0.6))
    macros = gates = 0
    mark = max(box.width(), box.height()) / 150
    for name, master, x, y, orient in components:
        x, y = int(x) / 1000, int(y) / 1000
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            kind = "MACRO" if master.startswith("fakeram") else "BLOCK"
            top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
            macros += kind == "MACRO"
        elif any(gate in name for gate in GATE_NAMES):
            top.shapes(layers["GATE"]).insert(db.DBox(x - mark, y - mark, x + mark, y + mark))
            gates += 1

    # Gated clock nets: from a gate's GCLK pin, and on to a macro's clock pin
    wires = 0
    for block in nets:
        head = block.split("+ ROUTED")[0]
        gated = any(gate in head and "GCLK" in head for gate in GATE_NAMES)
        at_macro = re.search(r"u_macro\s+clk\s*\)", head)
        if not (gated or at_macro):
            continue
        for points in segments(block):
            top.shapes(layers["WIRE"]).insert(db.DPath([db.DPoint(*point) for point in points], mark / 2))
            wires += 1
    if not macros or not gates or not wires:
        raise SystemExit(f"gate_picture: {macros} macros, {gates} gates, {wires} wire paths in {args.def_path}")

    legend_y = box.top + 2 * mark
    for index, (label, layer) in enumerate([("macro clock gate", "GATE"), ("gated clock wires", "WIRE")]):
        x = box.left + index * box.width() / 3
        top.shapes(layers[layer]).insert(db.DBox(x, legend_y, x + 2 * mark, legend_y + 2 * mark))
        text = db.DText(label, x + 3 * mark, legend_y + mark)
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["TEXT"]).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", f"#{TEXT:06x}")
    view.set_config("default-font-size", "1")
    view.show_layout(layout, False)
    # The first layer of the list is drawn on top.
    style(view, layers["TEXT"], TEXT)
    style(view, layers["GATE"], GATE)
    style(view, layers["WIRE"], WIRE)
    style(view, layers["MACRO"], MACRO)
    style(view, layers["BLOCK"], BLOCK)
    style(view, layers["DIE"], DIE)
    view.max_hier()
    frame = db.DBox(box.left - mark, box.bottom - mark, box.right + mark, legend_y + 4 * mark)
    height = round(args.width * frame.height() / frame.width())
    view.get_pixels_with_options(args.width, height, 0, 1, 0, frame).write_png(args.png)
    print(f"gate_picture: {gates} gates, {macros} macros, {wires} wire paths, {args.png}")


if __name__ == "__main__":
    main()
