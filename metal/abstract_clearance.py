#!/usr/bin/env python3
# ============================================================================
# abstract_clearance.py - top wires beside a changed slice abstract
# ============================================================================
"""usage: abstract_clearance.py OLD.lef NEW.lef TOP.def CELL CLEARANCE_UM REPORT

Finds the rectangles of CELL's abstract that differ between two LEF files,
places them at every instance of CELL in the top's DEF, and lists each top
wire, via or patch that lies within CLEARANCE_UM of one of them on the same
layer. The check fails on any such shape, and on any line that it cannot
read."""

import re
import sys

ORIENTATIONS = ("N", "S", "FN", "FS")
VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"),
              "VIA45": ("M4", "M5"), "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7")}
HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}


def lef_shapes(path, cell):
    """Size and {(layer, rect)} of a macro's pins and obstructions, in nm."""
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"abstract_clearance: no macro {cell} in {path}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise SystemExit(f"abstract_clearance: {path} gives no size of {cell}")
    shapes = set()
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) < 6:
                raise SystemExit(f"abstract_clearance: unread line in {path}: {line.strip()}")
            numbers = [round(float(value) * 1000) for value in words[1:5]]
            shapes.add((layer, tuple(numbers)))
    width, height = (round(float(value) * 1000) for value in size.groups())
    return (width, height), shapes


def placed(rect, origin, orientation, size):
    """A cell's rectangle in the top's coordinates."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orientation in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orientation in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]


def instances(text, cell):
    found = re.findall(rf"-\s+(\S+)\s+{re.escape(cell)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       text)
    if not found:
        raise SystemExit(f"abstract_clearance: the DEF places no {cell}")
    for name, x, y, orientation in found:
        if orientation not in ORIENTATIONS:
            raise SystemExit(f"abstract_clearance: {name} has orientation {orientation}")
    return [(name, (int(x), int(y)), orientation) for name, x, y, orientation in found]


def top_shapes(text):
    """(net, layer, rect) of every routed wire, via and patch, in nm."""
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        raise SystemExit("abstract_clearance: the DEF has no NETS section")
    shapes = []
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        net = block.split()[0]
        for segment in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)|\bNEW\b", block)[1:]:
            segment = segment.split("+ USE")[0].split(";")[0]
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            half = HALF_WIDTH.get(layer)
            if half is None:
                raise SystemExit(f"abstract_clearance: net {net} is routed on {layer}")
            points = []
            last_x = last_y = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", re.sub(r"RECT\s*\([^)]*\)", "", segment)):
                last_x = last_x if x == "*" else int(x)
                last_y = last_y if y == "*" else int(y)
                points.append((last_x, last_y))
            if not points:
                raise SystemExit(f"abstract_clearance: unread segment of {net}: {segment.strip()[:60]}")
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            rect = (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
            patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", segment)
            if patch:
                dx0, dy0, dx1, dy1 = (int(value) for value in patch.groups())
                rect = (xs[0] + dx0, ys[0] + dy0, xs[0] + dx1, ys[0] + dy1)
            shapes.append((net, layer, rect))
            via = words[-1] if not words[-1].startswith(("(", ")")) else None
            if via and via.startswith("VIA"):
                for via_layer in VIA_LAYERS.get(via[:5], ()):
                    shapes.append((net, via_layer, rect))
    if not shapes:
        raise SystemExit("abstract_clearance: the DEF has no routed shapes")
    return shapes


def near(a, b, clearance):
    return a[0] - clearance < b[2] and b[0] - clearance < a[2] and a[1] - clearance < b[3] and b[1] - clearance < a[3]


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    old_lef, new_lef, top_def, cell, clearance, report = sys.argv[1:]
    clearance = round(float(clearance) * 1000)
    old_size, old = lef_shapes(old_lef, cell)
    new_size, new = lef_shapes(new_lef, cell)
    if old_size != new_size:
        raise SystemExit(f"abstract_clearance: {cell} changed size from {old_size} to {new_size}")
    changed = sorted(old ^ new)
    text = open(top_def).read()
    cells = instances(text, cell)
    wires = top_shapes(text)

    lines = [f"{cell}: {len(old - new)} rectangles removed and {len(new - old)} added of {len(new)}"]
    for layer, rect in changed:
        lines.append(f"  {'added  ' if (layer, rect) in new else 'removed'} {layer} "
                     + " ".join(f"{value / 1000:.3f}" for value in rect))
    conflicts = 0
    for name, origin, orientation in cells:
        for layer, rect in changed:
            box = placed(rect, origin, orientation, new_size)
            for net, wire_layer, wire in wires:
                if wire_layer == layer and near(box, wire, clearance):
                    conflicts += 1
                    lines.append(f"  {name}: top net {net} on {layer} within {clearance} nm of a changed shape")
    lines.append(f"{len(cells)} instances, {len(wires)} top shapes read, {conflicts} within {clearance} nm")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if conflicts else 0


if __name__ == "__main__":
    sys.exit(main())
