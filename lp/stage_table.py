#!/usr/bin/env python3
# ============================================================================
# stage_table.py - macro clock and loop figures of two levels by stage
# ============================================================================
"""usage: stage_table.py LEVEL RELEASE_REPORT... --base BASE_REPORT...

Each report is one stage's output of lp/paths.tcl, given as STAGE=PATH.
Prints one reStructuredText table a level, with the release's figure and
release 1.4's beside it for every line that both reports hold."""

import argparse
import re
import sys


def read(path):
    figures = {}
    for line in open(path):
        match = re.match(r"(.*?)\s+(slow|fast|-)\s+(.*)$", line.rstrip("\n"))
        if not match:
            raise SystemExit(f"stage_table: unparsed line in {path}: {line!r}")
        name, corner, value = match.groups()
        figures[(name.strip(), corner)] = value.strip()
    if not figures:
        raise SystemExit(f"stage_table: {path} is empty")
    return figures


def pairs(items):
    result = []
    for item in items:
        stage, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"stage_table: {item} is not STAGE=PATH")
        result.append((stage, read(path)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("release", nargs="+")
    parser.add_argument("--base", nargs="+", required=True)
    args = parser.parse_args()

    release = pairs(args.release)
    base = dict(pairs(args.base))
    rows = []
    for stage, figures in release:
        for (name, corner), value in figures.items():
            if name.startswith(("macros with", "gate to")) and stage != release[0][0]:
                continue
            before = base.get(stage, {}).get((name, corner), "")
            rows.append((stage, name + ("" if corner == "-" else f", {corner}"), value, before))
    widths = [max(len(row[i]) for row in rows + [("Stage", "Figure", args.level, "release 1.4")])
              for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("Stage", "Figure", args.level, "release 1.4"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
