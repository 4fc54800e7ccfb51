#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py - placed design against its floorplan and scan targets
# ============================================================================
"""usage: check_floorplan.py --level NAME --def PLACED.def [--lef FILE]...

Reads the placed DEF, the cell and macro LEF views and the level's layout
settings, and fails on any miss: utilization, macro keep-outs, macro
orientations and pairing, the macro row's grid and write-mask ties where the
level ties them, pin sides and layers, routing layers, and the scan chains as
wired in the DEF (count, single clock, every scan flop on one, and every
flop but the clock gates and reset synchronizers a scan flop, bar spares
that carry no logic). --scan-only checks the scan chains alone, as on a
routed layout."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import settings  # noqa: E402

ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = [f"M{index}" for index in range(1, 10)]

# Macro row of a tied level, in um
SITE_GRID  = 0.108    # two sites, the macro placer's grid
TRACK_STEP = 0.432    # least common step of the sites and the M5 tracks


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Sizes, classes and pin directions of the cells."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and name is None):
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    cells[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip().startswith("-")]
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for item in parts.get("COMPONENTS", []):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", item)
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": ORIENTS.get(place.group(4)) if place else None,
            "halo": [int(value) / units for value in halo.groups()] if halo else None,
        }

    pins = {}
    for item in parts.get("PINS", []):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", item)
        pins[name] = {
            "net": re.search(r"\+ NET (\S+)", item).group(1),
            "use": (re.search(r"\+ USE (\S+)", item) or [None, "SIGNAL"])[1],
            "layer": layer.group(1) if layer else None,
            "layers": set(re.findall(r"\+ LAYER (\S+)", item)),
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        }

    nets = {}
    for item in parts.get("NETS", []):
        name = item.split()[1]
        # The connections come before the first option; a routed net's wires
        # follow in options of their own.
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", item, maxsplit=1)[0])

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M):
        site, x, y, across, step = match.groups()
        rows.append({"site": site, "x": int(x), "y": int(y), "width": int(across) * int(step)})

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", "\n".join(parts.get("SPECIALNETS", []))))
    return {"die": box, "units": units, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, problems):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)}")
            for problem in problems[:20]:
                print(f"  {problem}")
        else:
            self.passed += 1
            print(f"PASS {name}")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unescape(name):
    return name.replace("\\", "")


def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def check_utilization(report, design, cells, config):
    """Cells, taps and macros over the core; at the top the slices' area
    leaves both, so the figure is the spine's."""
    die = design["die"]
    area = (die[2] - die[0]) * (die[3] - die[1])
    used = 0.0
    for component in design["components"].values():
        width, height = cells[component["master"]]["size"]
        if component["master"] == config.get("block_master"):
            area -= width * height
            continue
        used += width * height
    utilization = used / area
    target = float(config["utilization_target"])
    band = float(config["utilization_band"])
    print(f"     utilization {utilization:.3f} of {area:.1f} um2, target {target:.2f} +- {band:.2f}")
    problems = []
    if abs(utilization - target) > band:
        problems.append(f"utilization {utilization:.3f} is outside {target - band:.2f} to {target + band:.2f}")
    report.check("utilization", problems)


def ordered_macros(design, config):
    master = config["macro_master"]
    macros = sorted((name for name, item in design["components"].items() if item["master"] == master),
                    key=lambda name: natural_key(unescape(name)))
    slots = settings.split_list(config.get("macro_slots", ""))
    if slots:
        macros = [next((name for name in macros if fnmatch.fnmatchcase(unescape(name), slot)), slot)
                  for slot in slots]
    return macros


def check_macros(report, design, cells, config):
    components = design["components"]
    macros = ordered_macros(design, config)
    orients = settings.split_list(config["macro_orients"])
    problems = []
    if len(macros) != len(orients):
        problems.append(f"{len(macros)} macros of {config['macro_master']} for {len(orients)} slots")
    for name, orient in zip(macros, orients):
        if name not in components:
            problems.append(f"slot {name} has no macro")
        elif components[name]["orient"] != orient:
            problems.append(f"{unescape(name)} is {components[name]['orient']}, not {orient}")
        elif components[name]["status"] != "FIXED":
            problems.append(f"{unescape(name)} is {components[name]['status']}, not FIXED")
    # A facing pair has its pins (the west edge in R0) towards the gap.
    for left, right in zip(macros[0::2], macros[1::2]):
        if left in components and right in components and components[left]["at"][0] >= components[right]["at"][0]:
            problems.append(f"{unescape(left)} is not west of {unescape(right)}")
    rows = {components[name]["at"][1] for name in macros if name in components}
    if len(rows) > 1:
        problems.append(f"macros stand in {len(rows)} rows")
    report.check("macro orientations and pairs", problems)

    halo = float(config["macro_halo"])
    blocks = [(name, box_of(item, cells)) for name, item in components.items()
              if cells[item["master"]]["class"].startswith("BLOCK")]
    problems = []
    for name, _ in blocks:
        given = components[name]["halo"]
        if given is None or min(given) + 1e-6 < halo:
            problems.append(f"{unescape(name)} has keep-out {given}, not {halo} um")
    for name, item in components.items():
        if cells[item["master"]]["class"].startswith("BLOCK") or item["at"] is None:
            continue
        x0, y0, x1, y1 = box_of(item, cells)
        for block, (bx0, by0, bx1, by1) in blocks:
            if x0 < bx1 + halo - 1e-6 and bx0 - halo + 1e-6 < x1 and y0 < by1 + halo - 1e-6 and by0 - halo + 1e-6 < y1:
                problems.append(f"{unescape(name)} lies in the keep-out of {unescape(block)}")
                break
    report.check("macro keep-outs", problems)


def check_macro_row(report, design, cells, config):
    """Site grid, gaps and joins, and M5 track phase of the macro row, in
    database units."""
    components = design["components"]
    units = design["units"]
    macros = [name for name in ordered_macros(design, config)
              if name in components and components[name]["at"] is not None]
    grid = round(SITE_GRID * units)
    step = round(TRACK_STEP * units)

    def left_edge(name):
        return round(components[name]["at"][0] * units)

    def right_edge(name):
        return round(box_of(components[name], cells)[2] * units)

    problems = [] if macros else [f"no placed macro of {config['macro_master']}"]
    for name in macros:
        if left_edge(name) % grid:
            problems.append(f"{unescape(name)} at x {left_edge(name) / units:.3f} is off the {SITE_GRID} um grid")
    report.check("macro site grid", problems)

    problems = []
    expected = {"gap": float(config["macro_pair_gap"]), "join": float(config["macro_back_gap"])}
    for index, (west, east) in enumerate(zip(macros, macros[1:])):
        kind = "gap" if index % 2 == 0 else "join"
        measured = left_edge(east) - right_edge(west)
        if measured != round(expected[kind] * units):
            problems.append(f"{kind} {unescape(west)} to {unescape(east)} is {measured / units:.3f} um, "
                            f"not {expected[kind]}")
    report.check("macro gaps and joins", problems)

    problems = []
    phases = {}
    for name in macros:
        phases.setdefault(components[name]["orient"], {}).setdefault(left_edge(name) % step, []).append(name)
    for orient, found in sorted(phases.items()):
        if len(found) > 1:
            listed = ", ".join(f"{phase / units:.3f} ({' '.join(unescape(name) for name in names)})"
                               for phase, names in sorted(found.items()))
            problems.append(f"{orient} macros stand at {len(found)} phases of {TRACK_STEP} um: {listed}")
    report.check("macro track phase", problems)


def check_mask_ties(report, design, cells, config):
    """Each macro's write masks on a tie cell of its own, fixed in the first
    whole row below the macro row and inside the pair's pin gap."""
    components = design["components"]
    units = design["units"]
    macros = [name for name in ordered_macros(design, config)
              if name in components and components[name]["at"] is not None]
    tie_pin = config["macro_tie_pin"]
    bus = re.sub(r"\[\d+\]$", "", tie_pin)
    mask_pins = sorted((pin for pin in cells.get(config["macro_master"], {"pins": {}})["pins"]
                        if pin == tie_pin or re.fullmatch(rf"{re.escape(bus)}\[\d+\]", pin)), key=natural_key)
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net

    problems = []
    if not macros:
        problems.append(f"no placed macro of {config['macro_master']}")
    if not mask_pins:
        problems.append(f"{config['macro_master']} has no pin {tie_pin}")
    ties = {}
    holders = {}
    for name in macros:
        nets = {net_of.get((name, pin)) for pin in mask_pins}
        if None in nets:
            loose = sum(1 for pin in mask_pins if (name, pin) not in net_of)
            problems.append(f"{loose} of the {len(mask_pins)} {bus} pins of {unescape(name)} are on no net")
            continue
        if len(nets) > 1:
            problems.append(f"the {bus} pins of {unescape(name)} are on {len(nets)} nets: "
                            f"{' '.join(sorted(unescape(net) for net in nets))}")
            continue
        net = nets.pop()
        drivers = [inst for inst, pin in design["nets"][net]
                   if inst == "PIN" or inst in components
                   and cells[components[inst]["master"]]["pins"].get(pin) == "OUTPUT"]
        if len(drivers) != 1 or drivers[0] == "PIN" or not components[drivers[0]]["master"].startswith("TIE"):
            listed = " ".join(unescape(inst) if inst == "PIN" else f"{unescape(inst)} ({components[inst]['master']})"
                              for inst in drivers) or "nothing"
            problems.append(f"net {unescape(net)} of the {bus} pins of {unescape(name)} is driven by {listed}, "
                            f"not one tie cell")
            continue
        ties[name] = drivers[0]
        holders.setdefault(drivers[0], []).append(name)
    for tie, names in sorted(holders.items()):
        if len(names) > 1:
            problems.append(f"{unescape(tie)} ties the masks of {' and '.join(unescape(name) for name in names)}")
    report.check("write-mask ties", problems)

    halo = round(float(config["macro_halo"]) * units)
    problems = []
    for index, name in enumerate(macros):
        tie = ties.get(name)
        if tie is None:
            continue
        item = components[tie]
        if item["status"] != "FIXED":
            problems.append(f"{unescape(tie)} is {item['status']}, not FIXED")
        if item["at"] is None:
            continue
        x0, y0, x1, y1 = (round(value * units) for value in box_of(item, cells))

        # First whole row below the macro's keep-out that spans the tie
        foot = round(components[name]["at"][1] * units) - halo
        below = [row for row in design["rows"] if row["site"] in cells
                 and row["y"] + round(cells[row["site"]]["size"][1] * units) <= foot
                 and row["x"] <= x0 and x1 <= row["x"] + row["width"]]
        if not below:
            problems.append(f"no row below {unescape(name)} spans {unescape(tie)}")
        elif y0 != max(row["y"] for row in below):
            problems.append(f"{unescape(tie)} stands at y {y0 / units:.3f}, not in the row at "
                            f"{max(row['y'] for row in below) / units:.3f} directly below the macro row")

        # Facing pin edges of the pair
        partner = index + 1 if index % 2 == 0 else index - 1
        if partner >= len(macros):
            problems.append(f"{unescape(name)} has no partner to face")
            continue
        west, east = sorted((name, macros[partner]), key=lambda member: components[member]["at"][0])
        gap_west = round(box_of(components[west], cells)[2] * units)
        gap_east = round(components[east]["at"][0] * units)
        if x0 < gap_west or x1 > gap_east:
            problems.append(f"{unescape(tie)} at x {x0 / units:.3f} to {x1 / units:.3f} lies outside the pin gap "
                            f"of {unescape(name)}, {gap_west / units:.3f} to {gap_east / units:.3f}")
    report.check("write-mask tie places", problems)


def check_pins(report, design, config):
    die = design["die"]
    edges = {"south": lambda x, y: abs(y - die[1]) < 1.0, "north": lambda x, y: abs(y - die[3]) < 1.0,
             "west": lambda x, y: abs(x - die[0]) < 1.0, "east": lambda x, y: abs(x - die[2]) < 1.0}
    spans = {edge: [float(value) for value in settings.split_list(span)]
             for edge, span in settings.pairs(config["pin_spans"])}
    problems = []
    grouped = set()
    for group, text in settings.pairs(config["pin_groups"]):
        edge, layer, patterns = settings.split_list(text)
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if not any(fnmatch.fnmatchcase(unescape(name), pattern) for pattern in settings.split_list(patterns)):
                continue
            grouped.add(name)
            if pin["at"] is None:
                problems.append(f"{unescape(name)} is not placed")
                continue
            x, y = pin["at"]
            along = x if edge in ("south", "north") else y
            if not edges[edge](x, y) or not spans[edge][0] - 0.5 <= along <= spans[edge][1] + 0.5:
                problems.append(f"{unescape(name)} ({group}) at {x:.3f} {y:.3f} is not on its {edge} span")
            if pin["layer"] != layer:
                problems.append(f"{unescape(name)} is on {pin['layer']}, not {layer}")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and name not in grouped:
            problems.append(f"{unescape(name)} belongs to no pin group")
    report.check("pin sides and layers", problems)


def check_layers(report, design, config, limits):
    routing = limits.get("routing", {})
    problems = []
    top = config["max_routing_layer"]
    if "top_layer" in routing and LAYER_ORDER.index(top) > LAYER_ORDER.index(routing["top_layer"]):
        problems.append(f"signals route to {top}, above the limit {routing['top_layer']}")
    for name, pin in design["pins"].items():
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top):
            problems.append(f"{unescape(name)} is on {pin['layer']}, above {top}")
    supply_top = routing.get("top_supply_layer")
    for layer in sorted(design["special_layers"]):
        if supply_top and LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_top):
            problems.append(f"the grid uses {layer}, above {supply_top}")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        if config["supply_pin_layer"] not in pin["layers"]:
            problems.append(f"supply pin {name} has no shape on {config['supply_pin_layer']}")
        for layer in pin["layers"]:
            if supply_top and LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_top):
                problems.append(f"supply pin {name} reaches {layer}, above {supply_top}")
    report.check("routing and supply layers", problems)


def check_scan(report, design, cells, config):
    components = design["components"]
    pins_of_net = design["nets"]
    net_of = {}
    for net, members in pins_of_net.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net

    def loads(net):
        return [(inst, pin) for inst, pin in pins_of_net.get(net, [])
                if inst != "PIN" and cells[components[inst]["master"]]["pins"].get(pin) == "INPUT"]

    def driver(net):
        for inst, pin in pins_of_net.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("net") == net and pin in design["pins"]:
                    return ("PIN", pin)
            elif cells[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def through_drivers(net, inverted=False):
        """Nets reached from net through buffers and inverters, the net
        itself first, each with whether it holds the complement."""
        found = [(net, inverted)]
        for inst, pin in loads(net):
            master = components[inst]["master"]
            if master.startswith(("BUF", "INV")) and pin == "A":
                output = net_of.get((inst, "Y"))
                if output:
                    found.extend(through_drivers(output, inverted != master.startswith("INV")))
        return found

    def through_buffers(net):
        """Nets that carry net's value: through buffers and inverter pairs.
        A scan input behind an odd number of inverters is reported."""
        reached = through_drivers(net)
        for candidate, inverted in reached:
            if inverted and any(pin == "SI" for _, pin in loads(candidate)):
                problems.append(f"a scan input behind an odd number of inverters, on {unescape(candidate)}")
        return [candidate for candidate, inverted in reached if not inverted]

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return unescape(source[1])
            master = components[source[0]]["master"]
            if master.startswith("ICG"):
                net = net_of.get((source[0], "CLK"))
            elif master.startswith(("BUF", "INV", "CKINV")):
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    def tied(net):
        """A net that only a tie cell drives, or no net."""
        if net is None:
            return True
        source = driver(net)
        return source is not None and source[0] != "PIN" and components[source[0]]["master"].startswith("TIE")

    def carries_logic(inst):
        """Whether a flop takes or gives a value: an input other than its
        clock on a net that a tie cell does not drive, or a loaded output."""
        pins = cells[components[inst]["master"]]["pins"]
        for pin, direction in pins.items():
            net = net_of.get((inst, pin))
            if direction == "INPUT" and pin != "CLK" and not tied(net):
                return True
            if direction == "OUTPUT" and net is not None and (loads(net) or any(
                    member[0] == "PIN" for member in pins_of_net.get(net, []))):
                return True
        return False

    # Every standard cell with a clock pin is sequential. Clock gates and
    # the reset synchronizers' set/reset flops are not scanned; any other
    # flop that carries logic must be a scan flop on a chain, whatever its
    # name. A flop that carries none (its inputs tied, its output unloaded)
    # is a spare.
    sequential = [name for name, item in components.items()
                  if cells[item["master"]]["class"].startswith("CORE") and "CLK" in cells[item["master"]]["pins"]]
    gates = [name for name in sequential if components[name]["master"].startswith("ICG")]
    synchronizers = [name for name in sequential if name not in gates
                     and {"SETN", "RESETN"} & set(cells[components[name]["master"]]["pins"])]
    spares = [name for name in sequential if name not in gates and name not in synchronizers
              and not carries_logic(name)]
    scan_flops = {name for name in sequential if "SI" in cells[components[name]["master"]]["pins"]
                  and name not in spares}
    plain_flops = [name for name in sequential if name not in gates and name not in synchronizers
                   and name not in spares and name not in scan_flops]
    print(f"     flops: {len(scan_flops)} scan, {len(plain_flops)} plain carrying logic, "
          f"{len(spares)} spare, {len(synchronizers)} synchronizer, {len(gates)} clock gates")
    expected = sum(int(count) for _, count in settings.pairs(config["scan_chains"]))
    bits = settings.split_list(config.get("scan_chain_bits", "")) or [str(index) for index in range(expected)]
    clocks = [port for port, count in settings.pairs(config["scan_chains"]) for _ in range(int(count))]

    problems = []
    seen = set()
    for bit, clock in zip(bits, clocks):
        start = design["pins"].get(f"{config['scan_in_port']}[{bit}]")
        end = design["pins"].get(f"{config['scan_out_port']}[{bit}]")
        if start is None or end is None:
            problems.append(f"chain {bit} has no scan ports")
            continue
        net = start["net"]
        chain = []
        while True:
            following = [inst for candidate in through_buffers(net) for inst, pin in loads(candidate)
                         if pin == "SI" and inst in scan_flops]
            if len(following) > 1:
                problems.append(f"chain {bit} forks after {len(chain)} flops")
                break
            if not following:
                break
            inst = following[0]
            if inst in seen or inst in chain:
                problems.append(f"chain {bit} meets {unescape(inst)} twice")
                break
            chain.append(inst)
            net = net_of.get((inst, "QN"))
        seen.update(chain)
        if not chain:
            problems.append(f"chain {bit} holds no flop")
            continue
        if end["net"] not in through_buffers(net):
            problems.append(f"chain {bit} does not end at {config['scan_out_port']}[{bit}]")
        domains = {clock_port(inst) for inst in chain}
        if domains != {clock}:
            problems.append(f"chain {bit} is clocked by {sorted(str(d) for d in domains)}, not {clock} alone")
        print(f"     chain {bit:>2}: {clock:8} {len(chain):5} flops")
    for inst in sorted(scan_flops - seen)[:10]:
        problems.append(f"{unescape(inst)} is on no chain")
    for inst in plain_flops[:10]:
        problems.append(f"{unescape(inst)} is a plain flop that carries logic")
    if len(plain_flops) > 10:
        problems.append(f"{len(plain_flops)} plain flops carry logic in all")
    report.check("scan chains", problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limits", help="limits file of the level, default signoff/LEVEL.limits.toml")
    parser.add_argument("--scan-only", action="store_true",
                        help="only the scan chains and full scan, as on a routed layout")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(kit, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += arguments.lef or os.environ.get("MACRO_LEFS", "").split()
    config = settings.level(arguments.level)
    limits = None
    if not arguments.scan_only:
        limits_file = arguments.limits or os.path.join(ROOT, "signoff", f"{arguments.level}.limits.toml")
        with open(limits_file, "rb") as handle:
            limits = tomllib.load(handle)

    cells = read_lef(lefs)
    design = read_def(arguments.def_file)
    unknown = sorted({item["master"] for item in design["components"].values()} - set(cells))
    if unknown:
        raise SystemExit(f"no LEF view of {' '.join(unknown)}")

    report = Report()
    if arguments.scan_only:
        check_scan(report, design, cells, config)
        print(f"{report.passed} passed, {report.failed} failed")
        return 1 if report.failed else 0
    check_utilization(report, design, cells, config)
    check_macros(report, design, cells, config)
    if "macro_tie_pin" in config:
        check_macro_row(report, design, cells, config)
        check_mask_ties(report, design, cells, config)
    check_pins(report, design, config)
    check_layers(report, design, config, limits)
    check_scan(report, design, cells, config)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
