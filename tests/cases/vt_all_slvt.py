#!/usr/bin/env python3
# ============================================================================
# vt_all_slvt.py - layout or netlist copy with every logic cell SLVT
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: vt_all_slvt.py IN OUT")
        return 2
    source, out = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    # Taps and fill keep their flavour, as the check leaves them out anyway.
    pattern = re.compile(r"\b(?!TAPCELL|FILLER|DECAP)(\w+_ASAP7_75t)_(R|L)\b")
    text, renamed = pattern.subn(r"\1_SL", text)
    if renamed == 0:
        print(f"no RVT or LVT cell in {source}")
        return 1
    with open(out, "w") as handle:
        handle.write(text)
    print(f"renamed {renamed} cells to SLVT in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
