#!/usr/bin/env python3
# ============================================================================
# band_crowded.py - placed slice with the east band folded west
# ============================================================================
"""usage: band_crowded.py PLACED.def OUT.def

Copies the DEF with every standard cell of the east half of the band moved
half the die width west, on top of the west lane's cells, so that the west
band holds the cells of both."""

import re
import sys

CELL = re.compile(r"^(\s*- \S+ \S+_ASAP7_75t_(?:R|L|SL) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)",
                  re.M)


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \) ;", text, re.M)
    rows = {int(y) for y in re.findall(r"fakeram_256x64 \+ FIXED \( -?\d+ (-?\d+) \)", text)}
    if not die or len(rows) != 1:
        raise SystemExit(f"{source}: no DIEAREA or no single SRAM row")
    shift = (int(die.group(2)) - int(die.group(1))) // 2
    row = rows.pop()

    moved = 0

    def fold(match):
        nonlocal moved
        x, y = int(match.group(2)), int(match.group(3))
        if x < shift or y >= row:
            return match.group(0)
        moved += 1
        return f"{match.group(1)}{x - shift} {y}"

    text = CELL.sub(fold, text)
    if moved == 0:
        raise SystemExit(f"{source}: no cell in the east band")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"moved {moved} cells {shift / 1000:.3f} um west in {target}")


if __name__ == "__main__":
    main()
