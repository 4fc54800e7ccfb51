#!/usr/bin/env python3
# ============================================================================
# abstract.py - pin windows cut out of a block abstract's obstructions
# ============================================================================
"""usage: abstract.py RAW.lef OUT.lef

The router's abstract repeats each pin's own metal, merged with its
neighbours, as an obstruction. The level above then meets an obstruction at
the end of every wire that lands on a pin (an end-of-line keep-out marker at
sign-off). Each signal pin's window, the pin lengthened by END_CLEARANCE um
along its long side and widened by SIDE_CLEARANCE um, is cut out of the
obstructions of its layer."""

import re
import sys

END_CLEARANCE  = 0.1
SIDE_CLEARANCE = 0.03

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def window(pin):
    x0, y0, x1, y1 = pin
    if y1 - y0 >= x1 - x0:
        return (x0 - SIDE_CLEARANCE, y0 - END_CLEARANCE, x1 + SIDE_CLEARANCE, y1 + END_CLEARANCE)
    return (x0 - END_CLEARANCE, y0 - SIDE_CLEARANCE, x1 + END_CLEARANCE, y1 + SIDE_CLEARANCE)


def subtract(box, cut):
    """The parts of box outside cut, as at most four boxes."""
    x0, y0, x1, y1 = box
    c0, d0, c1, d1 = cut
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [box]
    parts = []
    if d0 > y0:
        parts.append((x0, y0, x1, d0))
    if d1 < y1:
        parts.append((x0, d1, x1, y1))
    low, high = max(y0, d0), min(y1, d1)
    if c0 > x0:
        parts.append((x0, low, c0, high))
    if c1 < x1:
        parts.append((c1, low, x1, high))
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as handle:
        lines = handle.read().splitlines()

    # Windows of the signal pins by layer; the supply pins' straps stay
    # under their obstructions.
    windows = {}
    section = None
    layer = None
    shapes = []
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
            supply = False
            shapes = []
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["USE"] and section == "pin":
            supply = words[1] in ("POWER", "GROUND")
        elif words[:1] == ["END"] and section == "pin" and len(words) == 2:
            if not supply:
                for pin_layer, box in shapes:
                    windows.setdefault(pin_layer, []).append(window(box))
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section == "pin":
            shapes.append((layer, tuple(float(value) for value in match.groups()[1:])))
    if not windows:
        raise SystemExit(f"abstract.py: no pin shapes in {sys.argv[1]}")

    # Obstructions
    kept = []
    cut = 0
    section = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words == ["END"] and section == "obs":
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if not match or section != "obs":
            kept.append(line)
            continue
        indent = match.group(1)
        parts = [tuple(float(value) for value in match.groups()[1:])]
        for cut_box in windows.get(layer, []):
            parts = [piece for part in parts for piece in subtract(part, cut_box)]
        if len(parts) != 1 or parts[0] != tuple(float(value) for value in match.groups()[1:]):
            cut += 1
        kept.extend(f"{indent}RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in parts)

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(kept) + "\n")
    pins = sum(map(len, windows.values()))
    print(f"abstract.py: {cut} obstructions cut round {pins} pin shapes")


if __name__ == "__main__":
    main()
