#!/usr/bin/env python3
# ============================================================================
# gds_layers.py - layers on which two layouts of one cell differ
# ============================================================================
"""usage: gds_layers.py OLD.gds NEW.gds CELL REPORT

Compares every GDS layer of CELL, flattened, between two layouts and lists
each layer with the area of its difference. The check fails where a layer
below the first metal differs, or where either layout lacks the cell.
Runs in a Python that has the klayout module."""

import sys

import klayout.db as db

# Layer numbers of the kit's GDS map that hold metal or vias, of any
# datatype (drawing, pin, label, net or blockage)
METAL_LAYERS = {18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4",
                45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
                85: "V8", 90: "M9", 95: "V9"}


def regions(path, cell_name):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"gds_layers: no cell {cell_name} in {path}")
    # The regions are read lazily, so the layout is returned with them.
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = db.Region(cell.begin_shapes_rec(index))
    return found, layout


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    old_path, new_path, cell, report = sys.argv[1:]
    old, old_layout = regions(old_path, cell)
    new, new_layout = regions(new_path, cell)
    dbu = old_layout.dbu
    lines = [f"{cell}: {old_path} against {new_path}"]
    base_changed = []
    for key in sorted(set(old) | set(new)):
        empty = db.Region()
        difference = old.get(key, empty) ^ new.get(key, empty)
        if difference.is_empty():
            continue
        name = METAL_LAYERS.get(key[0], "base")
        area = difference.area() * dbu * dbu
        lines.append(f"  layer {key[0]}/{key[1]} ({name}): {difference.count()} shapes, {area:.4f} um2 differ")
        if name == "base":
            base_changed.append(key)
    unchanged = len(set(old) | set(new)) - (len(lines) - 1)
    below = "no layer below M1's vias differs" if not base_changed else \
        f"{len(base_changed)} layers below M1's vias differ"
    lines.append(f"{len(lines) - 1} layers differ, {unchanged} are equal; {below}")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if base_changed else 0


if __name__ == "__main__":
    sys.exit(main())
