#!/usr/bin/env python3
# ============================================================================
# floorplan_tie_gap.py - placed DEF with one write-mask tie out of its gap
# ============================================================================
"""usage: floorplan_tie_gap.py PLACED.def OUT.def

Copies the DEF with the tie cell of the first register file's write masks
moved 40 sites (2.16 um) west in its row. The first file is MY, so that its
tie leaves the pin gap east of it for the span below the file."""

import re
import sys

SHIFT_SITES = 40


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

macro = re.search(r"^\s*- (\S+) fakeregfile_128x64 \+ FIXED \( \S+ \S+ \) FN ", text, re.M)
tie = macro and tie_of(text, macro.group(1))
if tie is None:
    raise SystemExit(f"{source}: no tie cell on the masks of a register file in MY")

site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M).group(1))
place = re.compile(rf"^(\s*- {re.escape(tie)} \S+ (?:\+ SOURCE \S+ )?\+ FIXED \( )(-?\d+)", re.M)
text, count = place.subn(lambda match: f"{match.group(1)}{int(match.group(2)) - SHIFT_SITES * site}", text, count=1)
if count != 1:
    raise SystemExit(f"{source}: {tie} is not FIXED")
with open(target, "w") as handle:
    handle.write(text)
print(f"{tie} moved {SHIFT_SITES} sites west")
