#!/usr/bin/env python3
# ============================================================================
# design_periods.py - clock periods of the speed grade's design files
# ============================================================================
"""usage: design_periods.py COPY PERIOD... DESIGN.json...

Sets the period and target of each clock of the copy's design files, in
the order of their clock lists, to the periods given in ns."""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    copy = Path(sys.argv[1])
    periods = []
    names = []
    for word in sys.argv[2:]:
        try:
            periods.append(float(word))
        except ValueError:
            names.append(word)
    if not periods or not names:
        raise SystemExit(__doc__)
    for name in names:
        path = copy / name
        design = json.loads(path.read_text())
        clocks = design["clocks"]
        if len(clocks) > len(periods):
            raise SystemExit(f"design_periods: {path} has {len(clocks)} clocks and {len(periods)} periods")
        for clock, period in zip(clocks, periods):
            clock["period_ns"] = period
            clock["target_ns"] = period
        path.write_text(json.dumps(design, indent=2) + "\n")
        print(f"{path}: " + ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in clocks))


if __name__ == "__main__":
    main()
