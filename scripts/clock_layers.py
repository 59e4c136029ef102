#!/usr/bin/env python3
"""Clock wiring by metal layer, from a routed DEF.

Splits the nets that DEF marks USE CLOCK into leaf nets, which reach a clock
pin of a register (DFF*, SDF*) or an SRAM (fakeram*), and trunk nets, which
reach only buffers, inverters and clock gates, and prints the routed length
of each group on each layer. It is a report, not a check: it never fails on
the figures, only on a DEF that it cannot read.

Usage: clock_layers.py ROUTED.def
"""

import re
import sys
from collections import Counter

SINK_PREFIXES = ("DFF", "SDF", "fakeram")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")


def segment_length(points):
    """Manhattan length of a DEF path; '*' repeats the previous coordinate."""
    length = 0
    last_x = last_y = None
    for x, y in points:
        x = last_x if x == "*" else int(x)
        y = last_y if y == "*" else int(y)
        if last_x is not None:
            length += abs(x - last_x) + abs(y - last_y)
        last_x, last_y = x, y
    return length


def read(path):
    masters = {}
    groups = {"trunk": Counter(), "leaf": Counter()}
    counts = Counter()
    units = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = "done"
                break
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if "+ USE CLOCK" not in text:
                        continue
                    head = text.split("+", 1)[0]
                    sinks = [masters.get(inst, "") for inst, _ in CONNECTION.findall(head)]
                    kind = "leaf" if any(m.startswith(SINK_PREFIXES) for m in sinks) else "trunk"
                    counts[kind] += 1
                    for match in SEGMENT.finditer(text):
                        groups[kind][match.group(1)] += segment_length(POINT.findall(match.group(2)))
    if units is None or section != "done" or not masters:
        sys.exit(f"clock_layers: {path} has no UNITS, COMPONENTS or complete NETS section")
    return units, counts, groups


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    units, counts, groups = read(sys.argv[1])
    if not counts:
        sys.exit(f"clock_layers: {sys.argv[1]} has no net with USE CLOCK")
    for kind in ("trunk", "leaf"):
        total = sum(groups[kind].values())
        layers = ", ".join(
            f"{layer} {length / units:.0f} um ({100 * length / total:.0f}%)"
            for layer, length in sorted(groups[kind].items(), key=lambda item: int(item[0][1:]))
        ) if total else "no wires"
        print(f"clock_layers: {kind} nets {counts[kind]}, {total / units:.0f} um: {layers}")


if __name__ == "__main__":
    main()
