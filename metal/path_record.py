#!/usr/bin/env python3
# ============================================================================
# path_record.py - sign-off slack of the hold's endpoints
# ============================================================================
"""usage: path_record.py LABEL SIGNOFF_DIR [LABEL SIGNOFF_DIR]...

Reads the endpoint slacks that a slice's sign-off run wrote for the
functional mode, setup at SS and hold at FF, and prints the worst of each
lane's variance_next_l7 and L7 flag endpoints with the path's startpoint."""

import csv
import os
import re
import sys

GROUPS = [("variance_next_l7", r"u_lane\.variance_next_l7\["), ("L7 flag", r"u_lane\.clipped_l7\$")]
CHECKS = [("setup", "SS", "max"), ("hold", "FF", "min")]


def endpoints(path, delay):
    if not os.path.isfile(path):
        raise SystemExit(f"path_record: {path} is missing")
    rows = []
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row and row[0] == "slack" and row[1] == delay:
                if len(row) < 7:
                    raise SystemExit(f"path_record: unread slack row in {path}: {row}")
                rows.append((float(row[4]), row[5], row[6]))
    if not rows:
        raise SystemExit(f"path_record: no {delay} slack rows in {path}")
    return rows


def main():
    pairs = sys.argv[1:]
    if not pairs or len(pairs) % 2:
        raise SystemExit(__doc__)
    print(f"{'run':12s} {'check':6s} {'lane':4s} {'endpoint':17s} {'slack ps':>9s}  startpoint")
    for label, folder in zip(pairs[::2], pairs[1::2]):
        for check, corner, delay in CHECKS:
            rows = endpoints(os.path.join(folder, "timing", "func", corner, "sta.tsv"), delay)
            for lane in (0, 1):
                for name, pattern in GROUPS:
                    found = [row for row in rows if re.search(rf"gen_lane\[{lane}\]\.{pattern}", row[1])]
                    if not found:
                        raise SystemExit(f"path_record: no {name} endpoint of lane {lane} in {folder}")
                    slack, _, start = min(found)
                    print(f"{label:12s} {check:6s} {lane:<4d} {name:17s} {slack * 1000:9.1f}  {start}")


if __name__ == "__main__":
    main()
