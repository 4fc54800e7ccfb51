#!/usr/bin/env python3
# ============================================================================
# vt_share.py - cells of each level by threshold flavour
# ============================================================================

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class CheckError(Exception):
    pass


def def_masters(path):
    """Master of every component of a DEF."""
    masters = []
    inside = False
    declared = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            elif inside and words[0] == "END" and words[1:] == ["COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise CheckError(f"{path}:{number}: unparsed component: {line.rstrip()}")
                masters.append(words[2])
    if declared is None or inside:
        raise CheckError(f"{path}: no complete COMPONENTS section")
    if declared != len(masters):
        raise CheckError(f"{path}: {len(masters)} components for the {declared} declared")
    return masters


def netlist_masters(path):
    """Master of every instance of a netlist's single module."""
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, not one")
    return [master for master, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
            if master not in KEYWORDS]


def count(path):
    masters = def_masters(path) if path.endswith(".def") else netlist_masters(path)
    counts = {flavour: 0 for flavour in FLAVOURS}
    macros = 0
    physical = 0
    for master in masters:
        match = CELL.match(master)
        if match is None:
            macros += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[match.group(2)] += 1
    return counts, macros, physical


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level")
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share of a level's cells")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE", help="a level's netlist or DEF")
    arguments = parser.parse_args()

    failed = 0
    print(f"{'level':12} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'cells':>7} {'macros':>7} {'taps, fill':>10} "
          f"{'SLVT share':>11}  verdict")
    for item in arguments.levels:
        level, _, path = item.partition("=")
        try:
            if not path:
                raise CheckError(f"{item} is not LEVEL=FILE")
            counts, macros, physical = count(path)
            cells = sum(counts.values())
            if cells == 0:
                raise CheckError(f"{path} holds no standard cell")
        except (CheckError, OSError, ValueError) as error:
            print(f"{level:12} FAIL {error}")
            failed += 1
            continue
        share = counts["SL"] / cells
        verdict = "PASS" if share <= arguments.max else "FAIL"
        failed += verdict == "FAIL"
        print(f"{level:12} {counts['R']:>7} {counts['L']:>7} {counts['SL']:>7} {cells:>7} {macros:>7} {physical:>10} "
              f"{share:>11.1%}  {verdict}")
    print(f"SLVT share at most {arguments.max:.0%} of each level's cells: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
