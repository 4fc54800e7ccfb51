#!/usr/bin/env python3
# ============================================================================
# equivalence_mutant.py - placed netlist with one gate changed
# ============================================================================
"""usage: equivalence_mutant.py NETLIST OUT

Copies the netlist with its first two-input AND turned into an OR."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
mutant, count = re.subn(r"\bAND2x2_ASAP7_75t_(R|L|SL)\b", r"OR2x2_ASAP7_75t_\1", text, count=1)
if count != 1:
    raise SystemExit(f"{source}: no AND2x2 to change")
with open(target, "w") as handle:
    handle.write(mutant)
