#!/usr/bin/env python3
# ============================================================================
# scan_shift.py - shift test through every scan chain of a netlist
# ============================================================================

import argparse
import os
import random
import re
import sys

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
STATS_MACRO = os.environ.get("STATS_MACRO") or "fakeram_256x64"
SRAM_MODELS = [f"tb/models/{STATS_MACRO}.v", "tb/models/fakeram7_256x256.v"]
CLOCK_PORTS = {"clk", "axi_aclk"}
HIGH_PORTS = {"rst_n", "axi_aresetn", "scan_en", "test_mode"}
EXTRA_BITS = 16
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_chains(path):
    """Chains of a scan stitch record: bit -> (clock, flop names)."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 4 and words[1].isdigit() and words[3].isdigit():
                current = int(words[1])
                if current in chains:
                    raise CheckError(f"{path}:{number}: chain {current} given twice")
                chains[current] = (words[2], [], int(words[3]))
            elif line.startswith("  ") and len(words) == 1 and current is not None:
                chains[current][1].append(words[0])
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for bit, (_, flops, length) in chains.items():
        if len(flops) != length:
            raise CheckError(f"{path}: chain {bit} lists {len(flops)} flops for a length of {length}")
    if not chains:
        raise CheckError(f"{path}: no chain")
    return {bit: (clock, flops) for bit, (clock, flops, _) in chains.items()}


def read_netlist(path):
    """Modules of a netlist: name -> ports and instance masters."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        body = match.group(3)
        ports = {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            size = 1
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                size = abs(high - low) + 1
            for name in names.split(","):
                ports[name.strip()] = (kind, size)
        masters = {}
        for master, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
            if master not in KEYWORDS:
                masters[master] = masters.get(master, 0) + 1
        modules[match.group(1)] = {"ports": ports, "masters": masters}
    if not modules:
        raise CheckError(f"{path}: no module")
    return text, modules


def model_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", handle.read(), re.M))
    return names


def rvt_names(text):
    """The kit's models are RVT only, and a cell's function is the same in
    every flavour, so LVT and SLVT cells take the RVT model."""
    return re.sub(r"(_ASAP7_75t)_(L|SL)\b", r"\1_R", text)


# ----------------------------------------------------------------------------
# Preparation
# ----------------------------------------------------------------------------
def expected_chains(arguments, modules, top):
    """Length and clock of every chain, by scan port bit."""
    chains = {bit: (clock, len(flops)) for bit, (clock, flops) in read_chains(arguments.chains).items()}
    blocks = modules[top]["masters"].get("ctn_slice", 0)
    if blocks:
        if not arguments.slice_chains:
            raise CheckError("the top holds slices: --slice-chains is needed")
        inner = read_chains(arguments.slice_chains)
        if sorted(inner) != list(range(len(inner))):
            raise CheckError(f"slice chains {sorted(inner)} are not numbered from 0")
        # The RTL wires slice k's chain j to scan port bit k * chains + j.
        for bit in range(blocks * len(inner)):
            if bit in chains:
                raise CheckError(f"chain {bit} is both a top chain and a slice chain")
            clock, flops = inner[bit % len(inner)]
            chains[bit] = (clock, len(flops))
    return chains


def scan_flop_count(modules, top):
    """Flops with a scan input in the design below top."""
    def count(name):
        total = 0
        for master, copies in modules[name]["masters"].items():
            if master in modules:
                total += copies * count(master)
            elif re.match(r"SDF[HL]x\d", master):
                total += copies
        return total
    return count(top)


def patterns(seed, width, cycles):
    """One pseudo-random pattern a chain, each of its own seed."""
    drawn = {}
    for bit in range(width):
        draw = random.Random(seed * 1000 + bit)
        drawn[bit] = [draw.randrange(2) for _ in range(cycles)]
    return drawn


def write_bench(path, top, ports, cycles, seed):
    width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", "",
             f"  localparam int CYCLES = {cycles};", "",
             "  logic clk = 1'b0;",
             f"  logic [{width - 1}:0] scan_in = '0;",
             f"  wire  [{width - 1}:0] scan_out;",
             f"  logic [CYCLES-1:0] pattern [{width}];", ""]
    connections = []
    for name, (kind, size) in sorted(ports.items()):
        if name == "scan_in" or name == "scan_out":
            connections.append(f".{name}({name})")
        elif kind == "output":
            connections.append(f".{name}()")
        elif name in CLOCK_PORTS:
            connections.append(f".{name}(clk)")
        elif name in HIGH_PORTS:
            connections.append(f".{name}({size}'b1)" if size == 1 else f".{name}('1)")
        else:
            connections.append(f".{name}('0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines += ["  );", "", "  always #5 clk = ~clk;", "", "  initial begin"]
    for bit, pattern in patterns(seed, width, cycles).items():
        value = sum(value << index for index, value in enumerate(pattern))
        lines.append(f"    pattern[{bit}] = {cycles}'h{value:x};")
    lines += ["    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              f"      for (int chain = 0; chain < {width}; chain++) begin",
              "        scan_in[chain] = pattern[chain][cycle];",
              "      end",
              "      @(posedge clk);",
              "      @(negedge clk);",
              "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
              "    end",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def prepare(arguments):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    models = [os.path.join(kit, name) for name in KIT_MODELS] + SRAM_MODELS
    inputs = [arguments.netlist, arguments.chains, arguments.slice_netlist, arguments.slice_chains]
    for path in models + [path for path in inputs if path]:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    os.makedirs(arguments.out, exist_ok=True)

    text, modules = read_netlist(arguments.netlist)
    netlists = [text]
    top = arguments.top
    if top not in modules:
        raise CheckError(f"{arguments.netlist} has no module {top}")
    if "ctn_slice" in modules[top]["masters"]:
        if not arguments.slice_netlist:
            raise CheckError("the top holds slices: --slice-netlist is needed")
        slice_text, slice_modules = read_netlist(arguments.slice_netlist)
        if "ctn_slice" not in slice_modules:
            raise CheckError(f"{arguments.slice_netlist} has no module ctn_slice")
        netlists.append(slice_text)
        modules.update(slice_modules)

    known = model_modules(models) | set(modules)
    used = {re.sub(r"(_ASAP7_75t)_(L|SL)$", r"\1_R", master)
            for module in modules.values() for master in module["masters"]}
    missing = sorted(used - known)
    if missing:
        raise CheckError(f"no model of {' '.join(missing)}")

    ports = modules[top]["ports"]
    if "scan_in" not in ports or "scan_out" not in ports:
        raise CheckError(f"{top} has no scan_in or scan_out port")
    chains = expected_chains(arguments, modules, top)
    width = ports["scan_in"][1]
    absent = [bit for bit in range(width) if bit not in chains]
    if absent:
        raise CheckError(f"no chain for scan port bits {absent}")
    if ports["scan_out"][1] != width:
        raise CheckError(f"scan_in has {width} bits and scan_out {ports['scan_out'][1]}")

    flops = scan_flop_count(modules, top)
    on_chains = sum(length for _, length in chains.values())
    cycles = max(length for _, length in chains.values()) + EXTRA_BITS + 1

    netlist_copy = os.path.join(arguments.out, "netlist.v")
    with open(netlist_copy, "w") as handle:
        for part in netlists:
            handle.write(rvt_names(part))
            handle.write("\n")
    bench = os.path.join(arguments.out, "scan_tb.sv")
    write_bench(bench, top, ports, cycles, arguments.seed)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(models + [netlist_copy, bench]) + "\n")
    with open(os.path.join(arguments.out, "expected.txt"), "w") as handle:
        handle.write(f"top {top}\nseed {arguments.seed}\ncycles {cycles}\nwidth {width}\n")
        handle.write(f"flops {flops} {on_chains}\n")
        for bit in sorted(chains):
            handle.write(f"chain {bit} {chains[bit][0]} {chains[bit][1]}\n")
    print(f"scan shift  {top}: {width} chains, {cycles} cycles, bench in {arguments.out}")
    return 0


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def read_expected(path):
    expected = {"chains": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "chain":
                expected["chains"][int(words[1])] = (words[2], int(words[3]))
            elif words[0] == "flops":
                expected["flops"] = (int(words[1]), int(words[2]))
            elif words[0] == "top":
                expected["top"] = words[1]
            else:
                expected[words[0]] = int(words[1])
    return expected


def read_log(path, cycles, width):
    """scan_out of every cycle, bit by bit, from the bench's lines."""
    samples = []
    done = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SHIFT DONE"):
                done = True
            elif line.startswith("SHIFT "):
                words = line.split()
                if len(words) != 3 or not words[1].isdigit() or len(words[2]) != width:
                    raise CheckError(f"{path}: unparsed line: {line.rstrip()}")
                if int(words[1]) != len(samples):
                    raise CheckError(f"{path}: cycle {words[1]} out of order")
                samples.append(words[2][::-1])
    if not done or len(samples) != cycles:
        raise CheckError(f"{path}: {len(samples)} of {cycles} cycles, run {'ended' if done else 'cut short'}")
    return samples


def delay_matches(observed, pattern, length):
    """Whether scan_out shows the pattern behind length flops, inverted once
    a flop since the kit's scan flops have only QN."""
    invert = length % 2
    return all(observed[cycle] == str(pattern[cycle - length + 1] ^ invert)
               for cycle in range(length - 1, len(observed)))


def judge(arguments):
    status_file = arguments.log + ".status"
    if not os.path.exists(status_file):
        raise CheckError(f"no run status beside {arguments.log}")
    with open(status_file) as handle:
        status = handle.read().strip()
    if status != "0":
        print(f"FAIL simulation status {status}, see {arguments.log}")
        return 1

    expected = read_expected(os.path.join(arguments.out, "expected.txt"))
    cycles = expected["cycles"]
    width = expected["width"]
    samples = read_log(arguments.log, cycles, width)
    shifted = patterns(expected["seed"], width, cycles)

    flops, on_chains = expected["flops"]
    counted = flops == on_chains
    print(f"{'PASS' if counted else 'FAIL'} scan flops: {flops} in the netlist, {on_chains} on the chains")

    # A chain that misses is searched for the input and delay that it shows.
    print(f"{'chain':>5}  {'clock':8} {'expected':>8} {'measured':>8}  {'from':8} verdict")
    shifting = 0
    for bit in range(width):
        if bit not in expected["chains"]:
            print(f"{bit:>5}  missing")
            continue
        clock, length = expected["chains"][bit]
        observed = [sample[bit] for sample in samples]
        if delay_matches(observed, shifted[bit], length):
            shifting += 1
            print(f"{bit:>5}  {clock:8} {length:>8} {length:>8}  {bit:<8} PASS")
            continue
        found = next(((delay, source) for source in [bit] + [other for other in range(width) if other != bit]
                      for delay in range(1, cycles - EXTRA_BITS)
                      if delay_matches(observed, shifted[source], delay)), ("none", "none"))
        print(f"{bit:>5}  {clock:8} {length:>8} {found[0]:>8}  {found[1]:<8} FAIL")
    passed = counted and shifting == width
    print(f"scan shift {expected['top']}: {shifting} of {width} chains shift, {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="scan shift test of a netlist")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="write the bench and its file list")
    first.add_argument("--top", required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True)
    first.add_argument("--slice-netlist")
    first.add_argument("--slice-chains")
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--out", required=True)
    second = steps.add_parser("judge", help="read the run's log")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.step == "prepare" else judge(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
