#!/usr/bin/env python3
# ============================================================================
# abstract_trim.py - slivers beside pin windows out of an abstract
# ============================================================================
"""usage: abstract_trim.py TECH.lef IN.lef OUT.lef

The router's abstract merges a pin's metal with a neighbour's wire end and
splits the result into rectangles, and cutting the pin's window leaves a
bridge thinner than the layer's minimum width beside the pin. No wire is
that thin, and the level above meets it as an end-of-line keep-out at the
pin. Obstruction rectangles thinner than their layer's minimum width within
REACH um of a signal pin of that layer are dropped, and each is listed."""

import re
import sys

REACH = 0.1

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def min_widths(path):
    widths = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    if not widths:
        raise SystemExit(f"abstract_trim.py: no layer widths in {path}")
    return widths


def near(box, pin):
    return (box[0] < pin[2] + REACH and pin[0] - REACH < box[2] and
            box[1] < pin[3] + REACH and pin[1] - REACH < box[3])


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    widths = min_widths(sys.argv[1])
    with open(sys.argv[2]) as handle:
        lines = handle.read().splitlines()

    # Signal pin shapes by layer
    pins = {}
    section = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section, supply, shapes = "pin", False, []
        elif words[:1] == ["USE"] and section == "pin":
            supply = words[1] in ("POWER", "GROUND")
        elif words[:1] == ["END"] and section == "pin" and len(words) == 2:
            if not supply:
                for shape_layer, box in shapes:
                    pins.setdefault(shape_layer, []).append(box)
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section == "pin":
            shapes.append((layer, tuple(float(value) for value in match.groups())))
    if not pins:
        raise SystemExit(f"abstract_trim.py: no pin shapes in {sys.argv[2]}")

    # Obstructions
    kept = []
    dropped = []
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
        if match and section == "obs":
            box = tuple(float(value) for value in match.groups())
            thin = min(box[2] - box[0], box[3] - box[1]) < widths.get(layer, 0.0) - 1e-6
            if thin and any(near(box, pin) for pin in pins.get(layer, [])):
                dropped.append((layer, box))
                continue
        kept.append(line)

    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(kept) + "\n")
    for layer, box in dropped:
        print(f"abstract_trim.py: dropped {layer} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}")
    print(f"abstract_trim.py: {len(dropped)} slivers dropped beside pins")


if __name__ == "__main__":
    main()
