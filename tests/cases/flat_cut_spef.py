#!/usr/bin/env python3
# ============================================================================
# flat_cut_spef.py - SPEF copy that lacks the parasitics of some nets
# ============================================================================

import re
import sys

DROPPED = 50


def main():
    if len(sys.argv) != 3:
        print("usage: flat_cut_spef.py IN.spef OUT.spef")
        return 2
    source, out = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Inner nets with resistors lose their whole record. A port net would
    # keep the part that the level above describes.
    nets = list(re.finditer(r"^\*D_NET .*?^\*END\n", text, re.S | re.M))
    wired = [match for match in nets if "*RES" in match.group(0) and "\n*P " not in match.group(0)][:DROPPED]
    if len(wired) < DROPPED:
        print(f"{source} has {len(wired)} nets with resistors, fewer than {DROPPED}")
        return 1
    for match in reversed(wired):
        text = text[:match.start()] + text[match.end():]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"dropped {DROPPED} of {len(nets)} nets in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
