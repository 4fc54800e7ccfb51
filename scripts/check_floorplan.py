#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py - placed design against its floorplan and scan targets
# ============================================================================
"""usage: check_floorplan.py --level NAME --def PLACED.def [--lef FILE]...

Reads the placed DEF, the cell and macro LEF views and the level's layout
settings, and fails on any miss: utilization, macro keep-outs, macro
orientations and pairing, pin sides and layers, routing layers, and the scan
chains as wired in the DEF (count, single clock, every scan flop on one)."""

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
                if words[0] == "MACRO":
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
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", "\n".join(parts.get("SPECIALNETS", []))))
    return {"die": box, "components": components, "pins": pins, "nets": nets, "special_layers": special_layers}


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

    scan_flops = {name for name, item in components.items() if "SI" in cells[item["master"]]["pins"]}
    plain_flops = [name for name, item in components.items()
                   if re.match(r"DFF[HL]QN", item["master"]) and not name.startswith("spare_")]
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
        problems.append(f"{unescape(inst)} is a plain flop")
    report.check("scan chains", problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(kit, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += arguments.lef or os.environ.get("MACRO_LEFS", "").split()
    config = settings.level(arguments.level)
    with open(os.path.join(ROOT, "signoff", f"{arguments.level}.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)

    cells = read_lef(lefs)
    design = read_def(arguments.def_file)
    unknown = sorted({item["master"] for item in design["components"].values()} - set(cells))
    if unknown:
        raise SystemExit(f"no LEF view of {' '.join(unknown)}")

    report = Report()
    check_utilization(report, design, cells, config)
    check_macros(report, design, cells, config)
    check_pins(report, design, config)
    check_layers(report, design, config, limits)
    check_scan(report, design, cells, config)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
