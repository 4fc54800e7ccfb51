#!/usr/bin/env python3
# ============================================================================
# drc_windows.py - windows that sampled DRC runs covered together
# ============================================================================
"""usage: drc_windows.py WIDTH HEIGHT COLUMNS ROWS RUN_DIR...

Counts the DRC windows of each sign-off run folder, and of all together, on
a die of WIDTH x HEIGHT um cut into COLUMNS x ROWS windows. A window is
known by the centre of its M5 shapes across and its M6 shapes up, which
cover it from edge to edge. Runs in a Python that has the klayout module."""

import glob
import sys

import klayout.db as db

M5, M6 = 50, 60


def window_of(path, size_x, size_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer in (M5, M6):
        index = layout.find_layer(layer, 0)
        if index is None:
            raise SystemExit(f"drc_windows: {path} has no shapes on {layer}/0")
        boxes.append(db.Region(top.begin_shapes_rec(index)).bbox())
    across = (boxes[0].left + boxes[0].right) / 2 * layout.dbu
    up = (boxes[1].bottom + boxes[1].top) / 2 * layout.dbu
    return int(across // size_x), int(up // size_y)


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    width, height, columns, rows = (float(value) for value in sys.argv[1:5])
    together = set()
    for run in sys.argv[5:]:
        paths = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not paths:
            raise SystemExit(f"drc_windows: no window clips in {run}/drc")
        windows = {window_of(path, width / columns, height / rows) for path in paths}
        if len(windows) != len(paths):
            raise SystemExit(f"drc_windows: {run}: {len(paths)} clips fall in {len(windows)} windows")
        together |= windows
        print(f"{run}: {len(windows)} windows")
    print(f"together: {len(together)} of {int(columns * rows)} windows")


if __name__ == "__main__":
    main()
