#!/usr/bin/env python3
# ============================================================================
# layout_picture.py - floorplan or power grid picture of a DEF
# ============================================================================
"""usage: layout_picture.py DEF PNG [--width PIXELS] [--lef FILE]... [--grid]

Runs in a Python that has the klayout module."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
BACKGROUND    = 0xffffff
DIE_FILL      = 0xf3f3f3
DIE_FRAME     = 0x606060
CELL_FILL     = 0xc9d2dc
BLOCK_FILLS   = [0xeadfc4, 0xd9b8d0]
KIT_FILLS     = [0x8fb0d6, 0xb9d9a8]
BLOCK_FRAME   = 0x202020
PIN_EDGE      = 0x7a1030
CORNER        = 0x202020
WINDOW        = 0x000000
TEXT          = 0x000000
TEXT_ORIGIN   = 0xff00fe
PIN_COLOURS   = [0xe8412f, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd,
                 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]
STRAP_COLOURS = {"M7": 0xe3a21a, "M8": 0x5b8fc7, "M9": 0x3f7f4f}

# ----------------------------------------------------------------------------
# Sizes, in pixels of the finished picture
# ----------------------------------------------------------------------------
FONT_SIZE     = 1
CHAR_PX       = 8.8
LINE_PX       = 16
MARGIN_PX     = 16
SWATCH_PX     = 12
PIN_TICK_PX   = 9
PIN_MIN_PX    = 2.0
EDGE_BAR_PX   = 4
CORNER_PX     = 9

# ----------------------------------------------------------------------------
# Contents
# ----------------------------------------------------------------------------
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
EDGES         = ("west", "south", "east", "north")
GRID_LAYERS   = ("M7", "M8", "M9")
DETAIL_SHARE  = 0.1
INSET_ASPECT  = 0.55

# A block edge counts as a pin edge when it holds at least this share of
# the block's signal pins.
EDGE_SHARE    = 0.1


def kit_lefs():
    lefs = [os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")]
    for vt in ("R", "L", "SL"):
        lefs.append(os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    return lefs


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def lef_macros(paths):
    """Class, supply pin names and source of every LEF macro."""
    kit = os.path.realpath(KIT) + os.sep
    macros = {}
    for path in paths:
        from_kit = os.path.realpath(path).startswith(kit)
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro, pin = words[1], None
                    macros[macro] = {"class": "", "supply": set(), "kit": from_kit}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                elif words[0] == "CLASS" and pin is None:
                    macros[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macros[macro]["supply"].add(pin)
    return macros


def load_options(lefs):
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.create_other_layers = True
    config.macro_resolution_mode = 1
    config.paths_relative_to_cwd = True
    config.produce_routing = False
    config.produce_via_geometry = False
    config.produce_special_routing = True
    config.special_routing_suffix = ".SUPPLY"
    config.special_routing_datatype = 7
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 2
    config.produce_lef_pins = True
    config.lef_pins_suffix = ".LEFPIN"
    config.lef_pins_datatype = 5
    config.pin_property_name = 1
    config.net_property_name = 2
    config.instance_property_name = 1
    for switch in ("labels", "lef_labels", "obstructions", "blockages",
                   "placement_blockages", "regions", "fills"):
        setattr(config, f"produce_{switch}", False)
    options.lefdef_config = config
    return options


def layers_named(layout, suffix):
    for index in layout.layer_indexes():
        name = layout.get_info(index).name or ""
        if name.endswith(suffix):
            yield name[:-len(suffix)], index


def outline_of(layout, cell):
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is not None and not cell.shapes(outline).is_empty():
        return cell.dbbox_per_layer(outline)
    return cell.dbbox()


def nearest_edge(box, point):
    gaps = {"west": point.x - box.left, "south": point.y - box.bottom,
            "east": box.right - point.x, "north": box.top - point.y}
    return min(EDGES, key=lambda edge: gaps[edge])


def pin_edges(layout, cell, supply):
    """Edges of a macro, in its own frame, that hold a share of its signal pins."""
    outline = outline_of(layout, cell)
    counts = dict.fromkeys(EDGES, 0)
    for _, index in layers_named(layout, ".LEFPIN"):
        for shape in cell.shapes(index).each():
            if shape.property(1) not in supply:
                counts[nearest_edge(outline, shape.dbbox().center())] += 1
    total = sum(counts.values())
    return [edge for edge in EDGES if total and counts[edge] >= EDGE_SHARE * total]


# DEF names of the eight placements and the same as mirror and rotation,
# by the rotation code of a klayout transformation
ORIENTATIONS = {
    0: ("N", "R0"), 1: ("W", "R90"), 2: ("S", "R180"), 3: ("E", "R270"),
    4: ("FS", "MX"), 5: ("FW", "MXR90"), 6: ("FN", "MY"), 7: ("FE", "MYR90"),
}


def short_names(names):
    """Instance names without the hierarchy levels they all share."""
    split = [name.split(".") for name in names]
    depth = max(len(parts) for parts in split)
    keep = [level for level in range(depth)
            if len({tuple(parts[level:level + 1]) for parts in split}) > 1]
    return [".".join(parts[level] for level in keep if level < len(parts)) or parts[-1]
            for parts in split]


def read_floorplan(def_path, lefs):
    macros = lef_macros(lefs)
    layout = db.Layout()
    layout.read(def_path, load_options(lefs))
    top = layout.top_cell()
    die = outline_of(layout, top)
    supply_nets = set()
    for _, index in layers_named(layout, ".SUPPLY"):
        for shape in top.shapes(index).each():
            supply_nets.add(shape.property(2))

    blocks, cells, unknown, instances = {}, [], set(), 0
    for instance in top.each_inst():
        # Vias of the supply wires are instances too, without a name
        if instance.property(1) is None:
            continue
        instances += 1
        master = instance.cell.name
        if master not in macros:
            unknown.add(master)
            continue
        lef_class = macros[master]["class"]
        if lef_class.startswith(PHYSICAL_ONLY):
            continue
        if lef_class.startswith("BLOCK"):
            blocks.setdefault(master, []).append(instance)
        else:
            cells.append(instance.dbbox())
    if instances == 0:
        raise SystemExit(f"layout_picture: {def_path} places no instances")
    if unknown:
        raise SystemExit(f"layout_picture: no LEF macro for {' '.join(sorted(unknown))}")

    placed = []
    for master, members in blocks.items():
        cell = layout.cell(master)
        frame = outline_of(layout, cell)
        edges = pin_edges(layout, cell, macros[master]["supply"])
        names = [member.property(1) or master for member in members]
        for member, name, short in zip(members, names, short_names(names)):
            placed.append({
                "master": master, "kit": macros[master]["kit"], "name": short,
                "frame": frame, "edges": edges, "trans": member.dcplx_trans, "box": member.dbbox(),
                "orientation": ORIENTATIONS[member.trans.rot],
            })

    pins = {}
    for _, index in layers_named(layout, ".PIN"):
        for shape in top.shapes(index).each():
            if shape.property(2) in supply_nets:
                continue
            name = shape.property(1)
            pins[name] = pins.get(name, db.DBox()) + shape.dbbox()

    return layout, top, die, placed, cells, pins


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
class Picture:
    """Shapes in microns on named layers of a scratch layout, drawn in the
    order the layers are first used."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.styles = []

    def layer(self, name, frame, fill=None):
        index = self.layout.find_layer(db.LayerInfo(name))
        if index is None:
            index = self.layout.layer(db.LayerInfo(name))
            self.styles.append((index, frame, fill))
        return self.cell.shapes(index)

    def text(self, string, x, y, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter):
        label = db.DText(string, x, y)
        label.halign = halign
        label.valign = valign
        self.layer("TEXT", TEXT).insert(label)

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("apply-text-trans", "false")
        view.set_config("default-font-size", str(FONT_SIZE))
        view.set_config("text-color", f"#{TEXT:06x}")
        view.show_layout(self.layout, False)
        text_layer = self.layout.find_layer(db.LayerInfo("TEXT"))
        for index, frame, fill in self.styles:
            if index != text_layer:
                view.insert_layer(view.end_layers(), style_node(index, frame, fill))
        view.max_hier()
        height = round(width * box.height() / box.width())
        plain = view.get_pixels_with_options(width, height, 0, 1, 0, box)
        if text_layer is None:
            plain.write_png(path)
            return height

        # The viewer marks every text origin with a dot in the layer's frame
        # colour, so the texts are drawn over a marker colour and every
        # marker pixel is taken back from the picture without texts.
        view.insert_layer(view.end_layers(), style_node(text_layer, TEXT_ORIGIN, TEXT_ORIGIN))
        labelled = view.get_pixels_with_options(width, height, 0, 1, 0, box)
        for y in range(height):
            for x in range(width):
                if labelled.pixel(x, y) & 0xffffff == TEXT_ORIGIN:
                    labelled.set_pixel(x, y, plain.pixel(x, y))
        labelled.write_png(path)
        return height


def style_node(index, frame, fill):
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.frame_color = frame
    node.fill_color = frame if fill is None else fill
    node.dither_pattern = 0
    return node


def ring(box, width):
    """A closed line of the given width along the inside of a box."""
    inner = box.enlarged(-width / 2, -width / 2)
    corners = [inner.p1, db.DPoint(inner.right, inner.bottom), inner.p2,
               db.DPoint(inner.left, inner.top), inner.p1]
    return db.DPath(corners, width, width / 2, width / 2)


def bar_in_frame(frame, edge, depth):
    if edge == "west":
        return db.DBox(frame.left, frame.bottom, frame.left + depth, frame.top)
    if edge == "east":
        return db.DBox(frame.right - depth, frame.bottom, frame.right, frame.top)
    if edge == "south":
        return db.DBox(frame.left, frame.bottom, frame.right, frame.bottom + depth)
    return db.DBox(frame.left, frame.top - depth, frame.right, frame.top)


def draw_blocks(picture, placed, scale, fills):
    """Outline, pin edge bar, origin corner and label of every block."""
    for block in placed:
        fill = fills[block["master"]]
        picture.layer(f"BLOCK.{block['master']}", fill).insert(block["box"])

    for block in placed:
        frame, trans = block["frame"], block["trans"]
        for edge in block["edges"]:
            bar = bar_in_frame(frame, edge, EDGE_BAR_PX * scale)
            picture.layer("PIN_EDGE", PIN_EDGE).insert(trans * bar)
        size = CORNER_PX * scale
        corner = db.DPolygon([db.DPoint(frame.left, frame.bottom),
                              db.DPoint(frame.left + size, frame.bottom),
                              db.DPoint(frame.left, frame.bottom + size)])
        picture.layer("CORNER", CORNER).insert(trans * corner)
        picture.layer("BLOCK_FRAME", BLOCK_FRAME).insert(ring(block["box"], scale))

    for block in placed:
        box = block["box"]
        definition, rotation = block["orientation"]
        lines = [block["name"], f"{definition} ({rotation})"]
        room = box.width() / scale - 2 * EDGE_BAR_PX - 10
        if len(lines[0]) * CHAR_PX > room:
            lines = lines[1:]
        if len(lines[-1]) * CHAR_PX > room:
            lines = [definition]
        centre = box.center()
        for number, line in enumerate(lines):
            offset = ((len(lines) - 1) / 2 - number) * LINE_PX * scale
            picture.text(line, centre.x, centre.y + offset)


def pin_groups(pins, die):
    """Top-level pins grouped by name stem, in order along the edges."""
    groups = {}
    for name, box in pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        stem = base.rsplit("_", 1)[0] if "_" in base else base
        group = groups.setdefault(stem, {"bases": set(), "pins": []})
        group["bases"].add(base)
        group["pins"].append((name, box, nearest_edge(die, box.center())))

    def place(item):
        _, group = item
        edge = max(EDGES, key=lambda e: sum(1 for pin in group["pins"] if pin[2] == e))
        along = min(pin[1].center().y if edge in ("west", "east") else pin[1].center().x
                    for pin in group["pins"])
        return EDGES.index(edge), along

    ordered = []
    for number, (stem, group) in enumerate(sorted(groups.items(), key=place)):
        edges = [edge for edge in EDGES if any(pin[2] == edge for pin in group["pins"])]
        label = f"{stem}_*" if len(group["bases"]) > 1 else next(iter(group["bases"]))
        ordered.append({"label": label, "edges": edges, "pins": group["pins"],
                        "colour": PIN_COLOURS[number % len(PIN_COLOURS)]})
    return ordered


def draw_pins(picture, groups, die, scale):
    """A tick outside the die edge for every pin, in its group's colour."""
    tick = PIN_TICK_PX * scale
    least = PIN_MIN_PX * scale
    for group in groups:
        shapes = picture.layer(f"PIN.{group['label']}", group["colour"])
        for _, box, edge in group["pins"]:
            centre = box.center()
            if edge in ("west", "east"):
                half = max(box.height(), least) / 2
                x = die.left - tick if edge == "west" else die.right
                shapes.insert(db.DBox(x, centre.y - half, x + tick, centre.y + half))
            else:
                half = max(box.width(), least) / 2
                y = die.bottom - tick if edge == "south" else die.top
                shapes.insert(db.DBox(centre.x - half, y, centre.x + half, y + tick))


def legend_columns(entries, width_px):
    """Column width in pixels, columns and rows of a legend."""
    column_px = max(SWATCH_PX + 6 + CHAR_PX * len(text) + 14 for _, text in entries)
    columns = max(1, int(width_px // column_px))
    return column_px, columns, (len(entries) + columns - 1) // columns


def draw_legend(picture, entries, left, top, width_px, scale):
    """Swatches and texts in rows below the die."""
    column_px, columns, _ = legend_columns(entries, width_px)
    half = SWATCH_PX / 2 * scale
    for number, (draw, text) in enumerate(entries):
        row, column = divmod(number, columns)
        x = left + column * column_px * scale
        y = top - (row + 0.5) * LINE_PX * scale
        if draw is not None:
            draw(db.DBox(x, y - half, x + 2 * half, y + half))
        picture.text(text, x + 2 * half + 6 * scale, y, halign=db.HAlign.HAlignLeft)


def frame_box(die, width_px, legend_px):
    """The picture's box around die, pin margin and legend, and its microns
    per pixel."""
    scale = die.width() / (width_px - 2 * MARGIN_PX)
    box = db.DBox(die.left, die.bottom - (legend_px + MARGIN_PX / 2) * scale, die.right, die.top)
    return box.enlarged(MARGIN_PX * scale, MARGIN_PX * scale), scale


# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
def floorplan(args, layout, top, die, placed, cells, pins):
    sizes, from_kit = {}, set()
    for block in placed:
        sizes[block["master"]] = block["box"].area()
        if block["kit"]:
            from_kit.add(block["master"])
    masters = sorted(sizes, key=lambda master: -sizes[master])
    fills = {}
    for palette, members in ((BLOCK_FILLS, [m for m in masters if m not in from_kit]),
                             (KIT_FILLS, [m for m in masters if m in from_kit])):
        for number, master in enumerate(members):
            fills[master] = palette[number % len(palette)]
    groups = pin_groups(pins, die)
    picture = Picture()

    # Legend
    entries = [(lambda box: picture.layer("DIE", DIE_FRAME, DIE_FILL).insert(box),
                f"{top.name} {die.width():.1f} x {die.height():.1f} um")]
    for master in masters:
        count = sum(1 for block in placed if block["master"] == master)
        entries.append((lambda box, m=master: picture.layer(f"BLOCK.{m}", fills[m]).insert(box),
                        f"{master} x{count}"))
    entries.append((lambda box: picture.layer("CELLS", CELL_FILL).insert(box),
                    f"logic cells ({len(cells)})"))
    entries.append((lambda box: picture.layer("PIN_EDGE", PIN_EDGE).insert(
        db.DBox(box.left, box.bottom, box.left + EDGE_BAR_PX * scale, box.top)),
        "block pin edge"))
    entries.append((lambda box: picture.layer("CORNER", CORNER).insert(db.DPolygon(
        [box.p1, db.DPoint(box.right, box.bottom), db.DPoint(box.left, box.top)])),
        "origin corner (R0 south-west)"))
    for group in groups:
        def swatch(box, group=group):
            picture.layer(f"PIN.{group['label']}", group["colour"]).insert(box)
        edges = "/".join(group["edges"])
        entries.append((swatch, f"{group['label']} {edges} ({len(group['pins'])})"))

    legend_width_px = args.width - 2 * MARGIN_PX
    _, _, rows = legend_columns(entries, legend_width_px)
    box, scale = frame_box(die, args.width, rows * LINE_PX)

    # Die, cells, blocks and pins
    picture.layer("DIE", DIE_FRAME, DIE_FILL).insert(die)
    cell_region = db.Region()
    for cell in cells:
        cell_region.insert(cell.to_itype(picture.layout.dbu))
    picture.layer("CELLS", CELL_FILL).insert(cell_region.merged())
    draw_blocks(picture, placed, scale, fills)
    draw_pins(picture, groups, die, scale)
    draw_legend(picture, entries, die.left, die.bottom - MARGIN_PX * scale, legend_width_px, scale)

    height = picture.save(args.png, box, args.width)
    print(f"wrote {args.png} ({args.width} x {height} px, {len(placed)} blocks, "
          f"{len(cells)} cells, {len(pins)} pins)")


def strap_figures(top, index):
    """Width, direction and same-net pitch of the straps on one layer."""
    widths, centres, vertical = {}, {}, 0
    for shape in top.shapes(index).each():
        box = shape.dbbox()
        upright = box.height() > box.width()
        vertical += 1 if upright else -1
        width = round(box.width() if upright else box.height(), 3)
        widths[width] = widths.get(width, 0) + 1
        centre = round(box.center().x if upright else box.center().y, 3)
        centres.setdefault(shape.property(2), set()).add(centre)
    steps = sorted(b - a for net in centres.values() for a, b in zip(sorted(net), sorted(net)[1:]))
    pitch = steps[len(steps) // 2] if steps else 0.0
    return max(widths, key=widths.get), "vertical" if vertical > 0 else "horizontal", pitch


def tint(colour, share):
    """A colour mixed with white."""
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(value + (255 - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def grid(args, layout, top, die, placed, cells, pins):
    straps = {}
    for name, index in layers_named(layout, ".SUPPLY"):
        if name in GRID_LAYERS and not top.shapes(index).is_empty():
            straps[name] = index
    if not straps:
        raise SystemExit(f"layout_picture: no {'/'.join(GRID_LAYERS)} supply wires "
                         f"in {args.layout}")
    layers = [name for name in GRID_LAYERS if name in straps]
    figures = {name: strap_figures(top, straps[name]) for name in layers}
    nets = sorted({shape.property(2)
                   for name in layers for shape in top.shapes(straps[name]).each()})
    colours = {(name, net): tint(STRAP_COLOURS[name], 0.45 * number)
               for name in layers for number, net in enumerate(nets)}
    window = db.DBox(die.center(), die.center()).enlarged(
        die.width() * DETAIL_SHARE / 2, die.width() * DETAIL_SHARE * INSET_ASPECT / 2)
    picture = Picture()

    # Legend
    entries = []
    for name in layers:
        width, direction, pitch = figures[name]

        def swatch(box, name=name):
            step = box.width() / len(nets)
            for number, net in enumerate(nets):
                left = box.left + number * step
                picture.layer(f"STRAP.{name}.{net}", colours[(name, net)]).insert(
                    db.DBox(left, box.bottom, left + step, box.top))
        entries.append((swatch, f"{name} {width:g} um {direction}, {pitch:g} um pitch"))
    entries.append((None, "swatch halves: " + ", ".join(nets)))
    entries.append((lambda box: picture.layer("BLOCK_FRAME", BLOCK_FRAME).insert(ring(box, scale)),
                    "block outline"))
    entries.append((lambda box: picture.layer("WINDOW", WINDOW).insert(ring(box, 2 * scale)),
                    f"detail {window.width():.1f} x {window.height():.1f} um"))

    legend_px, _, _ = legend_columns(entries, args.width)
    inset_px = args.width - 3 * MARGIN_PX - legend_px
    inset_high_px = max(len(entries) * LINE_PX, round(inset_px * INSET_ASPECT))
    box, scale = frame_box(die, args.width, inset_high_px)

    # Straps are drawn widest first, so that the narrow ones stay visible
    # where they run over the wide ones.
    drawn = sorted(layers, key=lambda name: -figures[name][0])

    # Whole die, every strap as a line along its centre
    picture.layer("DIE", DIE_FRAME, DIE_FILL).insert(die)
    for name in drawn:
        for shape in top.shapes(straps[name]).each():
            strap = shape.dbbox()
            centre = strap.center()
            if strap.height() > strap.width():
                strap = db.DBox(centre.x - scale / 2, strap.bottom, centre.x + scale / 2, strap.top)
            else:
                strap = db.DBox(strap.left, centre.y - scale / 2, strap.right, centre.y + scale / 2)
            net = shape.property(2)
            picture.layer(f"STRAP.{name}.{net}", colours[(name, net)]).insert(strap)
    frames = picture.layer("BLOCK_FRAME", BLOCK_FRAME)
    for block in placed:
        frames.insert(ring(block["box"], scale))
    picture.layer("WINDOW", WINDOW).insert(ring(window, 2 * scale))

    # Detail at true width, right of the legend
    legend_top = die.bottom - MARGIN_PX * scale
    inset = db.DBox(die.right - inset_px * scale, legend_top - inset_high_px * scale,
                    die.right, legend_top)
    magnification = inset.width() / window.width()
    move = db.DCplxTrans(inset.left, inset.bottom) * db.DCplxTrans(magnification) \
        * db.DCplxTrans(-window.left, -window.bottom)
    for name in drawn:
        for shape in top.shapes(straps[name]).each():
            part = shape.dbbox() & window
            if part.area() > 0:
                net = shape.property(2)
                picture.layer(f"DETAIL.{name}.{net}", colours[(name, net)]).insert(move * part)
    picture.layer("DETAIL_FRAME", BLOCK_FRAME).insert(ring(inset, scale))

    draw_legend(picture, entries, die.left, legend_top, legend_px, scale)
    height = picture.save(args.png, box, args.width)
    counts = ", ".join(f"{name} {top.shapes(straps[name]).size()}" for name in layers)
    print(f"wrote {args.png} ({args.width} x {height} px, straps {counts})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--grid", action="store_true")
    args = parser.parse_args()

    lefs = kit_lefs() + args.lef
    missing = [path for path in [args.layout] + lefs if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"layout_picture: missing {' '.join(missing)}")

    found = read_floorplan(args.layout, lefs)
    if args.grid:
        grid(args, *found)
    else:
        floorplan(args, *found)
    return 0


if __name__ == "__main__":
    sys.exit(main())
