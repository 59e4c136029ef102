#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 8
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire"}


def read_netlist(text):
    cells = {}
    alias = {}
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            alias[match.group(1).strip()] = match.group(2).strip()
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[match.group(2)] = (match.group(1), pins)
    return cells, alias


def trace(cells, alias):
    flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    scan_inputs = defaultdict(list)
    repeaters = defaultdict(list)
    for name, (master, pins) in cells.items():
        if name in flops and "SI" in pins:
            scan_inputs[pins["SI"]].append(name)
        elif REPEATER.match(master) and "A" in pins:
            repeaters[pins["A"]].append(name)
    # A scan output is reached on its port's own net (driven by a port
    # buffer once the layout has them) or on a net assigned to the port.
    outputs = {"scan_out[%d]" % chain: chain for chain in range(CHAIN_COUNT)}
    for port, net in alias.items():
        match = re.match(r"^scan_out\[(\d+)\]$", port)
        if match:
            outputs[net] = int(match.group(1))

    # Timing repair puts buffers and inverters into the chains, so a net is
    # followed through repeaters, counting the inversions on the way.
    def reach(net):
        found = [(flop, 0) for flop in scan_inputs.get(net, [])]
        ports = [(outputs[net], 0)] if net in outputs else []
        pending = [(repeater, 0) for repeater in repeaters.get(net, [])]
        while pending:
            repeater, inversions = pending.pop()
            master, pins = cells[repeater]
            inversions += 1 if INVERTER.match(master) else 0
            out = pins.get("Y")
            if out is None:
                continue
            found.extend((flop, inversions) for flop in scan_inputs.get(out, []))
            if out in outputs:
                ports.append((outputs[out], inversions))
            pending.extend((following, inversions) for following in repeaters.get(out, []))
        return found, ports

    chains = []
    failures = []
    seen = set()
    for chain in range(CHAIN_COUNT):
        net = "scan_in[%d]" % chain
        members = []
        inversions = 0
        while True:
            found, ports = reach(net)
            ends = [count for port, count in ports if port == chain]
            if ends:
                inversions += ends[0]
                break
            strays = [port for port, _ in ports if port != chain]
            if strays:
                failures.append("chain %d reaches scan_out[%d] after %d flops" % (chain, strays[0], len(members)))
                break
            if len(found) != 1:
                failures.append("chain %d has %d scan inputs on net %s after %d flops" % (chain, len(found), net, len(members)))
                break
            flop, count = found[0]
            if flop in seen:
                failures.append("chain %d: %s is on two chains or a loop" % (chain, flop))
                break
            seen.add(flop)
            members.append(flop)
            inversions += count + 1
            net = cells[flop][1].get("QN")
            if net is None:
                failures.append("chain %d: %s has no QN" % (chain, flop))
                break
        chains.append((members, inversions % 2))
    missing = flops - seen
    if missing:
        failures.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    return chains, failures, len(flops)


def set_scan_input(text, cells, instance, net):
    start = text.index("%s %s " % (cells[instance][0], instance))
    end = text.index(";", start)
    # An escaped name ends at white space, so it keeps a space before the
    # closing parenthesis.
    if net.startswith("\\"):
        net += " "
    statement = re.sub(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda _: ".SI(%s)" % net, text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lengths", help="write the length of each chain, one a line, chain 0 first")
    parser.add_argument("--corrupt", choices=["swap", "cut"], help="also write a copy with chains 0 and 1 crossed, or chain 0 cut")
    parser.add_argument("--output", help="the broken copy")
    args = parser.parse_args()
    if args.corrupt and not args.output:
        parser.error("--corrupt needs --output")

    with open(args.netlist) as handle:
        text = handle.read()
    cells, alias = read_netlist(text)
    chains, failures, flop_count = trace(cells, alias)
    for failure in failures:
        print("FAIL: %s" % failure)
    if failures:
        return 1
    for chain, (members, polarity) in enumerate(chains):
        print("chain %d: %d flops, %s" % (chain, len(members), "inverting" if polarity else "not inverting"))
    print("scan flops: %d, all on a chain" % flop_count)

    if args.corrupt:
        if args.corrupt == "cut":
            victim = chains[0][0][len(chains[0][0]) // 2]
            text = set_scan_input(text, cells, victim, "1'b0")
            print("broken copy: SI of %s tied low" % victim)
        else:
            first = chains[0][0][len(chains[0][0]) // 2]
            second = chains[1][0][len(chains[1][0]) // 3]
            first_net = cells[first][1]["SI"]
            second_net = cells[second][1]["SI"]
            text = set_scan_input(text, cells, first, second_net)
            text = set_scan_input(text, cells, second, first_net)
            print("broken copy: SI of %s and %s swapped" % (first, second))
        with open(args.output, "w") as handle:
            handle.write(text)

    if args.lengths:
        with open(args.lengths, "w") as handle:
            handle.write("".join("%d\n" % len(members) for members, _ in chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
