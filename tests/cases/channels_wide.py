#!/usr/bin/env python3
# ============================================================================
# channels_wide.py - top DEF copy with 2 um wider channels
# ============================================================================

import re
import sys

WIDENING_UM = 2.0
EAST_SLICES = ("u_slice1", "u_slice3")


def main():
    if len(sys.argv) != 3:
        print("usage: channels_wide.py TOP.def OUT.def")
        return 2
    source, out = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    shift = int(WIDENING_UM * scale)

    # The die grows east by the same amount, so the slices stay inside it.
    die = re.compile(r"^(DIEAREA \( -?\d+ -?\d+ \) \( )(-?\d+)", re.M)
    text, count = die.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + shift}", text)
    if count != 1:
        print(f"{source} has {count} DIEAREA lines")
        return 1
    for name in EAST_SLICES:
        place = re.compile(rf"^(\s*- {name} ctn_slice \+ (?:FIXED|PLACED) \( )(-?\d+)", re.M)
        text, count = place.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + shift}", text)
        if count != 1:
            print(f"{source} places {name} {count} times")
            return 1
    with open(out, "w") as handle:
        handle.write(text)
    print(f"moved {' and '.join(EAST_SLICES)} {WIDENING_UM} um east in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
