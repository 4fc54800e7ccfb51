#!/usr/bin/env python3
# ============================================================================
# check_floorplan_flipped.py - placed DEF with one bank flipped
# ============================================================================
"""usage: check_floorplan_flipped.py PLACED.def OUT.def

Copies the DEF with the first statistics bank turned from MY (FN) to R0 (N),
so that its pins face away from the gap of its pair."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
flipped, count = re.subn(r"(fakeram_256x64 \+ FIXED \( \S+ \S+ \) )FN", r"\1N", text, count=1)
if count != 1:
    raise SystemExit(f"{source}: no bank in MY to flip")
with open(target, "w") as handle:
    handle.write(flipped)
