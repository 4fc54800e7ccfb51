#!/usr/bin/env python3
# ============================================================================
# endpoint_groups.py - setup endpoints below zero, grouped by register
# ============================================================================
"""usage: endpoint_groups.py SUMMARY [--title TEXT]

Reads a timer's path summary (start point, end point, slack, one path per
endpoint) and prints one row for each group of endpoints, a group being a
register or port bus with its bit index taken off: the number of endpoints,
the worst slack, and the worst path's start point. A line that is neither a
heading nor a path stops the script, as does a summary with no heading."""

import re
import sys
from collections import OrderedDict

PATH = re.compile(r"^(\S+) \((\S+)\)\s+(\S+) \((\S+)\)\s+(-?\d+(?:\.\d+)?)$")


def group_name(point):
    """A pin of a register, or a port, without its bit index and cell pin."""
    name = point.replace("\\", "")
    name = re.sub(r"/[A-Z0-9]+$", "", name)
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    name = re.sub(r"^u_slice\d/", "u_slice*/", name)
    return re.sub(r"\[\d+\]$", "", name)


def parse(path):
    rows = []
    headed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n").strip()
            if not text or set(text) == {"-"}:
                continue
            if text.startswith("Startpoint") and text.endswith("Slack"):
                headed = True
                continue
            if text.startswith("No paths found"):
                headed = True
                continue
            if re.match(r"^\[(INFO|WARNING) [A-Z]+-\d+\]", text):
                continue
            match = PATH.match(text)
            if match:
                rows.append((match.group(1), match.group(3), float(match.group(5))))
                continue
            raise SystemExit(f"{path}:{number}: unparsed line: {text}")
    if not headed:
        raise SystemExit(f"{path}: no path summary heading")
    return rows


def main():
    args = sys.argv[1:]
    if not args or len(args) not in (1, 3):
        raise SystemExit(__doc__)
    title = args[2] if len(args) == 3 and args[1] == "--title" else args[0]
    rows = parse(args[0])
    groups = OrderedDict()
    for start, end, slack in sorted(rows, key=lambda row: row[2]):
        key = group_name(end)
        if key not in groups:
            groups[key] = [0, slack, group_name(start)]
        groups[key][0] += 1
    print(f"# {title}: {len(rows)} endpoints in {len(groups)} groups (ps)")
    print(f"{'slack':>8} {'count':>6}  {'endpoint group':<44} worst start point")
    for key, (count, slack, start) in groups.items():
        print(f"{slack:8.1f} {count:6d}  {key:<44} {start}")


if __name__ == "__main__":
    main()
