# ============================================================================
# spares.py - spare cells beside each lane's statistics write enable
# ============================================================================

import layout_db
import settings

CONE_DEPTH = 3

config = settings.level()
database, block = layout_db.load()
odb = layout_db.odb


def cone(pins, depth):
    """Cells that drive the pins, up to depth levels back."""
    found = set()
    frontier = [pin.getNet() for pin in pins if pin.getNet() is not None]
    for _ in range(depth):
        inputs = []
        for net in frontier:
            for term in net.getITerms():
                inst = term.getInst()
                if not term.isOutputSignal() or inst in found or inst.getMaster().isBlock():
                    continue
                if inst.getMaster().isSequential():
                    continue
                found.add(inst)
                inputs.extend(other.getNet() for other in inst.getITerms()
                              if other.isInputSignal() and other.getNet() is not None)
        frontier = inputs
    return found


def make(master_name, name, net_by_pin, x, y):
    inst = odb.dbInst.create(block, layout_db.find_master(database, master_name), name)
    for term in inst.getITerms():
        pin = term.getMTerm().getName()
        if pin in net_by_pin:
            term.connect(net_by_pin[pin])
        elif term.isInputSignal():
            term.connect(net_by_pin["*"])
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst


macros = layout_db.ordered_macros(block, config)
clock = block.findBTerm(settings.split_list(config["clock_ports"])[0]).getNet()
gates = settings.pairs(config.get("spare_gates", ""))
flops = settings.pairs(config.get("spare_flops", ""))
row_height = layout_db.dbu(block, 0.27)

enable_pin = config.get("spare_enable_pin", "we_in")
for lane, banks in enumerate(settings.split_list(config["spare_lanes"])):
    enables = [macros[int(bank)].findITerm(enable_pin) for bank in settings.split_list(banks)]
    logic = cone(enables, CONE_DEPTH)
    if not logic:
        raise SystemExit(f"lane {lane}: no logic drives the write enables")
    x = sum(inst.getLocation()[0] for inst in logic) // len(logic)
    y = sum(inst.getLocation()[1] for inst in logic) // len(logic)

    tie = make("TIELOx1_ASAP7_75t_R", f"spare_tie_lane{lane}", {}, x, y)
    low = odb.dbNet.create(block, f"spare_low_lane{lane}")
    tie.findITerm("L").connect(low)

    count = 0
    for master, number in gates:
        for index in range(int(number)):
            make(master, f"spare_gate_lane{lane}_{count}", {"*": low}, x, y + (count % 8) * row_height)
            count += 1
    for master, number in flops:
        for index in range(int(number)):
            make(master, f"spare_flop_lane{lane}_{index}", {"CLK": clock, "*": low}, x, y - (index + 1) * row_height)
    print(f"spares lane {lane}: {count} gates, {sum(int(n) for _, n in flops)} flops at "
          f"{layout_db.microns(block, x):.1f} {layout_db.microns(block, y):.1f} um, beside {len(logic)} cells")

layout_db.save(block)
