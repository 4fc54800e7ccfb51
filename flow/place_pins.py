# ============================================================================
# place_pins.py - ports by interface group along their edges
# ============================================================================

import fnmatch

import layout_db
import settings

PIN_LENGTH = 0.24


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
        free = tracks(block, layer, vertical, low, high)
        start = position
        for term in ports:
            centre = min(free, key=lambda track: abs(track - position))
            free.remove(centre)
            if vertical:
                y = die.yMin() if edge == "south" else die.yMax() - length
                box = (centre - width // 2, y, centre + width // 2, y + length)
            else:
                x = die.xMin() if edge == "west" else die.xMax() - length
                box = (x, centre - width // 2, x + length, centre + width // 2)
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
