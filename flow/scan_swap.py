# ============================================================================
# scan_swap.py - plain flops to muxed-D scan flops
# ============================================================================

import re

import layout_db
import settings

# Each plain flop and its scan twin of the same drive and threshold.
TWINS = re.compile(r"^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$")

config = settings.level()
database, block = layout_db.load()

enable = block.findNet(config["scan_enable_port"])
if enable is None:
    raise SystemExit(f"no net {config['scan_enable_port']}")

swapped = 0
for inst in list(block.getInsts()):
    match = TWINS.match(inst.getMaster().getName())
    if not match:
        continue
    edge, drive, vt = match.groups()
    twin = layout_db.find_master(database, f"SDF{edge}x{drive}_ASAP7_75t_{vt}")

    # The twin has two more pins, so the instance is made anew under its name.
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
    x, y = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    layout_db.odb.dbInst.destroy(inst)

    scan = layout_db.odb.dbInst.create(block, twin, name)
    for pin in ("CLK", "D", "QN"):
        if nets.get(pin) is not None:
            scan.findITerm(pin).connect(nets[pin])
    scan.findITerm("SE").connect(enable)
    scan.setOrient(orient)
    scan.setLocation(x, y)
    scan.setPlacementStatus(status)
    swapped += 1

print(f"scan swap: {swapped} flops")
layout_db.save(block)
