#!/usr/bin/env python3

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

CLOCK_GATE = "ICGx1_ASAP7_75t_R"
SRAM = "fakeram_256x64"

STUBS = f"""(* blackbox *)
module {CLOCK_GATE} (input CLK, input ENA, input SE, output GCLK);
endmodule
(* blackbox *)
module {SRAM} (input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [63:0] wd_in, output [63:0] rd_out);
endmodule
"""


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"mutant_miter: synthesis front end failed, see {log}\n{result.stderr[-2000:]}")


def rtl_files(folder):
    files = sorted(Path(folder).glob("*.sv"))
    packages = [f for f in files if f.name.endswith("_pkg.sv")]
    return packages + [f for f in files if f not in packages]


# CLOCK GATES AS ENABLES
# Every flop behind a clock gate becomes an enabled flop on the gate's own
# clock. The gate's latch passes the enable that stands before the rising
# edge, so this is exact with scan_en held low.
def parse_connections(body):
    connections = {}
    for line in body.splitlines():
        match = re.match(r"\s*connect (\\\S+) (.+)$", line)
        if match:
            connections[match.group(1)] = match.group(2).strip()
    return connections


def gates_to_enables(text):
    cell_pattern = re.compile(r"(^\s*cell (\S+) (\S+)\n)(.*?)(^\s*end\n)", re.M | re.S)
    gates = {}
    for match in cell_pattern.finditer(text):
        if match.group(2) == "\\" + CLOCK_GATE:
            pins = parse_connections(match.group(4))
            gates[pins["\\GCLK"]] = (pins["\\CLK"], pins["\\ENA"])
    counter = [0]
    extra = []

    def rewrite(match):
        kind, name, body = match.group(2), match.group(3), match.group(4)
        if kind == "\\" + CLOCK_GATE:
            return ""
        pins = parse_connections(body)
        clock = pins.get("\\CLK")
        if clock not in gates:
            if clock is not None and any(net in clock for net in gates):
                sys.exit(f"mutant_miter: {name} takes part of a gated clock")
            return match.group(0)
        if kind not in ("$dff", "$dffe"):
            sys.exit(f"mutant_miter: {name} is a {kind} behind a clock gate")
        source, enable = gates[clock]
        body = body.replace(f"connect \\CLK {clock}\n", f"connect \\CLK {source}\n")
        if kind == "$dff":
            body = body.replace("    parameter \\WIDTH", "    parameter \\EN_POLARITY 1'1\n    parameter \\WIDTH", 1)
            body += f"    connect \\EN {enable}\n"
        else:
            counter[0] += 1
            both = f"$gate_enable${counter[0]}"
            own = pins["\\EN"]
            extra.append((both, enable, own))
            body = body.replace(f"connect \\EN {own}\n", f"connect \\EN {both}\n")
        return f"{match.group(1).replace(kind, '$dffe', 1)}{body}{match.group(5)}"

    text = cell_pattern.sub(rewrite, text)
    for both, enable, own in extra:
        cell = (f"  wire {both}\n  cell $and {both}_cell\n    parameter \\A_SIGNED 0\n"
                f"    parameter \\A_WIDTH 1\n    parameter \\B_SIGNED 0\n    parameter \\B_WIDTH 1\n"
                f"    parameter \\Y_WIDTH 1\n    connect \\A {enable}\n    connect \\B {own}\n"
                f"    connect \\Y {both}\n  end\n")
        text = text.replace("\nend\n", "\n" + cell + "end\n", 1)
    return text, len(gates)


def read_design(role, folder, top, parameters, work, share):
    stubs = work / "stubs.v"
    stubs.write_text(STUBS)
    files = " ".join(str(f) for f in rtl_files(folder))
    options = " ".join(f"-G {p}" for p in parameters)
    front = work / f"{role}_front.il"
    run_yosys(f"read_slang {options} {files} {stubs} --top {top}; hierarchy -top {top}; "
              f"proc; flatten; memory -nordff; opt_clean; "
              f"expose -evert t:{SRAM} %ci1; write_rtlil {front}", work / f"{role}_front.log")
    text, gates = gates_to_enables(front.read_text())
    if f"cell \\{CLOCK_GATE} " in text:
        sys.exit(f"mutant_miter: a clock gate is left in the {role} design")
    gated = work / f"{role}_gated.il"
    gated.write_text(text)

    # REGISTERS AS PORTS
    # Each flop becomes a pair of ports, NAME.q in and NAME.d out, so that the
    # miter holds the state itself.
    flat = work / f"{role}_flat.il"
    run_yosys(f"read_rtlil {gated}; rename {top} {role}; dffunmap; opt_clean; write_rtlil {flat}",
              work / f"{role}_flat.log")
    text = flat.read_text()
    multipliers = {}
    if share:
        text, multipliers = evert_multipliers(text, role)
    text, registers = evert_registers(text, role)
    final = work / f"{role}.il"
    final.write_text(text)
    ports = work / f"{role}_ports.json"
    run_yosys(f"read_rtlil {final}; check -assert; write_json {ports}", work / f"{role}_ports.log")
    module = json.loads(ports.read_text())["modules"][role]
    return ({name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()},
            gates, multipliers)


# MULTIPLIERS AS PORTS
# Each $mul cell shows its operands and product as outputs and takes the
# value that its readers see from an input, so that the miter can hand the
# mutant the golden product wherever both cells see the same operands. A
# cell is named by its source location and an ordinal, and its parameters
# go with it, so only cells of exactly the same function are paired. The
# substitution changes no value, because two such cells with equal operands
# give equal products, and it spares the solver from proving two multipliers
# alike bit by bit.
def evert_multipliers(text, role):
    head = text.index(f"module \\{role}\n")
    tail = text.index("\nend\n", head)
    body = text[head:tail]
    number = max(int(n) for n in re.findall(r"^\s*wire .*?(?:input|output|inout) (\d+) ", body, re.M))
    added = []
    multipliers = {}
    seen = {}

    def evert(match):
        nonlocal number
        attributes, kind, inner = match.group(1), match.group(2), match.group(4)
        if kind != "$mul":
            return match.group(0)
        pins = parse_connections(inner)
        values = dict(re.findall(r"parameter \\(\w+) (\S+)", inner))
        source = re.search(r'attribute \\src "([^"]*)"', attributes)
        if source is None:
            sys.exit(f"mutant_miter: a multiplier of the {role} design has no source location")
        place = "_".join(re.sub(r"[^A-Za-z0-9]+", "_", Path(item).name) for item in source.group(1).split("|"))
        seen[place] = seen.get(place, -1) + 1
        name = f"mul.{place}.{seen[place]}"
        multipliers[name] = {key: values[key] for key in ("A_SIGNED", "B_SIGNED", "A_WIDTH", "B_WIDTH", "Y_WIDTH")}
        widths = [int(values[key]) for key in ("A_WIDTH", "B_WIDTH", "Y_WIDTH", "Y_WIDTH")]
        for end, direction, width in zip(("a", "b", "y", "in"), ("output",) * 3 + ("input",), widths):
            number += 1
            added.append(f"  wire width {width} {direction} {number} \\{name}.{end}\n")
        operand_a, operand_b, product = pins["\\A"], pins["\\B"], pins["\\Y"]
        added.append(f"  connect \\{name}.a {operand_a}\n")
        added.append(f"  connect \\{name}.b {operand_b}\n")
        added.append(f"  connect {product} \\{name}.in\n")
        inner = inner.replace(f"connect \\Y {product}\n", f"connect \\Y \\{name}.y\n")
        return f"{match.group(1)}{inner}{match.group(5)}"

    cell_pattern = re.compile(r"(^(?:[ \t]*attribute [^\n]*\n)*[ \t]*cell (\S+) (\S+)\n)(.*?)(^\s*end\n)", re.M | re.S)
    body = cell_pattern.sub(evert, body)
    wires = "".join(line for line in added if line.startswith("  wire "))
    connections = "".join(line for line in added if not line.startswith("  wire "))
    start = body.index("\n") + 1
    body = body[:start] + wires + body[start:]
    return text[:head] + body + "\n" + connections.rstrip("\n") + text[tail:], multipliers


def evert_registers(text, role):
    head = text.index(f"module \\{role}\n")
    tail = text.index("\nend\n", head)
    body = text[head:tail]
    number = max(int(n) for n in re.findall(r"^\s*wire .*?(?:input|output|inout) (\d+) ", body, re.M))
    added = []
    names = set()

    def evert(match):
        nonlocal number
        kind, cell, inner = match.group(2), match.group(3), match.group(4)
        pins = parse_connections(inner)
        if "\\Q" not in pins:
            return match.group(0)
        if kind != "$dff":
            sys.exit(f"mutant_miter: {cell} is a {kind}, which the miter does not hold")
        if pins["\\CLK"] != "\\clk":
            sys.exit(f"mutant_miter: {cell} is not clocked by clk")
        width = int(re.search(r"parameter \\WIDTH (\d+)", inner).group(1))
        target = pins["\\Q"]
        source = pins["\\D"]
        if re.fullmatch(r"\\\S+", target):
            name = target[1:]
        else:
            name = re.sub(r"^\$\S*?\$|\$\d+$", "", cell)
        if name in names:
            sys.exit(f"mutant_miter: two registers are named {name}")
        names.add(name)
        added.append(f"  wire width {width} input {number + 1} \\{name}.q\n")
        added.append(f"  wire width {width} output {number + 2} \\{name}.d\n")
        added.append(f"  connect {target} \\{name}.q\n")
        added.append(f"  connect \\{name}.d {source}\n")
        number += 2
        return ""

    cell_pattern = re.compile(r"(^(?:[ \t]*attribute [^\n]*\n)*[ \t]*cell (\S+) (\S+)\n)(.*?)(^\s*end\n)", re.M | re.S)
    body = cell_pattern.sub(evert, body)
    return text[:head] + body + "\n" + "".join(added).rstrip("\n") + text[tail:], names


def escaped(role, name):
    return f"\\{role}.{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--relation", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bmc", type=int, help="search this many cycles for a difference instead")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    text = Path(args.relation).read_text().splitlines()
    top = None
    parameters = []
    reset_cycles = 0
    depth = 2
    share = False
    for line in text:
        word, _, rest = line.split("#")[0].strip().partition(" ")
        if word == "unit":
            top = rest.strip()
        elif word == "parameter":
            parameters.append(rest.strip())
        elif word == "reset":
            reset_cycles = int(rest)
        elif word == "depth":
            depth = int(rest)
        elif word == "share":
            if rest.strip() != "multipliers":
                sys.exit(f"mutant_miter: {args.relation} can share multipliers only")
            share = True
    if top is None:
        sys.exit(f"mutant_miter: {args.relation} names no unit")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    golden, gates, multipliers = read_design("g", args.golden, top, parameters, work, share)
    mutant, _, mutant_multipliers = read_design("m", args.mutant, top, parameters, work, share)
    if multipliers != mutant_multipliers:
        sys.exit("mutant_miter: the two designs have other multipliers: "
                 + ", ".join(sorted(n for n in set(multipliers) | set(mutant_multipliers)
                                    if multipliers.get(n) != mutant_multipliers.get(n))))
    if golden != mutant:
        sys.exit("mutant_miter: the two designs have other ports or registers: "
                 + ", ".join(sorted(n for n, _ in set(golden.items()) ^ set(mutant.items()))))
    registers = {n[:-2]: w for n, (d, w) in golden.items() if n.endswith(".q") and d == "input"}
    for name in registers:
        if golden.get(f"{name}.d") != ("output", registers[name]):
            sys.exit(f"mutant_miter: register {name} has no next state")

    # RELATION
    # "unit NAME" and "parameter NAME=VALUE" choose the module that both
    # designs are cut down to. "reset N" holds rst_n low for the first N
    # cycles, and "depth N" sets the length of the induction. "differs NAME"
    # lets a register of the mutant leave its partner (every register with
    # "differs *"), "unread NAME" leaves a port out of the comparison, and
    # "holds EXPR" states a condition over G(name) and M(name) that must hold
    # in every cycle. "starts EXPR" is a condition that the first cycle meets,
    # such as a reset already under way. "share multipliers" gives the
    # mutant's multiplier the golden product when both see the same operands.
    differs, unread, holds, starts = set(), set(), [], []
    for number, line in enumerate(text, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        word, _, rest = line.partition(" ")
        if word in ("unit", "parameter", "reset", "depth", "share"):
            continue
        if word == "differs":
            differs.add(rest.strip())
        elif word == "unread":
            unread.add(rest.strip())
        elif word == "holds":
            holds.append(rest.strip())
        elif word == "starts":
            starts.append(rest.strip())
        else:
            sys.exit(f"mutant_miter: {args.relation} line {number} is not read: {line}")
    if "*" in differs:
        differs = set(registers)
    for name in differs | unread:
        if name not in registers and name not in golden:
            sys.exit(f"mutant_miter: {name} names no port or register")

    state_ports = {f"{name}.{end}" for name in registers for end in "qd"}
    state_ports |= {f"{name}.{end}" for name in multipliers for end in ("a", "b", "y", "in")}
    inputs = {n: w for n, (d, w) in golden.items() if d == "input" and n not in state_ports}
    outputs = {n: w for n, (d, w) in golden.items() if d == "output" and n not in state_ports}
    lines = ["module miter (input clk);"]
    for name, width in inputs.items():
        if name not in ("clk", "scan_en"):
            lines.append(f"  (* anyseq *) wire [{width - 1}:0] {escaped('i', name)};")

    # STATE
    # A register that the mutant keeps apart has a copy for each design and
    # both start alike. Every other register is held once and read by both,
    # and both designs must then give it the same next state.
    for name, width in registers.items():
        roles = ("g", "m") if name in differs else ("s",)
        for role in roles:
            lines.append(f"  reg [{width - 1}:0] {escaped(role, name)};")
            source = "g" if role == "s" else role
            lines.append(f"  always @(posedge clk) {escaped(role, name)} <= {escaped(source, name + '.d')};")
    for role in ("g", "m"):
        for name, width in golden.items():
            if width[0] == "output":
                lines.append(f"  wire [{width[1] - 1}:0] {escaped(role, name)};")
    for role in ("g", "m"):
        connections = []
        for name, (direction, _) in golden.items():
            if name == "clk":
                source = "clk"
            elif name == "scan_en":
                source = "1'b0"
            elif name.endswith(".q") and name[:-2] in registers:
                source = escaped(role if name[:-2] in differs else "s", name[:-2])
            elif name.endswith(".in") and name[:-3] in multipliers:
                own = name[:-3]
                source = escaped("g", own + ".y")
                if role == "m":
                    same = " && ".join(f"{escaped('m', own + end)} == {escaped('g', own + end)}" for end in (".a", ".b"))
                    source = f"({same}) ? {source} : {escaped('m', own + '.y')}"
            elif direction == "input":
                source = escaped("i", name)
            else:
                source = escaped(role, name)
            connections.append(f"    .\\{name} ({source})")
        lines.append(f"  {role} u_{role} (\n" + ",\n".join(connections) + "\n  );")

    def value(match):
        name = match.group(2)
        if name not in registers:
            return escaped("g" if match.group(1) == "G" else "m", name)
        if name not in differs:
            return escaped("s", name)
        return escaped("g" if match.group(1) == "G" else "m", name)

    def substitute(condition):
        return re.sub(r"\b([GM])\(([^()]+)\)", value, condition)

    if reset_cycles:
        lines.append("  reg [7:0] cycle = 8'd0;")
        lines.append("  always @(posedge clk) if (cycle != 8'd255) cycle <= cycle + 8'd1;")
        lines.append(f"  always @* if (cycle < 8'd{reset_cycles}) assume ({escaped('i', 'rst_n')} == 1'b0);")
    labels = []
    lines.append("  always @* begin")
    lines.append("    if ($initstate) begin")
    for name in sorted(differs):
        lines.append(f"      assume ({escaped('g', name)} == {escaped('m', name)});")
    for condition in starts:
        lines.append(f"      assume ({substitute(condition)});")
    lines.append("    end")
    for name in registers:
        if name not in differs:
            label = f"next_{len(labels)}"
            labels.append(f"{label} {name}")
            lines.append(f"    {label}: assert ({escaped('g', name + '.d')} == {escaped('m', name + '.d')});")
    for name in outputs:
        if name not in unread:
            label = f"port_{len(labels)}"
            labels.append(f"{label} {name}")
            lines.append(f"    {label}: assert ({escaped('g', name)} == {escaped('m', name)});")
    for number, condition in enumerate(holds):
        text = substitute(condition)
        labels.append(f"relation_{number} {condition}")
        lines.append(f"    relation_{number}: assert ({text});")
    lines.append("  end")
    lines.append("endmodule")
    (work / "miter.sv").write_text("\n".join(lines) + "\n")
    (work / "labels.txt").write_text("\n".join(labels) + "\n")
    if args.bmc:
        mode = f"mode bmc\ndepth {args.bmc}"
    else:
        mode = f"mode prove\ndepth {depth}"
    (work / "proof.sby").write_text(
        f"[options]\n{mode}\ntimeout {args.timeout}\n\n[engines]\nsmtbmc yices\n\n"
        "[script]\nread_rtlil g.il\nread_rtlil m.il\nread_verilog -formal -sv miter.sv\n"
        "prep -flatten -top miter\n\n[files]\ng.il\nm.il\nmiter.sv\n")
    print(f"mutant_miter: {top}, {len(registers)} registers, {len(differs)} of them kept apart, "
          f"{len(outputs) - len(unread)} outputs compared, {len(holds)} relations, "
          f"{gates} clock gates as enables, {len(multipliers)} multipliers shared")


if __name__ == "__main__":
    main()
