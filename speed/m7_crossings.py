#!/usr/bin/env python3
# ============================================================================
# m7_crossings.py - M7 signal nets and supply straps over the slices
# ============================================================================
"""usage: m7_crossings.py FINAL.def INSTANCE...

For each slice instance, the M7 signal nets that cross it, the x span that
they take, and the M7 supply straps inside and outside that span."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+ctn_slice\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", components):
        places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not places:
        raise SystemExit(f"{sys.argv[1]}: no ctn_slice instance")
    width, height = 174.312, 75.87

    def segments(section, special):
        found = []
        for entry in re.split(r"\n\s*-\s+", section)[1:]:
            name = entry.split()[0]
            pattern = (r"M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\*|\d+)\s+(\*|\d+)\s*\)"
                       if special else
                       r"(?:ROUTED|NEW)\s+M7\s+(?:\d+\s+)?\(\s*(\d+)\s+(\d+)(?:\s+\d+)?\s*\)\s*\(\s*(\*|\d+)\s+(\*|\d+)")
            for match in re.finditer(pattern, entry):
                groups = match.groups()[1:] if special else match.groups()
                x, y = int(groups[0]) / units, int(groups[1]) / units
                y_end = y if groups[3] == "*" else int(groups[3]) / units
                found.append((name, x, min(y, y_end), max(y, y_end)))
        return found

    signals = segments(text.split("\nNETS", 1)[1].split("END NETS", 1)[0], False)
    straps = segments(text.split("\nSPECIALNETS", 1)[1].split("END SPECIALNETS", 1)[0], True)
    print(f"{'instance':10} {'nets':>5} {'span (um)':>17} {'straps in span':>15} {'straps outside':>15}")
    for name in sys.argv[2:]:
        if name not in places:
            raise SystemExit(f"no slice instance {name} in {sys.argv[1]}")
        left, bottom = places[name]

        def inside(segment):
            _, x, y0, y1 = segment
            return left < x < left + width and y0 < bottom + height - 1 and y1 > bottom + 1

        crossing = [segment for segment in signals if inside(segment)]
        nets = {segment[0] for segment in crossing}
        over = {round(segment[1], 3) for segment in straps if inside(segment)}
        if nets:
            low, high = min(segment[1] for segment in crossing), max(segment[1] for segment in crossing)
            within = len([x for x in over if low - 1 <= x <= high + 1])
            span = f"{low:7.3f} - {high:7.3f}"
        else:
            within, span = 0, "none"
        print(f"{name:10} {len(nets):5d} {span:>17} {within:15d} {len(over) - within:15d}")


if __name__ == "__main__":
    main()
