#!/usr/bin/env python3
# ============================================================================
# drc_windows.py - windows that sampled DRC runs covered together
# ============================================================================
"""usage: drc_windows.py WIDTH HEIGHT COLUMNS ROWS RUN_DIR... [--within X0,Y0,X1,Y1]

Counts the DRC windows of each sign-off run folder, and of all together, on
a die of WIDTH x HEIGHT um cut into COLUMNS x ROWS windows, and with
--within those of the windows that meet a region in um. A window is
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
    arguments = sys.argv[1:]
    region = None
    if "--within" in arguments:
        place = arguments.index("--within")
        region = [float(value) for value in arguments[place + 1].split(",")]
        del arguments[place:place + 2]
        if len(region) != 4:
            raise SystemExit("drc_windows: --within takes X0,Y0,X1,Y1")
    width, height, columns, rows = (float(value) for value in arguments[0:4])
    together = set()
    for run in arguments[4:]:
        paths = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not paths:
            raise SystemExit(f"drc_windows: no window clips in {run}/drc")
        windows = {window_of(path, width / columns, height / rows) for path in paths}
        if len(windows) != len(paths):
            raise SystemExit(f"drc_windows: {run}: {len(paths)} clips fall in {len(windows)} windows")
        together |= windows
        print(f"{run}: {len(windows)} windows")
    print(f"together: {len(together)} of {int(columns * rows)} windows")
    if region:
        size_x, size_y = width / columns, height / rows
        inside = {(column, row) for column in range(int(columns)) for row in range(int(rows))
                  if column * size_x < region[2] and (column + 1) * size_x > region[0]
                  and row * size_y < region[3] and (row + 1) * size_y > region[1]}
        print(f"within {region}: {len(together & inside)} of {len(inside)} windows, missing "
              + " ".join(f"{column},{row}" for column, row in sorted(inside - together)))


if __name__ == "__main__":
    main()
