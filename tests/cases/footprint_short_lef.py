#!/usr/bin/env python3
# ============================================================================
# footprint_short_lef.py - slice view 43 rows shorter
# ============================================================================
"""usage: footprint_short_lef.py SLICE.lef OUT.lef

Copies the slice's abstract with its height cut by 43 rows (11.61 um), the
size of a shortened derivative of the slice. Only the SIZE changes."""

import re
import sys

CUT_UM = 43 * 0.27


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    def shorten(match):
        return f"{match.group(1)}{float(match.group(2)) - CUT_UM:.3f} ;"

    text, count = re.subn(r"^(\s*SIZE \S+ BY )(\S+) ;", shorten, text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{source} has {count} SIZE lines")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"cut {CUT_UM:.2f} um from the height in {target}")


if __name__ == "__main__":
    main()
