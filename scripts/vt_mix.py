#!/usr/bin/env python3

import argparse
import math
import os
import re
import shutil
import sys
import tempfile

SLVT_MAX = 0.32
RVT_MIN = 0.35

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DEF_COMPONENT = re.compile(r"^(\s*-\s+\S+\s+)(\S+)", re.M)
NETLIST_INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_$]*)(?=\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\()", re.M)
NETLIST_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def masters(text):
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if components:
        offset = components.start(1)
        for match in DEF_COMPONENT.finditer(components.group(1)):
            yield offset + match.start(2), offset + match.end(2), match.group(2)
        return
    for match in NETLIST_INSTANCE.finditer(text):
        if match.group(2) not in NETLIST_KEYWORDS:
            yield match.start(2), match.end(2), match.group(2)


def count(text):
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    other = {}
    for _start, _end, master in masters(text):
        match = STANDARD_CELL.match(master)
        if match and PHYSICAL_ONLY.match(master):
            physical += 1
        elif match:
            counts[match.group(2)] += 1
        else:
            other[master] = other.get(master, 0) + 1
    return counts, physical, other


def judge(counts):
    total = sum(counts.values())
    failures = []
    if total == 0:
        return ["no standard cells found"]
    if counts["SL"] > SLVT_MAX * total:
        failures.append("SLVT is %d of %d cells (%.3f%%), above %.0f%%" % (counts["SL"], total, 100 * counts["SL"] / total, 100 * SLVT_MAX))
    if counts["R"] < RVT_MIN * total:
        failures.append("RVT is %d of %d cells (%.3f%%), below %.0f%%" % (counts["R"], total, 100 * counts["R"] / total, 100 * RVT_MIN))
    return failures


def report(path, quiet=False):
    with open(path) as handle:
        text = handle.read()
    counts, physical, other = count(text)
    failures = judge(counts)
    if quiet:
        return failures
    total = sum(counts.values())
    print("Vt mix of %s" % path)
    print("%-6s %8s %8s" % ("Vt", "cells", "share"))
    for suffix in ("R", "L", "SL"):
        share = counts[suffix] / total if total else 0.0
        print("%-6s %8d %7.2f%%" % (VT_NAMES[suffix], counts[suffix], 100 * share))
    print("%-6s %8d" % ("total", total))
    print("not counted: %d tap, fill and decap cells" % physical)
    for master, number in sorted(other.items()):
        print("not counted: %d %s" % (number, master))
    print("limits: SLVT at most %.0f%%, RVT at least %.0f%%" % (100 * SLVT_MAX, 100 * RVT_MIN))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("Vt mix: %s" % ("FAIL" if failures else "PASS"))
    return failures


# SELF-TEST
# Copies of the input get new Vt suffixes in a set proportion, at and just
# past each limit.
def doctor(text, shares):
    spans = [(start, end, master) for start, end, master in masters(text)
             if STANDARD_CELL.match(master) and not PHYSICAL_ONLY.match(master)]
    total = len(spans)
    rvt = shares(total)["R"]
    slvt = shares(total)["SL"]
    pieces = []
    previous = 0
    for index, (start, end, master) in enumerate(spans):
        suffix = "R" if index < rvt else "SL" if index < rvt + slvt else "L"
        pieces.append(text[previous:start])
        pieces.append(STANDARD_CELL.match(master).group(1) + "_ASAP7_75t_" + suffix)
        previous = end
    pieces.append(text[previous:])
    return "".join(pieces)


def selftest(path):
    with open(path) as handle:
        text = handle.read()
    cases = [
        ("SLVT and RVT exactly at their limits", None,
         lambda total: {"R": math.ceil(RVT_MIN * total), "SL": math.floor(SLVT_MAX * total)}),
        ("SLVT one cell above its limit", "SLVT",
         lambda total: {"R": math.ceil(RVT_MIN * total), "SL": math.floor(SLVT_MAX * total) + 1}),
        ("RVT one cell below its limit", "RVT",
         lambda total: {"R": math.ceil(RVT_MIN * total) - 1, "SL": math.floor(SLVT_MAX * total)}),
    ]
    folder = tempfile.mkdtemp(prefix="vt_mix.")
    status = 0
    try:
        for label, expected, shares in cases:
            copy = os.path.join(folder, "doctored" + os.path.splitext(path)[1])
            with open(copy, "w") as handle:
                handle.write(doctor(text, shares))
            failures = report(copy, quiet=True)
            caught = [failure for failure in failures if expected and failure.startswith(expected)]
            if expected is None and not failures:
                print("selftest: %s: passes" % label)
            elif caught:
                print("selftest: %s: caught (%s)" % (label, caught[0]))
            else:
                print("selftest: %s: wrong verdict %s" % (label, failures or "pass"))
                status = 1
    finally:
        shutil.rmtree(folder)
    print("Vt mix selftest: %s" % ("FAIL" if status else "PASS"))
    return status


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells by Vt in a DEF or netlist")
    parser.add_argument("path", help="DEF or Verilog netlist")
    parser.add_argument("--selftest", action="store_true", help="show that doctored copies are judged right")
    args = parser.parse_args()

    if not os.path.exists(args.path):
        print("FAIL: %s is missing" % args.path)
        return 1
    if args.selftest:
        return selftest(args.path)
    return 1 if report(args.path) else 0


if __name__ == "__main__":
    sys.exit(main())
