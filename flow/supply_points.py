# ============================================================================
# supply_points.py - feed points of a level's static drop analysis
# ============================================================================
"""usage: supply_points.py bumps|crossings OUT.toml

Reads STAGE_IN, the routed DEF of the top, and writes the points at which
a drop analysis is fed. For the top (bumps) these are flip-chip bumps in
rows over the SRAM rows, each a row of points along the M9 straps of its
rail under the pad. For the slice (crossings) they are the crossings of the
top's M7 straps with the slice's M6 supply pins, in the slice's own
coordinates."""

import os
import sys

import layout_db
import settings

RAILS = ("VDD", "VSS")


def supply_wires(block, layer):
    """{rail: [(x0, y0, x1, y1)]} of the rails' wires on a layer, in dbu."""
    wires = {rail: [] for rail in RAILS}
    for rail in RAILS:
        net = block.findNet(rail)
        if net is None:
            raise SystemExit(f"no net {rail} in {os.environ['STAGE_IN']}")
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer:
                    wires[rail].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not wires[rail]:
            raise SystemExit(f"{rail} has no wire on {layer}")
    return wires


def bump_points(block, config):
    """Points on the M9 straps under each bump pad, bumps of a rail a pitch
    apart and the two rails half a pitch apart, in each bump row."""
    straps = supply_wires(block, "M9")
    die = block.getDieArea()
    pitch = layout_db.dbu(block, float(config["bump_pitch"]))
    half_pad = layout_db.dbu(block, float(config["bump_pad"])) // 2
    step = layout_db.dbu(block, float(config["bump_point_step"]))
    rows = [layout_db.dbu(block, float(value)) for value in settings.split_list(config["bump_rows"])]

    # A VDD bump sits over the first VDD strap half a pitch in from the west
    # edge, and the VSS bumps half a pitch from the VDD ones.
    centres = sorted((x0 + x1) // 2 for x0, _, x1, _ in straps["VDD"])
    first = next(x for x in centres if x - die.xMin() >= pitch // 2)

    points = {rail: [] for rail in RAILS}
    for rail, start in (("VDD", first), ("VSS", first - pitch // 2)):
        bump = start
        while bump - pitch - half_pad >= die.xMin():
            bump -= pitch
        while bump + half_pad <= die.xMax():
            for row in rows:
                pad = (bump - half_pad, row - half_pad, bump + half_pad, row + half_pad)
                under = [box for box in straps[rail] if box[0] < pad[2] and pad[0] < box[2]
                         and box[1] < pad[3] and pad[1] < box[3]]
                if not under:
                    raise SystemExit(f"the {rail} bump at {bump / 1000:.3f}, {row / 1000:.3f} um covers no M9 strap")
                for box in under:
                    x = (box[0] + box[2]) // 2
                    y = max(pad[1], box[1])
                    while y <= min(pad[3], box[3]):
                        points[rail].append(("M9", x, y))
                        y += step
            bump += pitch
    return points


def crossing_points(block, config):
    """Crossings of the top's M7 straps with the M6 supply pins of one block
    instance, moved into the block's coordinates."""
    instance = block.findInst(config["block_supply_instance"])
    if instance is None:
        raise SystemExit(f"no instance {config['block_supply_instance']}")
    if instance.getOrient() != "R0":
        raise SystemExit(f"{instance.getName()} is {instance.getOrient()}: name an instance in R0")
    left, bottom = instance.getLocation()
    straps = supply_wires(block, "M7")

    points = {rail: [] for rail in RAILS}
    for rail in RAILS:
        pins = [(shape.xMin() + left, shape.yMin() + bottom, shape.xMax() + left, shape.yMax() + bottom)
                for term in instance.getMaster().getMTerms() if term.getName() == rail
                for pin in term.getMPins() for shape in pin.getGeometry()
                if shape.getTechLayer().getName() == "M6"]
        if not pins:
            raise SystemExit(f"{instance.getMaster().getName()} has no {rail} pin on M6")
        for x0, y0, x1, y1 in straps[rail]:
            for p0, q0, p1, q1 in pins:
                if x0 < p1 and p0 < x1 and y0 < q1 and q0 < y1:
                    x = (max(x0, p0) + min(x1, p1)) // 2 - left
                    y = (max(y0, q0) + min(y1, q1)) // 2 - bottom
                    points[rail].append(("M6", x, y))
        if not points[rail]:
            raise SystemExit(f"no M7 strap of {rail} crosses the M6 pins of {instance.getName()}")
    return points


def write(path, block, points, source):
    with open(path, "w") as handle:
        handle.write("# Feed points of the drop analysis, written by flow/supply_points.py\n")
        handle.write(f"# from {source}; layer, x and y in um.\n\n[power]\n")
        for rail in RAILS:
            rows = ",\n".join(f'  ["{layer}", {layout_db.microns(block, x):.3f}, {layout_db.microns(block, y):.3f}]'
                              for layer, x, y in sorted(set(points[rail])))
            handle.write(f"sources.{rail} = [\n{rows},\n]\n")
    print(f"wrote {path}: " + ", ".join(f"{len(set(points[rail]))} {rail} points" for rail in RAILS))


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("bumps", "crossings"):
        raise SystemExit(__doc__)
    config = settings.level()
    _, block = layout_db.load()
    if sys.argv[1] == "bumps":
        points = bump_points(block, config)
    else:
        points = crossing_points(block, config)
    write(sys.argv[2], block, points, os.environ["STAGE_IN"])


main()
