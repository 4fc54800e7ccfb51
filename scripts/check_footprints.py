#!/usr/bin/env python3
# ============================================================================
# check_footprints.py - block footprints of the top against their views
# ============================================================================
"""usage: check_footprints.py --config TOP.toml --slice-config SLICE.toml --def TOP.def [--block NAME] [--halo UM]

Checks that the block view which the top's configuration names is the one
the top was laid out round: its size against the die of the block's own
DEF, and each instance of it in the top DEF against the die edges, the
other instances, the top's rows and components, and the rows along its
spine-facing edge."""

import argparse
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from floorplan_figures import KIT_LEFS, CheckError, footprint, read_def, read_lef  # noqa: E402

TOLERANCE = 1e-6


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def load_toml(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def resolve(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def view_lefs(config, block):
    """The block's LEF and the kit LEFs of the other macros."""
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    block_lef = None
    others = []
    for macro in config.get("macro", []):
        if macro["name"] == block:
            block_lef = resolve(macro["lef"])
        else:
            others.append(resolve(macro["lef"]) if "lef" in macro else os.path.join(kit, f"{macro['name']}.lef"))
    if block_lef is None:
        raise CheckError(f"no [[macro]] named {block}")
    return block_lef, [os.path.join(kit, name) for name in KIT_LEFS] + others


def die_size(path):
    """Width and height of a DEF's die, read from its header."""
    units = die = None
    with open(path) as handle:
        for line in handle:
            units = units or re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            die = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if die or line.startswith(("ROW", "COMPONENTS")):
                break
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA ahead of the rows")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
    return x1 - x0, y1 - y0


def overlaps(first, second):
    return (first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE
            and first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE)


def verdict(name, problems, figures):
    print(f"{'FAIL' if problems else 'PASS'} {name}: {figures}")
    for problem in problems:
        print(f"  {problem}")
    return not problems


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check_size(block_lef, size, slice_def, die):
    problems = []
    if abs(size[0] - die[0]) > TOLERANCE or abs(size[1] - die[1]) > TOLERANCE:
        problems.append(f"the view is {size[0] - die[0]:+.3f} x {size[1] - die[1]:+.3f} um off the block's die")
    return verdict("(a) view size", problems, f"{os.path.relpath(block_lef, ROOT)} {size[0]:.3f} x {size[1]:.3f} um, "
                   f"{os.path.relpath(slice_def, ROOT)} die {die[0]:.3f} x {die[1]:.3f} um")


def check_edges(die, blocks):
    problems = []
    placed = []
    for name, box, north in blocks:
        if box[0] < die[0] - TOLERANCE or box[1] < die[1] - TOLERANCE or box[2] > die[2] + TOLERANCE \
                or box[3] > die[3] + TOLERANCE:
            problems.append(f"{name} at {box[0]:.3f} {box[1]:.3f} to {box[2]:.3f} {box[3]:.3f} leaves the die")
        gap = die[3] - box[3] if north else box[1] - die[1]
        if abs(gap) > TOLERANCE:
            problems.append(f"{name} stands {gap:.3f} um off the {'north' if north else 'south'} edge")
        placed.append(f"{name} {'north' if north else 'south'} {box[1]:.3f} to {box[3]:.3f}")
    return verdict("(b) inside the die and flush", problems, ", ".join(placed))


def check_overlaps(blocks, rows, components, sizes, block):
    problems = []
    for index, (name, box, _) in enumerate(blocks):
        for other, other_box, _ in blocks[index + 1:]:
            if overlaps(box, other_box):
                problems.append(f"{name} overlaps {other}")
    row_count = 0
    for row in rows:
        for name, box, _ in blocks:
            if overlaps(row, box):
                row_count += 1
                if row_count <= 10:
                    problems.append(f"the row at {row[1]:.3f} um, x {row[0]:.3f} to {row[2]:.3f}, crosses {name}")
    component_count = 0
    for component in components:
        if component[1] == block:
            continue
        cell = footprint(component, sizes)
        for name, box, _ in blocks:
            if overlaps(cell, box):
                component_count += 1
                if component_count <= 10:
                    problems.append(f"{component[0]} ({component[1]}) lies on {name}")
    return verdict("(c) no overlaps", problems, f"{len(blocks)} footprints, {len(rows)} rows, "
                   f"{len(components) - len(blocks)} other components, {row_count} rows and "
                   f"{component_count} components on a footprint")


def check_spine_rows(blocks, rows, halo, row_height):
    # The top's rows run the die's width and begin at the first row site
    # clear of each footprint's halo, so every gap lies between the halo and
    # the halo plus one row height (1.08 um in the release). A wider gap
    # means the view is shorter than the footprint the rows were cut round.
    problems = []
    figures = []
    limit = halo + row_height
    for name, box, north in blocks:
        edge = box[1] if north else box[3]
        facing = [row for row in rows if row[0] < box[2] - TOLERANCE and box[0] < row[2] - TOLERANCE
                  and (row[3] <= edge + TOLERANCE if north else row[1] >= edge - TOLERANCE)]
        if not facing:
            problems.append(f"{name} has no row along its spine-facing edge at {edge:.3f} um")
            continue
        nearest = max(row[3] for row in facing) if north else min(row[1] for row in facing)
        gap = edge - nearest if north else nearest - edge
        figures.append(f"{name} {gap:.3f}")
        if not halo - TOLERANCE <= gap <= limit + TOLERANCE:
            problems.append(f"{name}: {gap:.3f} um from its edge at {edge:.3f} to the row at {nearest:.3f}, "
                            f"not {halo:.3f} to {limit:.3f}")
        covered = sorted((row[0], row[2]) for row in facing if abs((row[3] if north else row[1]) - nearest) < TOLERANCE)
        reach = box[0]
        for start, stop in covered:
            if start > reach + TOLERANCE:
                break
            reach = max(reach, stop)
        if reach < box[2] - TOLERANCE:
            problems.append(f"{name}: the row at {nearest:.3f} um stops at x {reach:.3f}, short of {box[2]:.3f}")
    return verdict("(d) rows along the spine-facing edges", problems,
                   f"gaps {', '.join(figures)} um, {halo:.3f} to {limit:.3f} allowed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--slice-config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block", default="ctn_slice")
    parser.add_argument("--halo", type=float, default=1.0)
    arguments = parser.parse_args()

    try:
        block_lef, lefs = view_lefs(load_toml(arguments.config), arguments.block)
        slice_def = resolve(load_toml(arguments.slice_config)["files"]["def"])
        block_sizes = read_lef([block_lef])
        if arguments.block not in block_sizes:
            raise CheckError(f"{block_lef}: no MACRO {arguments.block}")
        sizes = read_lef(lefs)
        sizes[arguments.block] = block_sizes[arguments.block]
        slice_die = die_size(slice_def)
        die, rows, components = read_def(arguments.def_file)
        unknown = sorted({component[1] for component in components} - set(sizes))
        if unknown:
            raise CheckError(f"no LEF view of {' '.join(unknown)}")
        sites = {row[0] for row in rows}
        if not rows or len(sites) != 1:
            raise CheckError(f"{arguments.def_file}: rows of {len(sites)} sites")
        row_height = sizes[sites.pop()][1]
        row_boxes = [(x, y, x + across * step, y + up * row_height) for _, x, y, across, up, step in rows]
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL footprints: {error}")
        return 2
    except KeyError as error:
        print(f"FAIL footprints: no {error.args[0]} given")
        return 2

    middle = (die[1] + die[3]) / 2
    blocks = []
    for component in components:
        if component[1] == arguments.block:
            box = footprint(component, sizes)
            blocks.append((component[0], box, (box[1] + box[3]) / 2 > middle))
    if not blocks:
        print(f"FAIL footprints: {arguments.def_file} holds no {arguments.block}")
        return 2

    passed = check_size(block_lef, sizes[arguments.block], slice_def, slice_die)
    passed &= check_edges(die, blocks)
    passed &= check_overlaps(blocks, row_boxes, components, sizes, arguments.block)
    passed &= check_spine_rows(blocks, row_boxes, arguments.halo, row_height)
    print(f"footprints of {arguments.block}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
