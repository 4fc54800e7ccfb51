# ============================================================================
# place_pins.py - ports by interface group along their edges
# ============================================================================

import fnmatch

import layout_db
import settings

PIN_LENGTH    = 0.24
PIN_CLEARANCE = 0.6
PIN_REACH     = 2.0


def group_ports(block, patterns):
    terms = sorted(block.getBTerms(), key=lambda term: layout_db.natural_key(term.getName()))
    chosen = []
    for pattern in settings.split_list(patterns):
        found = [term for term in terms if fnmatch.fnmatchcase(term.getName(), pattern)
                 and term not in chosen and term.getSigType() not in ("POWER", "GROUND")]
        if not found:
            raise SystemExit(f"pin pattern {pattern} matches no port")
        chosen.extend(found)
    return chosen


def tracks(block, layer, vertical, low, high):
    """Track centres of the layer across the edge, in dbu, within low..high."""
    grid = block.findTrackGrid(layer)
    origin, count, step = (grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0))
    first = max(0, -(-(low - origin) // step))
    last = min(count - 1, (high - origin) // step)
    return [origin + index * step for index in range(first, last + 1)]


def supply_boxes(block, layer):
    """Supply wires of the layer, in dbu."""
    boxes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer.getName():
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def overlaps(box, others):
    return any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
               for other in others)


def place_edge(block, edge, span, groups, gap):
    die = block.getDieArea()
    vertical = edge in ("south", "north")
    low, high = (layout_db.dbu(block, value) for value in span)
    pins = sum(len(ports) for _, _, ports in groups)
    spacing = (high - low - gap * (len(groups) - 1)) / max(pins - len(groups), 1)
    if spacing <= 0:
        raise SystemExit(f"{pins} pins do not fit the {edge} edge")

    length = layout_db.dbu(block, PIN_LENGTH)
    position = low
    for name, layer, ports in groups:
        width = layer.getWidth()

        def pin_box(centre):
            if vertical:
                y = die.yMin() if edge == "south" else die.yMax() - length
                return (centre - width // 2, y, centre + width // 2, y + length)
            x = die.xMin() if edge == "west" else die.xMax() - length
            return (x, centre - width // 2, x + length, centre + width // 2)

        # A pin under a strap of its own layer has no way out along its track,
        # one beside a strap or its end breaks the end-of-line spacing, and
        # one in a global-route cell that a strap crosses is led sideways.
        # Pins keep a free track between them for the same end-of-line rule.
        straps = supply_boxes(block, layer)
        clearance = layout_db.dbu(block, PIN_CLEARANCE)
        reach = layout_db.dbu(block, PIN_REACH)
        candidates = tracks(block, layer, vertical, low, high)
        step = candidates[1] - candidates[0]
        free = []
        for track in candidates:
            box = pin_box(track)
            if vertical:
                keepout = (box[0] - clearance, box[1] - reach, box[2] + clearance, box[3] + reach)
            else:
                keepout = (box[0] - reach, box[1] - clearance, box[2] + reach, box[3] + clearance)
            if not overlaps(keepout, straps):
                free.append(track)
        start = position
        for term in ports:
            if not free:
                raise SystemExit(f"no free {layer.getName()} track left on the {edge} edge for {term.getName()}")
            centre = min(free, key=lambda track: abs(track - position))
            free = [track for track in free if abs(track - centre) > step]
            box = pin_box(centre)
            pin = layout_db.odb.dbBPin.create(term)
            layout_db.odb.dbBox.create(pin, layer, *box)
            pin.setPlacementStatus("FIRM")
            position += spacing
        print(f"pins {name:14} {edge:5} {layer.getName()} {len(ports):4} from "
              f"{layout_db.microns(block, start):8.3f} to {layout_db.microns(block, position - spacing):8.3f} um")
        position += gap - spacing


config = settings.level()
database, block = layout_db.load()
tech = database.getTech()
gap = layout_db.dbu(block, float(config["pin_group_gap"]))

edges = {}
for name, text in settings.pairs(config["pin_groups"]):
    edge, layer_name, patterns = settings.split_list(text)
    layer = tech.findLayer(layer_name)
    edges.setdefault(edge, []).append((name, layer, group_ports(block, patterns)))

spans = dict(settings.pairs(config["pin_spans"]))
for edge, groups in edges.items():
    span = [float(value) for value in settings.split_list(spans[edge])]
    place_edge(block, edge, span, groups, gap)

placed = {term.getName() for term in block.getBTerms() if term.getBPins()}
missing = [term.getName() for term in block.getBTerms()
           if term.getName() not in placed and term.getSigType() not in ("POWER", "GROUND")]
if missing:
    raise SystemExit(f"ports in no pin group: {' '.join(missing[:10])}")
layout_db.save(block)
