#!/usr/bin/env python3
# ============================================================================
# floorplan_pair_gap.py - placed DEF with the last pair gap 0.432 um wide
# ============================================================================
"""usage: floorplan_pair_gap.py PLACED.def OUT.def

Copies the DEF with the easternmost register file moved 0.432 um east, a
step of the grid and the track phase, so that its pair gap alone widens.
Its tie stays inside the wider gap."""

import re
import sys

SHIFT_UM = 0.432

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
places = re.findall(r"^\s*- (\S+) fakeregfile_128x64 \+ FIXED \( (-?\d+) ", text, re.M)
if not places:
    raise SystemExit(f"{source}: no fixed register file")
name = max(places, key=lambda place: int(place[1]))[0]

place = re.compile(rf"^(\s*- {re.escape(name)} fakeregfile_128x64 \+ FIXED \( )(-?\d+)", re.M)
text = place.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + round(SHIFT_UM * units)}", text, count=1)
with open(target, "w") as handle:
    handle.write(text)
print(f"{name} moved {SHIFT_UM} um east")
