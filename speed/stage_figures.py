#!/usr/bin/env python3
# ============================================================================
# stage_figures.py - cells, SLVT share and hold repair by flow stage
# ============================================================================
"""usage: stage_figures.py LEVEL_DIR...

For each level folder, one row for each stage from synthesis to the routed
database: standard cells, SLVT share, the hold buffers that the stage's
repairs inserted (from its logs) and the hold cells that stand in it. A
missing stage file or an unread log fails."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import vt_share  # noqa: E402

STAGES = [
    ("synthesis", "synth.v", []),
    ("placement", "8_detail_place.def", ["8_detail_place"]),
    ("clock tree", "10_tree_repair.def", ["9_clock_tree", "10_1_func", "10_tree_repair"]),
    ("global route", "11_global_route.def", ["11_1_func", "11_global_route"]),
    ("routed", "final.def", ["12_detail_route", "13_fill", "final"]),
]
HOLD = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")


def hold_cells(path):
    if path.endswith(".v"):
        return 0
    with open(path) as handle:
        return sum(1 for line in handle if re.match(r"^\s*-\s+hold\d+\s", line))


def inserted(level_dir, logs):
    total = 0
    for name in logs:
        path = os.path.join(level_dir, "logs", f"{name}.log")
        if not os.path.exists(path):
            raise SystemExit(f"stage_figures: {path} is missing")
        with open(path) as handle:
            total += sum(int(match.group(1)) for match in HOLD.finditer(handle.read()))
    return total


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    print(f"{'level':16} {'stage':13} {'cells':>7} {'SLVT':>7} {'hold inserted':>14} {'hold cells':>11}")
    for level_dir in sys.argv[1:]:
        level = os.path.basename(os.path.normpath(level_dir))
        for stage, name, logs in STAGES:
            path = os.path.join(level_dir, name)
            if not os.path.exists(path):
                raise SystemExit(f"stage_figures: {path} is missing")
            try:
                counts, _, _ = vt_share.count(path)
            except vt_share.CheckError as error:
                raise SystemExit(f"stage_figures: {error}")
            cells = sum(counts.values())
            if cells == 0:
                raise SystemExit(f"stage_figures: {path} holds no standard cell")
            print(f"{level:16} {stage:13} {cells:7d} {counts['SL'] / cells:7.1%} "
                  f"{inserted(level_dir, logs):14d} {hold_cells(path):11d}")


if __name__ == "__main__":
    main()
