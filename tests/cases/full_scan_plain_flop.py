#!/usr/bin/env python3
# ============================================================================
# full_scan_plain_flop.py - layout copy with one flop that carries logic
# made a plain flop under a spare's name
# ============================================================================
"""usage: full_scan_plain_flop.py IN.def OUT.def

The first scan flop of the DEF becomes a DFFHQNx1 named spare_flop_fault:
its clock, data and output nets stay, its scan input and enable are cut. The
full-scan check must fail on it for that reason, whatever its name."""

import re
import sys

NEW_NAME = "spare_flop_fault"
PLAIN = "DFFHQNx1_ASAP7_75t_R"


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    source, out = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    component = re.search(r"^(\s*-\s+)(\S+)(\s+)(SDF[HL]x\d_ASAP7_75t_\w+)\b", text, re.M)
    if component is None:
        print(f"no scan flop in {source}")
        return 1
    name = component.group(2)
    start, end = component.span()
    text = text[:start] + component.group(1) + NEW_NAME + component.group(3) + PLAIN + text[end:]

    quoted = re.escape(name)
    text, cut = re.subn(r"\(\s*" + quoted + r"\s+(SI|SE)\s*\)", "", text)
    text, kept = re.subn(r"\(\s*" + quoted + r"\s+(CLK|D|QN)\s*\)", lambda match: f"( {NEW_NAME} {match.group(1)} )",
                         text)
    if cut != 2 or kept < 2:
        print(f"{name}: {cut} scan pins cut and {kept} pins kept, not 2 and at least 2")
        return 1
    with open(out, "w") as handle:
        handle.write(text)
    print(f"{name} is now the plain flop {NEW_NAME} in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
