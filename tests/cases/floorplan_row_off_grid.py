#!/usr/bin/env python3
# ============================================================================
# floorplan_row_off_grid.py - placed DEF with the macro row one site east
# ============================================================================
"""usage: floorplan_row_off_grid.py PLACED.def OUT.def

Copies the DEF with every register file and its write-mask tie moved one
site (0.054 um) east. Gaps, joins, phases and ties keep their relations,
and every file leaves the 0.108 um grid."""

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

macros = re.findall(r"^\s*- (\S+) fakeregfile_128x64 ", text, re.M)
ties = [tie_of(text, macro) for macro in macros]
if not macros or None in ties:
    raise SystemExit(f"{source}: no register files, or one without a tie cell")

site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M).group(1))
for name in macros + ties:
    place = re.compile(rf"^(\s*- {re.escape(name)} \S+ (?:\+ SOURCE \S+ )?\+ FIXED \( )(-?\d+)", re.M)
    text, count = place.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + site}", text, count=1)
    if count != 1:
        raise SystemExit(f"{source}: {name} is not FIXED")
with open(target, "w") as handle:
    handle.write(text)
print(f"{len(macros)} register files and their ties moved {site} units east")
