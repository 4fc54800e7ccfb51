#!/usr/bin/env python3
# ============================================================================
# gap_tracks.py - nets and routing tracks of the register files' pin gaps
# ============================================================================
"""usage: gap_tracks.py --def DEF --guide GUIDE --level LEVEL [--out FILE]

For each pin gap of the slice's macro row, counts the signal, tie and clock
nets that have a pin on the gap's two macros, the free vertical tracks of
M3 and M5 in the gap, and the nets whose route guides use them beside the
macros. The busiest gcell of the gap and of the macros over it is taken from
the router's guides as in the congestion map."""

import argparse
import os
import re
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import congestion_map  # noqa: E402
import settings  # noqa: E402

VERTICAL = ("M3", "M5")
CLOCK_PINS = ("rclk", "wclk")


def components(text, master):
    """Placed macros of one master: name, x, y, orientation in DEF units."""
    found = []
    pattern = re.compile(rf"^\s*- (\S+) {master} .*?\( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, x, y, orient in pattern.findall(text):
        found.append((name, int(x), int(y), orient))
    return sorted(found, key=lambda item: item[1])


def nets_by_instance(text):
    """Net names, and the nets of each instance's pins."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit("gap_tracks: the DEF has no NETS")
    pins = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        name = head.group(1)
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
            pins.setdefault(inst, []).append((name, pin))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    config = settings.level(arguments.level)
    master = config["macro_master"]
    with open(arguments.def_file) as handle:
        text = handle.read()
    units, die, tracks, wires = congestion_map.read_def(arguments.def_file)
    tech = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", congestion_map.TECH_LEF)
    directions = congestion_map.read_directions(tech)
    guides = congestion_map.read_guides(arguments.guide)

    macros = components(text, master)
    if not macros or len(macros) % 2:
        raise SystemExit(f"gap_tracks: {len(macros)} macros of {master}")
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"{master}.lef")
    width, height = (round(value * units) for value in congestion_map_size(lef, master))
    pins = nets_by_instance(text)

    # Net kinds: a tie cell's output, a macro's clock pin, or a signal
    drivers = {}
    for inst, pairs in pins.items():
        for net, pin in pairs:
            if pin in ("H", "L"):
                drivers[net] = "tie"
            elif pin in CLOCK_PINS:
                drivers.setdefault(net, "clock")

    step = congestion_map.guide_step(guides, die)
    columns = congestion_map.edges(die[0], die[2], step)
    rows = congestion_map.edges(die[1], die[3], step)
    load = congestion_map.demand(guides, columns, rows, die)
    free = {layer: congestion_map.capacity(layer, directions[layer], tracks, wires, columns, rows)
            for layer in load if layer in directions}

    lines = [f"Pin gaps of {arguments.level}: {arguments.def_file}",
             f"guides {arguments.guide}, gcells of {step / units:.3f} um",
             "",
             f"{'gap':4} {'x (um)':>16} {'width':>6} {'signal':>6} {'tie':>4} {'clock':>5} "
             f"{'M3':>4} {'M5':>4} {'M5 over':>7}  busiest gcell at the macros' foot"]
    failed = False
    for index in range(0, len(macros), 2):
        left, right = macros[index], macros[index + 1]
        x0 = left[1] + width
        x1 = right[1]
        y0 = left[2]
        kinds = {"signal": set(), "tie": set(), "clock": set()}
        for name in (left[0], right[0]):
            for net, pin in pins.get(name, []):
                if net in ("VDD", "VSS"):
                    continue
                kinds[drivers.get(net, "signal")].add(net)
        counts = {}
        for layer in VERTICAL:
            lines_x = [t for t in tracks.get((layer, "X"), ()) if x0 <= t <= x1]
            taken = sum(1 for t in lines_x for box in wires.get(layer, ())
                        if box[0] <= t <= box[2] and box[1] <= y0 + height and box[3] >= y0)
            counts[layer] = len(lines_x) - taken
        over = [t for t in tracks.get(("M5", "X"), ()) if left[1] <= t < x0 or x1 < t <= right[1] + width]
        over_free = len(over) - sum(1 for t in over for box in wires.get("M5", ())
                                    if box[0] <= t <= box[2] and box[1] <= y0 + height and box[3] >= y0)

        # Busiest gcell over the gap and its macros, in the gcell row of the macros' foot
        first = numpy.searchsorted(columns, left[1], side="right") - 1
        last = numpy.searchsorted(columns, right[1] + width, side="left")
        row = numpy.searchsorted(rows, y0, side="right") - 1
        worst = (0.0, "", 0, 0)
        for layer in free:
            for column in range(first, last):
                capacity = free[layer][row, column]
                used = load[layer][row, column]
                ratio = used / capacity if capacity > 0 else (float("inf") if used else 0.0)
                if ratio > worst[0]:
                    worst = (ratio, layer, used, capacity)
        if not kinds["signal"]:
            failed = True
        lines.append(f"{index // 2:<4} {x0 / units:7.3f} {x1 / units:8.3f} {(x1 - x0) / units:6.3f} "
                     f"{len(kinds['signal']):6d} {len(kinds['tie']):4d} {len(kinds['clock']):5d} "
                     f"{counts['M3']:4d} {counts['M5']:4d} {over_free:7d}  "
                     f"{worst[0]:.0%} on {worst[1]} ({worst[2]} of {worst[3]:.0f})")
    text_out = "\n".join(lines) + "\n"
    print(text_out, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text_out)
    return 1 if failed else 0


def congestion_map_size(path, name):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", name]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise SystemExit(f"gap_tracks: {path} has no SIZE of {name}")


if __name__ == "__main__":
    sys.exit(main())
