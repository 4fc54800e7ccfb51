#!/usr/bin/env python3
# ============================================================================
# floorplan_figures.py - slice utilization and channels between slices
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import settings  # noqa: E402

KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef"]
FILL = re.compile(r"^(FILLER|DECAP)")
TOLERANCE = 1e-6


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Sizes of the sites and macros of LEF files, in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    if len(words) < 4 or words[2] != "BY":
                        raise CheckError(f"{path}: unparsed size of {name}: {line.strip()}")
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return sizes


def read_def(path):
    """Units, die, rows and components of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise CheckError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = int(units.group(1))

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not match:
            raise CheckError(f"{path}: unparsed row: {line}")
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(across), int(up), int(step_x) / scale))

    components = []
    for item in section.group(2).split(";"):
        item = item.strip()
        if not item:
            continue
        match = re.match(r"- (\S+) (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not match or not place:
            raise CheckError(f"{path}: unplaced or unparsed component: {item[:80]}")
        components.append((match.group(1), match.group(2), int(place.group(1)) / scale,
                           int(place.group(2)) / scale, place.group(3)))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components for the {section.group(1)} declared")
    return [int(value) / scale for value in die.groups()], rows, components


def footprint(component, sizes):
    name, master, x, y, orient = component
    if master not in sizes:
        raise CheckError(f"no LEF size of {master} ({name})")
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def utilization(path, sizes, level):
    """Cells, taps and macros over the core, which the rows and macros span."""
    die, rows, components = read_def(path)
    if not rows:
        raise CheckError(f"{path}: no rows")
    boxes = []
    for site, x, y, across, up, step in rows:
        site_width, site_height = sizes[site]
        boxes.append((x, y, x + across * step, y + up * site_height))
    used = 0.0
    for component in components:
        if FILL.match(component[1]):
            continue
        box = footprint(component, sizes)
        if not component[1].endswith(tuple(f"_ASAP7_75t_{flavour}" for flavour in ("R", "L", "SL"))):
            boxes.append(box)
        used += (box[2] - box[0]) * (box[3] - box[1])
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    area = (core[2] - core[0]) * (core[3] - core[1])
    share = used / area

    config = settings.level(level)
    target = float(config["utilization_target"])
    band = float(config["utilization_band"])
    verdict = "PASS" if abs(share - target) <= band + TOLERANCE else "FAIL"
    print(f"{verdict} {level} utilization {share:.1%}: {used:.1f} um2 of cells, taps and macros over a core of "
          f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, target {target:.0%} +- {band:.0%}")
    return verdict == "PASS"


def channels(path, sizes, block, limit):
    """Gaps between the neighbouring blocks of each row."""
    die, _, components = read_def(path)
    blocks = [(component[0], footprint(component, sizes)) for component in components if component[1] == block]
    if len(blocks) < 2:
        raise CheckError(f"{path}: {len(blocks)} instances of {block}")
    passed = True
    for name, (x0, y0, x1, y1) in blocks:
        if x0 < die[0] - TOLERANCE or y0 < die[1] - TOLERANCE or x1 > die[2] + TOLERANCE or y1 > die[3] + TOLERANCE:
            print(f"FAIL {name} at {x0:.3f} {y0:.3f} to {x1:.3f} {y1:.3f} leaves the die")
            passed = False

    rows = {}
    for name, box in blocks:
        rows.setdefault((box[1], box[3]), []).append((name, box))
    measured = 0
    for (bottom, top), members in sorted(rows.items()):
        members.sort(key=lambda member: member[1][0])
        for (west, west_box), (east, east_box) in zip(members, members[1:]):
            gap = east_box[0] - west_box[2]
            verdict = "PASS" if 0 < gap <= limit + TOLERANCE else "FAIL"
            passed &= verdict == "PASS"
            measured += 1
            print(f"{verdict} channel {west} to {east} at y {bottom:.3f} to {top:.3f}: {gap:.3f} um, "
                  f"at most {limit:.1f}")
    if measured == 0:
        print(f"FAIL no two {block} instances share a row")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description="floorplan figures of both levels")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract")
    parser.add_argument("--max-channel", type=float, required=True, help="widest channel, um")
    parser.add_argument("--slice-level", default="ctn_slice", help="the slice's layout settings")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(kit, name) for name in KIT_LEFS]
    stats_macro = os.environ.get("STATS_MACRO") or "fakeram_256x64"
    lefs += [os.path.join(kit, f"{stats_macro}.lef"), os.path.join(kit, "fakeram7_256x256.lef"),
             arguments.slice_lef]
    try:
        sizes = read_lef(lefs)
        passed = utilization(arguments.slice_def, sizes, arguments.slice_level)
        passed &= channels(arguments.top_def, sizes, "ctn_slice", arguments.max_channel)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL floorplan figures: {error}")
        return 1
    print(f"floorplan figures: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
