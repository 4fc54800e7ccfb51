#!/usr/bin/env python3
# ============================================================================
# congestion_map.py - routing demand over track capacity from route guides
# ============================================================================
"""usage: congestion_map.py --guide FILE --def DEF OUT.png [--gcell UM] [--summary OUT.txt]

Estimates the routing load of a level from the router's guides. In each
gcell and on each layer, the demand is the number of nets whose guides
cover the gcell, and the capacity the number of the layer's preferred
tracks that cross it, less those that the supply grid's wires take. The
picture gives each gcell the load of its worst layer, from blue through
red at 100 % to white above it, inside the die outline. Cell pins and
macro obstructions are not taken from the capacity."""

import argparse
import bisect
import os
import re
import struct
import sys
import zlib
from collections import Counter

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_map import colour  # noqa: E402

TECH_LEF = "asap7_tech_1x_201209.lef"
BANDS = 10
MARGIN = 4
STRIP = 8
TARGET_WIDTH = 900
TITLE = "Routing demand over track capacity, an estimate from the router's guides"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_directions(path):
    """Preferred direction of each routing layer of the technology LEF."""
    directions = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:1] == ["DIRECTION"]:
                directions[layer] = words[1]
            elif words == ["END", layer]:
                layer = None
    if not directions:
        raise CheckError(f"{path}: no layer directions")
    return directions


def read_guides(path):
    """Boxes of each net by layer, in DEF units."""
    nets = {}
    name = None
    boxes = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if boxes is None and name is None and len(words) == 1 and words[0] not in "()":
                name = words[0]
            elif boxes is None and name is not None and words == ["("]:
                boxes = []
            elif boxes is not None and words == [")"]:
                if name in nets:
                    raise CheckError(f"{path}:{number}: {name} is guided twice")
                nets[name] = boxes
                name = None
                boxes = None
            elif boxes is not None and len(words) == 5:
                try:
                    x0, y0, x1, y1 = (int(word) for word in words[:4])
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed box: {line.strip()}")
                if x1 <= x0 or y1 <= y0:
                    raise CheckError(f"{path}:{number}: empty box: {line.strip()}")
                boxes.append((x0, y0, x1, y1, words[4]))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if name is not None or boxes is not None:
        raise CheckError(f"{path}: ends inside the guides of {name}")
    if not nets:
        raise CheckError(f"{path}: no guides")
    return nets


def special_boxes(text, path):
    """Wire boxes of the supply nets by layer; vias are left out."""
    boxes = {}
    tokens = text.split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "POLYGON":
            raise CheckError(f"{path}: polygons in SPECIALNETS are not read")
        if token == "RECT":
            layer = tokens[index + 1]
            x0, y0, x1, y1 = (int(tokens[i]) for i in (index + 3, index + 4, index + 7, index + 8))
            boxes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 10
            continue
        if token not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            index += 1
            continue
        index += 2 if token == "SHIELD" else 1
        layer = tokens[index]
        half = int(tokens[index + 1]) / 2
        index += 2
        while index < len(tokens) and tokens[index] == "+":
            index += 3
        point = None
        while index < len(tokens) and tokens[index] not in ("NEW", ";", "+"):
            if tokens[index] != "(":
                index += 1
                continue
            end = tokens.index(")", index)
            words = tokens[index + 1:end]
            if len(words) < 2:
                raise CheckError(f"{path}: unparsed point in SPECIALNETS: {' '.join(tokens[index:end + 1])}")
            x = point[0] if words[0] == "*" else int(words[0])
            y = point[1] if words[1] == "*" else int(words[1])
            if point is not None and half > 0:
                if point[1] == y:
                    boxes.setdefault(layer, []).append((min(point[0], x), y - half, max(point[0], x), y + half))
                elif point[0] == x:
                    boxes.setdefault(layer, []).append((x - half, min(point[1], y), x + half, max(point[1], y)))
                else:
                    raise CheckError(f"{path}: diagonal supply wire on {layer} at {x} {y}")
            point = (x, y)
            index = end + 1
    return boxes


def read_def(path):
    """Units, die, tracks by layer and axis, and the supply wires."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not section:
        raise CheckError(f"{path}: no UNITS, DIEAREA or SPECIALNETS")

    tracks = {}
    for line in re.findall(r"^TRACKS .*$", text, re.M):
        match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ((?:\S+ )+);$", line)
        if not match:
            raise CheckError(f"{path}: unparsed tracks: {line}")
        axis, start, count, step, layers = match.groups()
        for layer in layers.split():
            tracks.setdefault((layer, axis), set()).update(int(start) + i * int(step) for i in range(int(count)))
    if not tracks:
        raise CheckError(f"{path}: no TRACKS")
    return int(units.group(1)), [int(value) for value in die.groups()], tracks, special_boxes(section.group(1), path)


# ----------------------------------------------------------------------------
# Grid, demand and capacity
# ----------------------------------------------------------------------------
def guide_step(nets, die):
    """The gcell pitch of the guides: their commonest side, on which every
    edge inside the die must lie."""
    sides = Counter()
    for boxes in nets.values():
        for x0, y0, x1, y1, _ in boxes:
            sides[min(x1 - x0, y1 - y0)] += 1
    step = sides.most_common(1)[0][0]
    for boxes in nets.values():
        for x0, y0, x1, y1, _ in boxes:
            for edge, low, high in ((x0, die[0], die[2]), (x1, die[0], die[2]), (y0, die[1], die[3]),
                                    (y1, die[1], die[3])):
                if edge not in (low, high) and (edge - low) % step:
                    raise CheckError(f"guide edge {edge} is off the {step} grid; give the gcell size")
    return step


def edges(low, high, step):
    """Gcell edges from low to high; the last gcell takes the remainder."""
    count = max(1, (high - low) // step)
    return numpy.array([low + i * step for i in range(count)] + [high])


def demand(nets, columns, rows, die):
    load = {}
    columns = columns.tolist()
    rows = rows.tolist()
    for name, boxes in nets.items():
        covered = {}
        for x0, y0, x1, y1, layer in boxes:
            if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
                raise CheckError(f"guide of {name} on {layer} leaves the die")
            first_column = bisect.bisect_right(columns, x0) - 1
            last_column = bisect.bisect_left(columns, x1)
            first_row = bisect.bisect_right(rows, y0) - 1
            last_row = bisect.bisect_left(rows, y1)
            cells = covered.setdefault(layer, set())
            for row in range(first_row, last_row):
                cells.update((row, column) for column in range(first_column, last_column))
        for layer, cells in covered.items():
            grid = load.setdefault(layer, numpy.zeros((len(rows) - 1, len(columns) - 1), dtype=numpy.int32))
            for row, column in cells:
                grid[row, column] += 1
    return load


def capacity(layer, direction, tracks, wires, columns, rows):
    """Preferred tracks across each gcell that no supply wire takes over
    more than half the gcell."""
    vertical = direction == "VERTICAL"
    across, along = (columns, rows) if vertical else (rows, columns)
    lines = numpy.array(sorted(t for t in tracks.get((layer, "X" if vertical else "Y"), ())
                               if across[0] <= t < across[-1]))
    if lines.size == 0:
        raise CheckError(f"no {'X' if vertical else 'Y'} tracks on {layer}")
    slots = numpy.searchsorted(across, lines, side="right") - 1
    free = numpy.zeros((len(along) - 1, len(across) - 1))
    for slot in slots:
        free[:, slot] += 1

    spans = {}
    for x0, y0, x1, y1 in wires.get(layer, ()):
        low, high, start, stop = (x0, x1, y0, y1) if vertical else (y0, y1, x0, x1)
        for index in range(numpy.searchsorted(lines, low, side="left"), numpy.searchsorted(lines, high, side="right")):
            spans.setdefault(index, []).append((start, stop))
    lengths = numpy.diff(along)
    for index, pieces in spans.items():
        covered = numpy.zeros(len(along) - 1)
        pieces.sort()
        merged = [list(pieces[0])]
        for start, stop in pieces[1:]:
            if start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], stop)
            else:
                merged.append([start, stop])
        for start, stop in merged:
            covered += numpy.clip(numpy.minimum(along[1:], stop) - numpy.maximum(along[:-1], start), 0, None)
        free[covered > lengths / 2, slots[index]] -= 1
    return free if vertical else free.T


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def write_png(path, pixels, palette, text):
    """An indexed PNG; few colours keep it small."""
    height, width = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].astype(numpy.uint8).tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(entry) for entry in palette)))
        handle.write(chunk(b"tEXt", b"Title\x00" + text.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, worst):
    """Gcells in ten-percent bands, white above 100 %, a scale below."""
    black, outline, empty = BANDS + 1, BANDS + 2, BANDS + 3
    palette = [colour((band + 0.5) / BANDS) for band in range(BANDS)]
    palette += [colour(2.0), (0, 0, 0), (160, 160, 160), (60, 60, 60)]

    rows, columns = worst.shape
    zoom = max(1, TARGET_WIDTH // columns)
    width = columns * zoom + 2 * MARGIN
    height = rows * zoom + 3 * MARGIN + STRIP
    pixels = numpy.full((height, width), black, dtype=numpy.uint8)

    bands = numpy.where(numpy.isnan(worst), empty,
                        numpy.where(worst > 1.0, BANDS, numpy.clip((worst * BANDS).astype(int), 0, BANDS - 1)))
    picture = numpy.repeat(numpy.repeat(bands[::-1], zoom, axis=0), zoom, axis=1)
    pixels[MARGIN:MARGIN + rows * zoom, MARGIN:MARGIN + columns * zoom] = picture
    pixels[MARGIN - 1, MARGIN - 1:MARGIN + columns * zoom + 1] = outline
    pixels[MARGIN + rows * zoom, MARGIN - 1:MARGIN + columns * zoom + 1] = outline
    pixels[MARGIN - 1:MARGIN + rows * zoom + 1, MARGIN - 1] = outline
    pixels[MARGIN - 1:MARGIN + rows * zoom + 1, MARGIN + columns * zoom] = outline

    # Scale from 0 to 125 %, with a tick at 100 %
    top = 2 * MARGIN + rows * zoom
    span = columns * zoom
    for offset in range(span):
        share = 1.25 * offset / span
        pixels[top:top + STRIP, MARGIN + offset] = BANDS if share > 1.0 else min(int(share * BANDS), BANDS - 1)
    tick = MARGIN + int(span / 1.25)
    pixels[top - 2:top + STRIP + 2, tick - 1:tick + 1] = outline
    write_png(path, pixels, palette, TITLE)
    return width, height


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef")
    parser.add_argument("--gcell", type=float)
    parser.add_argument("--summary")
    parser.add_argument("out")
    arguments = parser.parse_args()

    try:
        tech = arguments.tech_lef or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", TECH_LEF)
        directions = read_directions(tech)
        units, die, tracks, wires = read_def(arguments.def_file)
        nets = read_guides(arguments.guide)
        step = round(arguments.gcell * units) if arguments.gcell else guide_step(nets, die)
        if step <= 0:
            raise CheckError(f"gcell of {step} DEF units")
        columns = edges(die[0], die[2], step)
        rows = edges(die[1], die[3], step)
        load = demand(nets, columns, rows, die)
        unknown = sorted(layer for layer in load if layer not in directions)
        if unknown:
            raise CheckError(f"guides on {' '.join(unknown)}, which the technology LEF does not route")
        layers = sorted(load, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
        free = {layer: capacity(layer, directions[layer], tracks, wires, columns, rows) for layer in layers}
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL congestion map: {error}")
        return 2
    except KeyError as error:
        print(f"FAIL congestion map: {error.args[0]} is not set")
        return 2

    ratios = {}
    for layer in layers:
        with numpy.errstate(divide="ignore", invalid="ignore"):
            ratio = load[layer] / free[layer]
        ratio[(free[layer] <= 0) & (load[layer] == 0)] = 0.0
        ratios[layer] = ratio
    worst = numpy.max(numpy.stack([ratios[layer] for layer in layers]), axis=0)
    blocked = numpy.all(numpy.stack([free[layer] <= 0 for layer in layers]), axis=0)
    worst[blocked & (worst == 0)] = numpy.nan

    lines = [TITLE,
             f"{arguments.guide}: {len(nets)} nets; {arguments.def_file}",
             f"gcells {len(columns) - 1} x {len(rows) - 1} of {step / units:.3f} um",
             "",
             f"{'layer':6} {'dir':4} {'capacity':>9} {'demand':>8} {'usage':>7} {'over':>6}  worst gcell"]
    for layer in layers:
        total = free[layer].sum()
        used = load[layer].sum()
        if total <= 0:
            raise SystemExit(f"FAIL congestion map: {layer} carries guides but has no free track")
        over = int((ratios[layer] > 1.0).sum())
        row, column = numpy.unravel_index(numpy.argmax(ratios[layer]), ratios[layer].shape)
        x = (columns[column] + columns[column + 1]) / 2 / units
        y = (rows[row] + rows[row + 1]) / 2 / units
        lines.append(f"{layer:6} {directions[layer][0]:4} {total:9.0f} {used:8d} {used / total:7.1%} {over:6d}  "
                     f"{ratios[layer][row, column]:.0%} ({load[layer][row, column]} of "
                     f"{free[layer][row, column]:.0f}) at {x:.2f} {y:.2f} um")
    over = int((worst > 1.0).sum())
    lines.append(f"{'any':6} {'':4} {'':9} {'':8} {'':7} {over:6d}  of {worst.size} gcells over 100 % on some layer")

    width, height = draw(arguments.out, worst)
    lines.append(f"wrote {arguments.out} ({width} x {height} px, {os.path.getsize(arguments.out)} bytes)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
