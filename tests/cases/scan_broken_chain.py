#!/usr/bin/env python3
# ============================================================================
# scan_broken_chain.py - netlist copy with two scan inputs swapped
# ============================================================================

import re
import sys


def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else "\\" + plain


def main():
    if len(sys.argv) != 4:
        print("usage: scan_broken_chain.py NETLIST CHAINS OUT_NETLIST")
        return 2
    netlist, chains_file, out = sys.argv[1:]

    chains = {}
    current = None
    with open(chains_file) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                current = int(words[1])
                chains[current] = []
            elif words:
                chains[current].append(words[0])
    first, second = sorted(chains)[:2]
    victims = [verilog_name(chains[bit][len(chains[bit]) // 2]) for bit in (first, second)]

    with open(netlist) as handle:
        text = handle.read()

    # The middle flops of the first two chains trade their scan inputs.
    nets = []
    spans = []
    for name in victims:
        found = re.search(rf" {re.escape(name)}\s+\(", text)
        if found is None:
            print(f"no instance {name} in {netlist}")
            return 1
        start = found.start()
        end = text.index(");", start)
        match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
        if match is None:
            print(f"{name} has no SI connection")
            return 1
        nets.append(match.group(1))
        spans.append(match.span(1))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first_net, second_net = nets if spans[0] < spans[1] else nets[::-1]
    text = (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])

    with open(out, "w") as handle:
        handle.write(text)
    print(f"swapped the scan inputs of {victims[0]} (chain {first}) and {victims[1]} (chain {second})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
