#!/usr/bin/env python3
# ============================================================================
# floorplan_tie_row.py - placed DEF with one write-mask tie a row low
# ============================================================================
"""usage: floorplan_tie_row.py PLACED.def OUT.def

Copies the DEF with the tie cell of the first register file's write masks
moved into the next row down, in that row's orientation."""

import re
import sys


def tie_of(text, macro):
    nets = text.split("\nNETS", 1)[1].split("END NETS", 1)[0]
    for entry in re.split(r"\n\s*-\s+", nets):
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        if (macro, "wmask_in[0]") in members:
            return next((inst for inst, _ in members if inst != macro), None)
    return None


source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

macro = re.search(r"^\s*- (\S+) fakeregfile_128x64 ", text, re.M)
tie = macro and tie_of(text, macro.group(1))
if tie is None:
    raise SystemExit(f"{source}: no tie cell on the first register file's masks")

place = re.compile(rf"^(\s*- {re.escape(tie)} \S+ (?:\+ SOURCE \S+ )?\+ FIXED \( -?\d+ )(-?\d+) \) \S+", re.M)
found = place.search(text)
rows = {int(y): orient for y, orient in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) (\S+) ", text, re.M)}
lower = [y for y in rows if y < int(found.group(2))] if found else []
if not lower:
    raise SystemExit(f"{source}: {tie} is not FIXED or has no row below it")
y = max(lower)
text = place.sub(lambda match: f"{match.group(1)}{y} ) {rows[y]}", text, count=1)
with open(target, "w") as handle:
    handle.write(text)
print(f"{tie} moved to the row at y {y}")
