import argparse
import collections
import os
import pathlib
import re
import statistics
import subprocess
import sys
import xml.etree.ElementTree

import klayout.db

SCRIPTS = pathlib.Path(__file__).resolve().parent

# Physical cells that the kit gives no timing view, which the timer reads as
# empty boxes.
PHYSICAL_ONLY = re.compile(r"module (DECAP|FILLER|TAP)\w* not found")

EDGES = ("west", "east", "south", "north")


class Findings:
    def __init__(self):
        self.faults = []

    def fail(self, text):
        self.faults.append(text)
        print(f"views: FAULT {text}")


def run(command, environment, log):
    with open(log, "w") as output:
        return subprocess.Popen(command, env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT)


def sections(log, findings):
    """Split a session's log by its section lines, and hold every warning
    and error against the view being read."""
    found = collections.defaultdict(list)
    current = "libraries"
    physical = 0
    for line in pathlib.Path(log).read_text().splitlines():
        match = re.match(r"views: section (.+)", line)
        if match:
            current = match[1]
            found[current]
            continue
        if re.match(r"(\[)?(warning|error)", line, re.I):
            if current == "netlist" and PHYSICAL_ONLY.search(line):
                physical += 1
            else:
                findings.fail(f"{log.name}, {current}: {line}")
            continue
        found[current].append(line)
    if "end" not in found:
        findings.fail(f"{log.name}: the session ended before reading every view")
    return found, physical


def ports_of(lines, pattern):
    ports = {}
    for line in lines:
        match = re.match(pattern, line)
        if match:
            ports[match["name"]] = match["direction"].lower()
    return ports


def compare(name, ports, netlist, findings):
    missing = sorted(set(netlist) - set(ports))
    extra = sorted(set(ports) - set(netlist))
    turned = sorted(port for port in set(ports) & set(netlist) if ports[port] != netlist[port])
    if missing:
        findings.fail(f"{name} lacks {len(missing)} ports of the netlist: {', '.join(missing[:8])}")
    if extra:
        findings.fail(f"{name} has {len(extra)} pins that the netlist lacks: {', '.join(extra[:8])}")
    if turned:
        findings.fail(f"{name} gives other directions to {', '.join(turned[:8])}")
    if not (missing or extra or turned):
        print(f"views: {name}: {len(ports)} pins, names and directions as in the netlist")


def bus_runs(names):
    """re_tdata[0], re_tdata[1], ... as re_tdata[0:127]."""
    runs = []
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match and runs and runs[-1][0] == match[1] and abs(int(match[2]) - runs[-1][2]) == 1:
            runs[-1][2] = int(match[2])
        elif match:
            runs.append([match[1], int(match[2]), int(match[2])])
        else:
            runs.append([name, None, None])
    return ", ".join(base if first is None else f"{base}[{first}]" if first == last else f"{base}[{first}:{last}]"
                     for base, first, last in runs)


def pin_table(pins, width, height):
    print("views: signal pins by edge, in order along the edge (west and east from south, south from west)")
    by_edge = collections.defaultdict(list)
    for name, (layer, (x0, y0, x1, y1)) in pins.items():
        gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(gaps, key=gaps.get)
        place = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        by_edge[edge].append((place, name, layer))
    for edge in EDGES:
        if edge not in by_edge:
            print(f"views:   {edge:5}  no pins")
            continue
        entries = sorted(by_edge[edge])
        places = [place for place, _, _ in entries]
        steps = [b - a for a, b in zip(places, places[1:])]
        layers = collections.Counter(layer for _, _, layer in entries)
        same_layer = []
        for layer in layers:
            spots = [place for place, _, pin_layer in entries if pin_layer == layer]
            same_layer += [b - a for a, b in zip(spots, spots[1:])]
        step_text = f"{min(steps):.3f} to {max(steps):.3f} um" if steps else "none"
        layer_step = f", {min(same_layer):.3f} to {max(same_layer):.3f} um on one layer" if same_layer else ""
        print(f"views:   {edge:5}  {len(entries):3d} pins  "
              f"{', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}  "
              f"from {places[0]:.3f} to {places[-1]:.3f} um, pitch {step_text}{layer_step}")
        print(f"views:          {bus_runs([name for _, name, _ in entries])}")
        scalars = [f"{name} {layer} {place:.3f}" for place, name, layer in entries if not name.endswith("]")]
        print(f"views:          single pins at: {', '.join(scalars)}")


def supply_table(shapes):
    for net in sorted(shapes):
        boxes = sorted(shapes[net], key=lambda entry: entry[1])
        layers = sorted({layer for layer, _ in boxes})
        widths = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for _, box in boxes})
        vertical = all(box[3] - box[1] > box[2] - box[0] for _, box in boxes)
        centres = sorted(((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2) for _, box in boxes)
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        print(f"views: supply {net}: {len(boxes)} {'vertical' if vertical else 'horizontal'} straps on "
              f"{', '.join(layers)}, {', '.join(f'{value:g}' for value in widths)} um wide, centres "
              f"{centres[0]:.3f} to {centres[-1]:.3f} um, pitch {', '.join(f'{value:g}' for value in steps)} um")


def read_gds(path, design, size, lef_pins, layer_map, netlist, findings):
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        findings.fail(f"GDS top cells are {tops}, not {design}")
        return
    top = layout.top_cells()[0]
    box = top.dbbox()
    print(f"views: GDS top cell {design}, {box.left:g} {box.bottom:g} to {box.right:g} {box.top:g} um")
    if (round(box.left, 3), round(box.bottom, 3)) != (0, 0) or (round(box.width(), 3), round(box.height(), 3)) != size:
        findings.fail(f"GDS outline {box} differs from the abstract's SIZE {size[0]} BY {size[1]}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells())
    if empty:
        print(f"views: GDS cells without layout: {', '.join(empty)}")

    labels = {}
    numbers = {value: key for key, value in layer_map.items()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = numbers.get((info.layer, info.datatype))
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.text.to_dtype(layout.dbu)))

    missing = sorted(set(netlist) - set(labels))
    extra = sorted(set(labels) - set(netlist) - {"VDD", "VSS"})
    if missing:
        findings.fail(f"GDS lacks labels of {len(missing)} ports: {', '.join(missing[:8])}")
    if extra:
        findings.fail(f"GDS labels {len(extra)} names that the netlist lacks: {', '.join(extra[:8])}")
    for net in ("VDD", "VSS"):
        if net not in labels:
            findings.fail(f"GDS has no label {net}")

    misplaced = []
    # A port missing from the abstract is reported with the abstract.
    for name in sorted(set(netlist) & set(labels) & set(lef_pins)):
        lef_layer, (x0, y0, x1, y1) = lef_pins[name]
        spots = [(layer, text.x, text.y) for layer, text in labels[name]]
        pin_layer = layout.find_layer(*layer_map[f"{lef_layer}.PIN"])
        fits = [
            (layer, x, y) for layer, x, y in spots
            if layer == f"{lef_layer}.LABEL" and x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3
        ]
        drawn = pin_layer is not None and any(
            not top.begin_shapes_rec_touching(pin_layer, klayout.db.DBox(x - 1e-3, y - 1e-3, x + 1e-3, y + 1e-3)).at_end()
            for _, x, y in fits
        )
        if not drawn:
            misplaced.append(f"{name} ({', '.join(f'{layer} {x:g} {y:g}' for layer, x, y in spots)})")
    if misplaced:
        findings.fail(f"GDS labels off their abstract pin or its pin shape: {'; '.join(misplaced[:6])}")
    else:
        print(f"views: GDS: {len(netlist)} port labels, each on its abstract pin's layer, position and pin shape")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--platform", type=pathlib.Path, required=True)
    parser.add_argument("--slow-libs", required=True, help="the kit's SS libraries")
    parser.add_argument("--fast-libs", required=True, help="the kit's FF libraries")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    args = parser.parse_args()

    findings = Findings()
    design = args.design
    views = {key: args.folder / f"{design}{suffix}" for key, suffix in [
        ("gds", ".gds"), ("lef", ".lef"), ("netlist", ".v"), ("sdc", ".sdc"),
        ("slow", "_slow.lib"), ("typ", "_typ.lib"), ("fast", "_fast.lib"),
        ("max", "_max.spef"), ("min", "_min.spef"),
    ]}
    for key, path in views.items():
        if not path.is_file() or path.stat().st_size == 0:
            findings.fail(f"no {path}")
    if findings.faults:
        print(f"views: fail, {len(findings.faults)} faults")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)

    # SESSIONS
    # The slow session reads the netlist, the maximum parasitics, the
    # constraints in functional mode and every timing model, and the fast
    # one the netlist again with the minimum parasitics and shift mode.
    sessions = {}
    for corner, libs, spef, mode, models in [
        ("slow", args.slow_libs, views["max"], "func", " ".join(str(views[key]) for key in ("slow", "typ", "fast"))),
        ("fast", args.fast_libs, views["min"], "shift", ""),
    ]:
        log = args.work / f"timing_{corner}.log"
        environment = {"LIBS": libs, "NETLIST": str(views["netlist"]), "SPEF": str(spef), "SDC": str(views["sdc"]),
                       "MODE": mode, "MODELS": models, "DESIGN": design}
        sessions[corner] = (log, run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "read_views.tcl")],
                                     environment, log))
    log = args.work / "abstract.log"
    environment = {"TECH_LEF": str(args.platform / "lef" / "asap7_tech_1x_201209.lef"), "LEF": str(views["lef"]),
                   "DESIGN": design}
    sessions["abstract"] = (log, run(["openroad", "-no_init", "-no_splash", "-exit",
                                      str(SCRIPTS / "read_abstract.tcl")], environment, log))
    for name, (log, process) in sessions.items():
        if process.wait() != 0:
            findings.fail(f"the {name} session stopped with exit code {process.returncode}, log {log}")

    # NETLIST AND TIMING VIEWS
    slow, physical = sections(sessions["slow"][0], findings)
    fast, _ = sections(sessions["fast"][0], findings)
    port_pattern = r"views: port (?P<name>\S+) (?P<direction>\w+)$"
    netlist = ports_of(slow["netlist"], port_pattern)
    if not netlist:
        findings.fail("the netlist gave no ports")
    print(f"views: netlist: {len(netlist)} ports; {physical} physical-only masters (fill, decap, tap) read as empty boxes")
    if ports_of(fast["netlist"], port_pattern) != netlist:
        findings.fail("the netlist gave other ports in the fast session")

    for corner, found in (("slow", slow), ("fast", fast)):
        lines = found["parasitics"]
        print(f"views: {views['max' if corner == 'slow' else 'min'].name}: "
              f"{'; '.join(line[7:] for line in lines if 'unannotated' in line and 'loaded' not in line)}")
        for line in lines:
            if "unannotated loaded driver" in line:
                findings.fail(f"{corner} parasitics: {line[7:]}")
        mode = "func" if corner == "slow" else "shift"
        constraint_lines = found[f"constraints {mode}"]
        slacks = [line[7:] for line in constraint_lines if line.startswith("views: worst")]
        if len(slacks) != 2:
            findings.fail(f"{views['sdc'].name} in mode {mode} gave no timing")
        print(f"views: {views['sdc'].name}, mode {mode}, {corner} corner: {'; '.join(slacks)}")

    for key in ("slow", "typ", "fast"):
        lines = slow[f"model {views[key].name}"]
        ports = ports_of(lines, r"views: model \S+ (?P<name>\S+) (?P<direction>\w+)$")
        buses = {re.sub(r"\[\d+\]$", "", name) for name in ports if name.endswith("]")}
        ports = {name: direction for name, direction in ports.items() if name not in buses}
        compare(views[key].name, ports, netlist, findings)
        header = views[key].read_text(errors="replace")[:4000]
        conditions = {field: re.search(rf"nom_{field} : ([-0-9.]+)", header) for field in ("voltage", "temperature")}
        if None in conditions.values():
            findings.fail(f"{views[key].name} names no nominal voltage or temperature")
        else:
            print(f"views: {views[key].name}: {conditions['voltage'][1]} V, {conditions['temperature'][1]} C")

    # ABSTRACT
    found, _ = sections(sessions["abstract"][0], findings)
    lines = found["abstract"]
    size = None
    lef_pins = {}
    lef_directions = {}
    supplies = collections.defaultdict(list)
    obstructions = collections.Counter()
    for line in lines:
        match = re.match(r"views: abstract class (\S+) size (\S+) (\S+) origin (\S+) (\S+)", line)
        if match:
            size = (round(float(match[2]), 3), round(float(match[3]), 3))
            print(f"views: abstract: class {match[1]}, SIZE {match[2]} BY {match[3]} um, origin {match[4]} {match[5]}")
            continue
        match = re.match(r"views: pin (\S+) (\w+) (\w+) (\w+) (\S+) (\S+) (\S+) (\S+)", line)
        if match:
            box = tuple(float(value) for value in match.group(5, 6, 7, 8))
            if match[3] == "SIGNAL":
                if match[1] in lef_pins:
                    findings.fail(f"abstract pin {match[1]} has more than one shape")
                lef_pins[match[1]] = (match[4], box)
                lef_directions[match[1]] = match[2].lower()
            else:
                supplies[match[1]].append((match[4], box))
            continue
        match = re.match(r"views: obstruction (\S+)", line)
        if match:
            obstructions[match[1]] += 1
    if size is None:
        findings.fail("the abstract gave no size")
    else:
        compare(views["lef"].name, lef_directions, netlist, findings)
        pin_table(lef_pins, *size)
        supply_table(supplies)
        for net in ("VDD", "VSS"):
            if net not in supplies:
                findings.fail(f"the abstract has no supply pin {net}")
        print(f"views: abstract obstructions over the outline on {', '.join(sorted(obstructions))}")

    # GDS
    technology = xml.etree.ElementTree.parse(args.platform / "KLayout" / "asap7.lyt")
    layer_map = {}
    for entry in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", entry.text or ""):
            layer_map[name] = (int(layer), int(datatype))
    if size is not None and lef_pins:
        read_gds(views["gds"], design, size, lef_pins, layer_map, netlist, findings)

    if findings.faults:
        print(f"views: fail, {len(findings.faults)} faults")
        return 1
    print(f"views: pass, {len(views)} views read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
