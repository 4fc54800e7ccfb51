#!/usr/bin/env python3
# ============================================================================
# floorplan_mask_split.py - placed DEF with one write mask off its tie
# ============================================================================
"""usage: floorplan_mask_split.py PLACED.def OUT.def

Copies the DEF with wmask_in[1] of the first register file taken off its
tie cell's net onto a net of its own."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

macro = re.search(r"^\s*- (\S+) fakeregfile_128x64 ", text, re.M)
if macro is None:
    raise SystemExit(f"{source}: no register file")
member = f"( {macro.group(1)} wmask_in[1] )"
text, count = re.subn(re.escape(member) + " ?", "", text)
if count != 1:
    raise SystemExit(f"{source}: {member} appears {count} times")

count = re.search(r"^NETS (\d+) ;\n", text, re.M)
text = (text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;\n    - mask_split {member} + USE SIGNAL ;\n"
        + text[count.end():])
with open(target, "w") as handle:
    handle.write(text)
print(f"{member} is on net mask_split")
