#!/usr/bin/env python3
# ============================================================================
# edit_picture.py - slice picture with the hold's rewired nets
# ============================================================================
"""usage: edit_picture.py DEF PLAN.txt LEF PNG [--width PIXELS]

Draws the slice's outline, macros and spare gates, and the routed wires of
every net that the hold's plan names, widened and coloured by their role.
Runs in a Python that has the klayout module."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

BACKGROUND = 0xffffff
DIE        = 0x606060
MACRO      = 0xd9c9a3
SPARE      = 0x000000
TEXT       = 0x000000
ROLES = [
    ("shift copies tapped", 0x1f77b4),
    ("clip_state_n", 0x2ca02c),
    ("new nets", 0xd62728),
    ("L7 flag D", 0x9467bd),
    ("spare ties", 0x8c8c8c),
]
WIRE_UM = 0.9


def read_def(path):
    text = open(path).read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit(f"edit_picture: no DIEAREA in {path}")
    components = re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    start = text.index("\nNETS ")
    nets = {}
    for block in re.split(r"\n\s*- ", text[start:text.index("END NETS", start)])[1:]:
        nets[block.split()[0]] = block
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


def roles(plan_path):
    """Net name to role index, from the plan's table."""
    found = {}
    for line in open(plan_path):
        shift = re.match(r"lane \d !s\d\s+(\S+)", line)
        if shift:
            found[shift.group(1)] = 0
        for pin, net in re.findall(r"\b([ABY])=(\S+)", line):
            if net.startswith("metal_"):
                found[net] = 2
            elif pin == "Y":
                found[net] = 3
            elif pin == "A" and "clipped" not in net and net not in found:
                found[net] = 1
        tie = re.search(r"input tied to (\S+)", line)
        if tie:
            found[tie.group(1)] = 4
    if not any(role == 0 for role in found.values()):
        raise SystemExit(f"edit_picture: {plan_path} names no shift net")
    return found


def macro_sizes(lef_path):
    text = open(lef_path).read()
    return {name: (float(w), float(h)) for name, w, h in
            re.findall(r"^MACRO (\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)}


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
    parser.add_argument("plan")
    parser.add_argument("lef")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    die, components, nets = read_def(args.def_path)
    net_roles = roles(args.plan)
    sizes = macro_sizes(args.lef)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("EDIT")
    die_layer = layout.layer(db.LayerInfo("DIE"))
    macro_layer = layout.layer(db.LayerInfo("MACRO"))
    spare_layer = layout.layer(db.LayerInfo("SPARE"))
    text_layer = layout.layer(db.LayerInfo("TEXT"))
    role_layers = [layout.layer(db.LayerInfo(f"ROLE{index}")) for index in range(len(ROLES))]

    box = db.DBox(*die)
    top.shapes(die_layer).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                           db.DPoint(box.left, box.top), box.p1], 0.4))
    macros = 0
    for name, master, x, y in components:
        x, y = int(x) / 1000, int(y) / 1000
        if master in sizes:
            width, height = sizes[master]
            top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
            macros += 1
        elif name.startswith("spare_gate_lane"):
            top.shapes(spare_layer).insert(db.DBox(x - 0.6, y - 0.6, x + 0.9, y + 0.9))
    drawn = 0
    for name, role in net_roles.items():
        block = nets.get(name) or nets.get(name.replace("[", "\\[").replace("]", "\\]"))
        if block is None:
            raise SystemExit(f"edit_picture: no net {name} in {args.def_path}")
        for points in segments(block):
            width = WIRE_UM if role in (0, 1) else 2 * WIRE_UM
            top.shapes(role_layers[role]).insert(db.DPath([db.DPoint(*point) for point in points], width))
            drawn += 1
    if not macros or not drawn:
        raise SystemExit("edit_picture: no macro or no wire to draw")

    legend_y = box.top + 2.0
    for index, (label, _) in enumerate(ROLES):
        x = box.left + index * box.width() / len(ROLES)
        top.shapes(role_layers[index]).insert(db.DBox(x, legend_y, x + 2.0, legend_y + 2.0))
        text = db.DText(label, x + 3.0, legend_y + 1.0)
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", f"#{TEXT:06x}")
    view.set_config("default-font-size", "1")
    view.show_layout(layout, False)
    # The first layer of the list is drawn on top.
    style(view, text_layer, TEXT)
    style(view, spare_layer, SPARE, fill=False)
    for index, (_, colour) in reversed(list(enumerate(ROLES))):
        style(view, role_layers[index], colour)
    style(view, macro_layer, MACRO)
    style(view, die_layer, DIE)
    view.max_hier()
    frame = db.DBox(box.left - 1, box.bottom - 1, box.right + 1, legend_y + 4.0)
    height = round(args.width * frame.height() / frame.width())
    view.get_pixels_with_options(args.width, height, 0, 1, 0, frame).write_png(args.png)
    print(f"edit_picture: {drawn} wire paths of {len(net_roles)} nets, {macros} macros, {args.png}")


if __name__ == "__main__":
    main()
