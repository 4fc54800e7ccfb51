# ============================================================================
# scan_stitch.py - scan chains ordered by placement
# ============================================================================

import os

import layout_db
import settings

config = settings.level()
database, block = layout_db.load()
odb = layout_db.odb


def clock_port(inst):
    """The clock port that reaches a flop, through buffers and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [term.getName() for term in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "CKINV")):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def serpentine(flops, band, upward):
    """Rows of flops by height, each row walked the other way."""
    ordered = sorted(flops, key=lambda inst: centre(inst)[1], reverse=not upward)
    rows = [ordered[index:index + band] for index in range(0, len(ordered), band)]
    walk = []
    for number, row in enumerate(rows):
        walk.extend(sorted(row, key=lambda inst: centre(inst)[0], reverse=number % 2 == 1))
    return walk


def chain_order(flops, count):
    """Columns of equal size west to east; each goes up its west half and
    down its east half, so a chain starts and ends at the pin edge."""
    by_x = sorted(flops, key=lambda inst: centre(inst)[0])
    size = -(-len(by_x) // count)
    chains = []
    for index in range(count):
        column = by_x[index * size:(index + 1) * size]
        half = len(column) // 2
        band = max(4, int(len(column) ** 0.5) // 2)
        chains.append(serpentine(column[:half], band, True) + serpentine(column[half:], band, False))
    return chains


def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        raise SystemExit(f"no port {name}")
    net = term.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        term.connect(net)
    return net


def free_output(net):
    """Take the constant off a scan output that the RTL holds low: a tie
    cell, maybe behind buffers, which go where nothing else reads them."""
    while True:
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            raise SystemExit(f"{net.getName()} has {len(drivers)} drivers")
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        drivers[0].disconnect()
        if master.startswith("TIE"):
            if not any(term.getNet() for term in inst.getITerms() if term.isSignal()):
                odb.dbInst.destroy(inst)
            return
        if not master.startswith("BUF"):
            raise SystemExit(f"{net.getName()} is driven by {inst.getName()}, not by a tie cell")
        upstream = inst.findITerm("A").getNet()
        if any(term.getNet() for term in inst.getITerms() if term.isOutputSignal()):
            return
        odb.dbInst.destroy(inst)
        if upstream is None:
            return
        if any(not term.isOutputSignal() for term in upstream.getITerms()) or upstream.getBTerms():
            return
        net = upstream


domains = {}
for inst in block.getInsts():
    if inst.getMaster().findMTerm("SI") is None:
        continue
    port = clock_port(inst)
    if port is None:
        raise SystemExit(f"scan flop {inst.getName()} has no clock port by buffers and gates")
    domains.setdefault(port, []).append(inst)

chains = []
for port, count in settings.pairs(config["scan_chains"]):
    flops = domains.pop(port, [])
    if len(flops) < int(count):
        raise SystemExit(f"{len(flops)} scan flops on {port} for {count} chains")
    chains.extend((port, chain) for chain in chain_order(flops, int(count)))
if domains:
    raise SystemExit(f"scan flops on clocks without chains: {' '.join(domains)}")

bits = settings.split_list(config.get("scan_chain_bits", "")) or [str(index) for index in range(len(chains))]
if len(bits) != len(chains):
    raise SystemExit(f"{len(chains)} chains for {len(bits)} scan port bits")

record = []
for bit, (port, chain) in zip(bits, chains):
    source = port_net(f"{config['scan_in_port']}[{bit}]")
    for inst in chain:
        inst.findITerm("SI").connect(source)
        source = inst.findITerm("QN").getNet()
        if source is None:
            source = odb.dbNet.create(block, f"{inst.getName()}_scan_QN")
            inst.findITerm("QN").connect(source)

    # The last flop's output net becomes the scan output port's net.
    output = port_net(f"{config['scan_out_port']}[{bit}]")
    free_output(output)
    for term in list(source.getITerms()):
        term.disconnect()
        term.connect(output)
    for term in list(source.getBTerms()):
        raise SystemExit(f"chain {bit} ends on port {term.getName()}")
    odb.dbNet.destroy(source)

    record.append((bit, port, chain))
    print(f"scan chain {bit:>2}: {port:8} {len(chain):5} flops")

with open(os.environ["STAGE_OUT"] + ".chains", "w") as handle:
    for bit, port, chain in record:
        handle.write(f"chain {bit} {port} {len(chain)}\n")
        for inst in chain:
            handle.write(f"  {inst.getName()}\n")

layout_db.save(block)
