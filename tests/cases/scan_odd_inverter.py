#!/usr/bin/env python3
# ============================================================================
# scan_odd_inverter.py - placed DEF with one scan inverter made a buffer
# ============================================================================
"""usage: scan_odd_inverter.py PLACED.def OUT.def

Copies the DEF with the first inverter that drives a scan input turned into
a buffer, so that the chain passes one inverter alone."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

nets = text.split("\nNETS", 1)[1].split("END NETS", 1)[0]
driving = None
for entry in re.split(r"\n\s*-\s+", nets):
    members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    if not any(pin == "SI" for _, pin in members):
        continue
    for inst, pin in members:
        if pin == "Y" and re.search(rf"^\s*-\s+{re.escape(inst)}\s+INV", text, re.M):
            driving = inst
            break
    if driving:
        break
if driving is None:
    raise SystemExit(f"{source}: no inverter drives a scan input")

changed, count = re.subn(rf"^(\s*-\s+{re.escape(driving)}\s+)INVx\d+", r"\1BUFx2", text, count=1, flags=re.M)
if count != 1:
    raise SystemExit(f"{source}: {driving} not changed")
with open(target, "w") as handle:
    handle.write(changed)
print(f"{driving} is now a buffer")
