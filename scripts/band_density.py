#!/usr/bin/env python3
# ============================================================================
# band_density.py - cell density of each lane's band and pair gap
# ============================================================================
"""usage: band_density.py --level NAME --def PLACED.def [--lef FILE]... [--max DENSITY] [--out REPORT.txt]

Measures the standard-cell density of the slice's regions: each lane's half
of the band between the south edge and the SRAM row's keep-out, and the gap
between the keep-outs of each facing SRAM pair, from the row up to the north
edge. Cells and taps count by their overlap with a region, fill and decap
cells not at all. A lane's own instances, by name, should stand in its own
half. With a maximum, a lane band denser than it fails."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import settings  # noqa: E402
from floorplan_figures import FILL, KIT_LEFS, CheckError, footprint, read_def, read_lef  # noqa: E402

TOLERANCE = 1e-6

# Lane 0 owns banks 0-3 and the west half, lane 1 banks 4-7 and the east half.
OWNERS = (
    re.compile(r"(u_banks\.)?gen_lane\[0\]\.|u_banks\.u_bank[0-3]\.|spare_[a-z]+_lane0(_|$)"),
    re.compile(r"(u_banks\.)?gen_lane\[1\]\.|u_banks\.u_bank[4-7]\.|spare_[a-z]+_lane1(_|$)"),
)


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
def regions(config, die, components, sizes):
    """Lane bands west to east, then the pair gaps west to east."""
    width = float(config["die_width"])
    height = float(config["die_height"])
    if abs(die[2] - die[0] - width) > TOLERANCE or abs(die[3] - die[1] - height) > TOLERANCE:
        raise CheckError(f"die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                         f"the level sets {width:.3f} x {height:.3f}")
    halo = float(config["macro_halo"])
    master = config["macro_master"]
    orients = settings.split_list(config["macro_orients"])

    macros = sorted((footprint(component, sizes) for component in components if component[1] == master),
                    key=lambda box: box[0])
    if len(macros) != len(orients):
        raise CheckError(f"{len(macros)} instances of {master} for the {len(orients)} that the level places")
    bottoms = {round(box[1], 6) for box in macros}
    if len(bottoms) != 1:
        raise CheckError(f"{master} stands in {len(bottoms)} rows")
    row = macros[0][1]
    band_top = row - halo
    if band_top <= die[1]:
        raise CheckError(f"the SRAM row at {row:.3f} um leaves no band")

    middle = (die[0] + die[2]) / 2
    found = [("lane 0 band", (die[0], die[1], middle, band_top)),
             ("lane 1 band", (middle, die[1], die[2], band_top))]
    for index, (west, east) in enumerate(zip(macros[0::2], macros[1::2])):
        box = (west[2] + halo, row, east[0] - halo, die[3])
        if box[2] <= box[0]:
            raise CheckError(f"pair {index} leaves no gap between its keep-outs")
        found.append((f"pair {index} gap", box))
    return found


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def measure(config, die, components, sizes, cells):
    areas = regions(config, die, components, sizes)
    used = {name: 0.0 for name, _ in areas}
    counts = {name: 0 for name, _ in areas}
    elsewhere = 0.0
    total = 0.0
    for component in components:
        if component[1] not in cells or FILL.match(component[1]):
            continue
        box = footprint(component, sizes)
        area = (box[2] - box[0]) * (box[3] - box[1])
        total += area
        share = 0.0
        for name, region in areas:
            part = overlap(box, region)
            if part > 0:
                used[name] += part
                counts[name] += 1
                share += part
        elsewhere += area - share
    if total == 0:
        raise CheckError("no standard cells placed")

    lines = [f"{'region':12} {'x0':>8} {'y0':>7} {'x1':>8} {'y1':>7} {'area um2':>9} {'cells um2':>9} "
             f"{'density':>7} {'cells':>6}"]
    densities = {}
    for name, box in areas:
        area = (box[2] - box[0]) * (box[3] - box[1])
        densities[name] = used[name] / area
        lines.append(f"{name:12} {box[0]:8.3f} {box[1]:7.3f} {box[2]:8.3f} {box[3]:7.3f} {area:9.1f} "
                     f"{used[name]:9.1f} {densities[name]:7.3f} {counts[name]:6}")
    lines.append(f"{'elsewhere':12} {'':42} {elsewhere:9.1f}")
    lines.append(f"{'all':12} {'':42} {total:9.1f}")
    lines.append("")

    middle = (die[0] + die[2]) / 2
    for lane, owner in enumerate(OWNERS):
        own = [component for component in components
               if owner.match(component[0].replace("\\", "")) and not FILL.match(component[1])]
        if not own:
            raise CheckError(f"no instance belongs to lane {lane}")
        outside = 0
        for component in own:
            box = footprint(component, sizes)
            centre = (box[0] + box[2]) / 2
            if (centre >= middle) if lane == 0 else (centre < middle):
                outside += 1
        half = "west" if lane == 0 else "east"
        lines.append(f"lane {lane}: {outside} of its {len(own)} instances lie outside the {half} half")
    return lines, densities


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max", type=float)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    try:
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        cells = read_lef([os.path.join(kit, name) for name in KIT_LEFS])
        sizes = dict(cells)
        sizes.update(read_lef(arguments.lef or os.environ.get("MACRO_LEFS", "").split()))
        config = settings.level(arguments.level)
        die, _, components = read_def(arguments.def_file)
        unknown = sorted({component[1] for component in components} - set(sizes))
        if unknown:
            raise CheckError(f"no LEF view of {' '.join(unknown)}")
        lines, densities = measure(config, die, components, sizes, cells)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL band density: {error}")
        return 2
    except KeyError as error:
        print(f"FAIL band density: {error.args[0]} is not set")
        return 2

    lines.insert(0, f"{arguments.level} band density, {arguments.def_file}")
    failed = False
    if arguments.max is not None:
        lines.append("")
        for name in ("lane 0 band", "lane 1 band"):
            verdict = "PASS" if densities[name] <= arguments.max + TOLERANCE else "FAIL"
            failed |= verdict == "FAIL"
            lines.append(f"{verdict} {name} density {densities[name]:.3f}, at most {arguments.max:.2f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
