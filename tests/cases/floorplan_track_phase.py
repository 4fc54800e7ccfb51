#!/usr/bin/env python3
# ============================================================================
# floorplan_track_phase.py - placed DEF with the last pair off the M5 phase
# ============================================================================
"""usage: floorplan_track_phase.py PLACED.def OUT.def

Copies the DEF with the easternmost pair of register files and their
write-mask ties moved 0.108 um east, on the grid but off the others' phase
of 0.432 um. Every pitch of the settings is a multiple of that step, so the
join before the pair widens as well."""

import re
import sys

SHIFT_UM = 0.108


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

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
places = re.findall(r"^\s*- (\S+) fakeregfile_128x64 \+ FIXED \( (-?\d+) ", text, re.M)
pair = [name for name, _ in sorted(places, key=lambda place: int(place[1]))[-2:]]
ties = [tie_of(text, name) for name in pair]
if len(pair) != 2 or None in ties:
    raise SystemExit(f"{source}: no pair of fixed register files with tie cells")

for name in pair + ties:
    place = re.compile(rf"^(\s*- {re.escape(name)} \S+ (?:\+ SOURCE \S+ )?\+ FIXED \( )(-?\d+)", re.M)
    text, count = place.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + round(SHIFT_UM * units)}",
                             text, count=1)
    if count != 1:
        raise SystemExit(f"{source}: {name} is not FIXED")
with open(target, "w") as handle:
    handle.write(text)
print(f"{' and '.join(pair)} moved {SHIFT_UM} um east with their ties")
