#!/usr/bin/env python3
# ============================================================================
# floorplan_tie_placed.py - placed DEF with one write-mask tie not fixed
# ============================================================================
"""usage: floorplan_tie_placed.py PLACED.def OUT.def

Copies the DEF with the tie cell of the first register file's write masks
PLACED instead of FIXED, so that a repair could move it."""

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

changed, count = re.subn(rf"^(\s*- {re.escape(tie)} \S+ (?:\+ SOURCE \S+ )?\+ )FIXED", r"\1PLACED",
                         text, count=1, flags=re.M)
if count != 1:
    raise SystemExit(f"{source}: {tie} is not FIXED")
with open(target, "w") as handle:
    handle.write(changed)
print(f"{tie} is PLACED")
