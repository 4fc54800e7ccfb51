#!/usr/bin/env python3
# ============================================================================
# abstract_clearance_wire.py - top wire through a slice's edge band
# ============================================================================
"""usage: abstract_clearance_wire.py TOP.def OUT.def

Copies the top's DEF with one more net, an M3 wire from the edge of
u_slice0 up into its edge band beside out_clip's driver, where the hold
moves the slice's own wire."""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
placed = re.search(r"-\s+u_slice0\s+ctn_slice\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", text)
nets = re.search(r"\nNETS (\d+) ;", text)
if not placed or not nets:
    raise SystemExit("abstract_clearance_wire: no u_slice0 at N or no NETS section")
x, y = int(placed.group(1)) + 52470, int(placed.group(2))
wire = f"\n    - fault_band_wire + ROUTED M3 ( {x} {y} ) ( * {y + 900} ) + USE SIGNAL ;"
text = text.replace(nets.group(0), f"\nNETS {int(nets.group(1)) + 1} ;" + wire, 1)
open(target, "w").write(text)
print(f"abstract_clearance_wire: M3 wire at x = {x / 1000:.3f} um from y = {y / 1000:.3f} um")
