#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# FLOORPLAN AND SCAN TARGETS
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
CHANNEL_UM = 8.0
SRAM_COUNT = 8
STREAM_PIN_LAYERS = {"M4", "M6"}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CHAIN_COUNT = 8
ADDED_FLOPS = 0                     # flops that an ECO joined to one chain

SETTINGS = [
    "tech_lef", "cell_lefs", "macro_lefs", "site", "die_margin_sites", "die_margin_rows",
    "macro_master", "signal_layers", "clock_layers", "scan_flop_pattern",
]

REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    script = "proc unknown args {}\nsource {%s}\n" % path
    script += "".join('puts "%s\\t[set %s]"\n' % (name, name) for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


class ReadError(ValueError):
    pass


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        macros[name] = {"width": 0.0, "height": 0.0, "block": False}
                elif words[0] == "SIZE" and name and len(words) >= 4:
                    try:
                        size = (float(words[1]), float(words[3]))
                    except ValueError:
                        raise ReadError("%s line %d: SIZE of %s can't be read" % (path, number, name)) from None
                    if kind == "MACRO":
                        macros[name]["width"], macros[name]["height"] = size
                    else:
                        sites[name] = size
                elif words[0] == "CLASS" and kind == "MACRO" and name and len(words) > 1:
                    macros[name]["block"] = words[1].rstrip(";") == "BLOCK"
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros, sites


def netlist_area(path, macros):
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    modules = 0
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("module "):
                modules += 1
                continue
            match = pattern.match(line)
            if not match:
                continue
            master = match.group(1)
            if master not in macros:
                unknown.add(master)
                continue
            area = macros[master]["width"] * macros[master]["height"]
            if macros[master]["block"]:
                macro_area += area
            else:
                cell_area += area
    return cell_area, macro_area, unknown, modules


def unescape(name):
    if "\\" not in name:
        return name
    return re.sub(r"\\(.)", r"\1", name)


# DEF READING
DEF_SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "NETS")
REQUIRED_SECTIONS = ("COMPONENTS", "PINS", "NETS", "ROW")


def section_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    found = []
    offset = match.start(1)
    for part in match.group(1).split(";"):
        if part.strip().startswith("-"):
            found.append((offset + len(part) - len(part.lstrip()), part.split()))
        offset += len(part) + 1
    return found


def statements(text, section):
    return [words for offset, words in section_statements(text, section)]


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# A section that is missing or cut short would otherwise read as empty, and
# an empty NETS section passes when chains are not required.
def section_failures(text, required=REQUIRED_SECTIONS):
    failures = []
    for section in DEF_SECTIONS:
        header = re.compile(r"^%s\s+(\d+)\s*;" % section, re.M).search(text)
        if header is None:
            if section in required:
                failures.append("def: no %s section" % section)
            continue
        if not re.compile(r"^END %s\s*$" % section, re.M).search(text, header.end()):
            failures.append("def: %s at line %d has no END %s" % (section, line_of(text, header.start()), section))
            continue
        found = len(section_statements(text, section))
        if found != int(header.group(1)):
            failures.append("def: %s declares %s statements, %d were read" % (section, header.group(1), found))
    if "ROW" in required and not re.search(r"^ROW\s", text, re.M):
        failures.append("def: no ROW statements")
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        failures.append("def: no END DESIGN, the file is cut short")
    return failures


def read_section(text, section, path, read):
    for offset, words in section_statements(text, section):
        try:
            read(words)
        except (ValueError, IndexError) as error:
            raise ReadError("%s line %d: %s statement can't be read (%s: %s)" % (
                path, line_of(text, offset), section, type(error).__name__, error)) from None


def parse_def(text, path="DEF"):
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ReadError("%s: no UNITS DISTANCE MICRONS statement" % path)
    design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ReadError("%s: no DIEAREA statement with two corners" % path)
    design["die"] = [int(value) for value in die.groups()]

    components = {}

    def read_component(words):
        name, master = unescape(words[1]), words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                components[name] = (master, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                break
        else:
            components[name] = (master, None, None, None)

    read_section(text, "COMPONENTS", path, read_component)
    design["components"] = components

    pins = {}

    def read_pin(words):
        name = unescape(words[1])
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            return
        layers = {words[index + 1] for index, word in enumerate(words) if word == "LAYER"}
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]))
        pins[name] = (layers, location)

    read_section(text, "PINS", path, read_pin)
    design["pins"] = pins

    nets = {}
    wire_layers = defaultdict(set)

    def read_net(words):
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        nets[name] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                wire_layers[name].add(words[position + 1])

    read_section(text, "NETS", path, read_net)
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    return design


def bank_number(name):
    match = re.search(r"\[(\d+)\]", name) or re.search(r"(\d+)", name)
    return int(match.group(1)) if match else None


def check(design, settings, macros, sites, netlist, chains_required):
    failures = []
    notes = []
    units = design["units"]
    lx, ly, ux, uy = design["die"]
    site_width, row_height = sites[settings["site"]]
    margin_x = round(int(settings["die_margin_sites"]) * site_width * units)
    margin_y = round(int(settings["die_margin_rows"]) * row_height * units)
    core = (lx + margin_x, ly + margin_y, ux - margin_x, uy - margin_y)
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units

    # Utilization and aspect
    cell_area, macro_area, unknown, modules = netlist
    if unknown:
        failures.append("netlist: cells without a LEF: %s" % " ".join(sorted(unknown)[:10]))
    if modules != 1:
        failures.append("netlist: expected one flat module, found %d" % modules)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    aspect = core_width / core_height
    notes.append("core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" % (core_width, core_height, cell_area, macro_area))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append("utilization: %.2f %% against %.0f %% +- %.0f" % (100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
    else:
        notes.append("utilization %.2f %%" % (100 * utilization))
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        failures.append("aspect: %.3f against %.1f +- %.0f %%" % (aspect, ASPECT, 100 * ASPECT_TOLERANCE))
    else:
        notes.append("aspect %.3f" % aspect)

    # SRAM row
    components = design["components"]
    master_name = settings["macro_master"]
    srams = {}
    for name, (master, x, y, orient) in components.items():
        if master == master_name:
            srams.setdefault(bank_number(name), []).append((name, x, y, orient))
    width = round(macros[master_name]["width"] * units)
    height = round(macros[master_name]["height"] * units)
    if sorted(srams) != list(range(SRAM_COUNT)) or any(len(entries) != 1 for entries in srams.values()):
        failures.append("srams: expected banks 0 to %d once each, found %s" % (SRAM_COUNT - 1, sorted(srams)))
    else:
        row = {bank: entries[0] for bank, entries in srams.items()}
        for bank, (name, x, y, orient) in sorted(row.items()):
            wanted = "FN" if bank % 2 == 0 else "N"
            if orient != wanted:
                failures.append("srams: bank %d (%s) is %s, expected %s" % (bank, name, ORIENT_NAMES.get(orient, orient), ORIENT_NAMES[wanted]))
            if y is None or y + height != core[3]:
                failures.append("srams: bank %d is not flush with the north core edge" % bank)
            if bank > 0 and x is not None and row[bank - 1][1] is not None and x <= row[bank - 1][1]:
                failures.append("srams: bank %d is not east of bank %d" % (bank, bank - 1))
        for slot in range(SRAM_COUNT // 2):
            even, odd = row[2 * slot], row[2 * slot + 1]
            if even[1] is None or odd[1] is None:
                continue
            channel = (even[1] + width, even[2], odd[1], even[2] + height)
            if (channel[2] - channel[0]) / units < CHANNEL_UM - 1e-6:
                failures.append("srams: channel of slot %d is %.3f um, under %.1f" % (slot, (channel[2] - channel[0]) / units, CHANNEL_UM))
            intruders = []
            for name, (master, x, y, orient) in components.items():
                if master == master_name or x is None or master not in macros:
                    continue
                cell_w = round(macros[master]["width"] * units)
                cell_h = round(macros[master]["height"] * units)
                if x < channel[2] and x + cell_w > channel[0] and y < channel[3] and y + cell_h > channel[1]:
                    intruders.append(name)
            if intruders:
                failures.append("srams: %d cells in the channel of slot %d, such as %s" % (len(intruders), slot, intruders[0]))
        notes.append("eight srams in one row at the north edge")

    # Pins
    def edge_of(location):
        x, y = location
        distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
        return min(distances, key=distances.get)

    sides = [("re_", "west", True), ("res_", "east", True), ("scan_", "south", False)]
    for prefix, side, stream in sides:
        group = {name: pin for name, pin in design["pins"].items() if name.startswith(prefix)}
        if not group:
            failures.append("pins: no %s* ports" % prefix)
            continue
        used = set()
        for name, (layers, location) in sorted(group.items()):
            if location is None:
                failures.append("pins: %s is not placed" % name)
                continue
            if edge_of(location) != side:
                failures.append("pins: %s is on the %s edge, expected %s" % (name, edge_of(location), side))
            if stream and not layers <= STREAM_PIN_LAYERS:
                failures.append("pins: %s is on %s, expected M4 or M6" % (name, " ".join(sorted(layers))))
            used |= layers
        if stream and len(group) > 1 and used != STREAM_PIN_LAYERS:
            failures.append("pins: %s* use %s, expected both M4 and M6" % (prefix, " ".join(sorted(used))))
    for name, (layers, location) in design["pins"].items():
        if not layers <= set(SIGNAL_LAYERS):
            failures.append("pins: %s is on %s, outside M2 to M7" % (name, " ".join(sorted(layers))))
    notes.append("%d signal pins checked" % len(design["pins"]))

    # Routing layers
    for key in ("signal_layers", "clock_layers"):
        bottom, top = settings[key].split()
        if bottom not in SIGNAL_LAYERS or top not in SIGNAL_LAYERS:
            failures.append("settings: %s %s %s reach beyond M2 to M7" % (key, bottom, top))
    above = [name for name, layers in design["wire_layers"].items() if layers & {"M8", "M9", "Pad"}]
    if above:
        failures.append("routing: %d signal nets use M8 or above, such as %s" % (len(above), above[0]))

    # Scan chains
    scan = scan_nets(design, settings)
    flops, net_of, direct_loads, repeaters = scan["flops"], scan["net_of"], scan["direct_loads"], scan["repeaters"]

    loads = {}
    scan_in_nets = [net_of.get(("PIN", "scan_in[%d]" % chain)) for chain in range(CHAIN_COUNT)]
    for net in set(net_of.values()):
        if net in direct_loads or net in repeaters:
            loads[net] = scan_reach(scan, net)[0]
    if not any(loads.get(net) for net in scan_in_nets):
        if chains_required:
            failures.append("chains: not stitched")
        else:
            notes.append("chains not stitched, not checked")
        return failures, notes

    lengths = []
    seen = set()
    for chain in range(CHAIN_COUNT):
        net = scan_in_nets[chain]
        end = net_of.get(("PIN", "scan_out[%d]" % chain))
        length = 0
        while net is not None and "scan_out[%d]" % chain not in scan_reach(scan, net)[1]:
            owners = loads.get(net, [])
            if len(owners) != 1:
                failures.append("chains: chain %d has %d scan inputs on net %s after %d flops" % (chain, len(owners), net, length))
                break
            flop = owners[0]
            if flop in seen:
                failures.append("chains: %s is on two chains or a loop" % flop)
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        if net is None or end is None or "scan_out[%d]" % chain not in scan_reach(scan, net)[1]:
            failures.append("chains: chain %d does not reach scan_out[%d]" % (chain, chain))
        lengths.append(length)
    missing = flops - seen
    if missing:
        failures.append("chains: %d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    # An ECO's flops lengthen one chain, which is balanced without them.
    balanced = sorted(lengths)
    if balanced:
        balanced[-1] -= ADDED_FLOPS
    if balanced and max(balanced) - min(balanced) > max(1, 0.01 * sum(balanced) / len(balanced)):
        failures.append("chains: unbalanced, %s flops" % lengths)
    notes.append("chains of %s flops" % " ".join(str(length) for length in lengths))
    return failures, notes


def scan_nets(design, settings):
    components = design["components"]
    flop_pattern = re.compile(settings["scan_flop_pattern"])
    scan = {
        "flops": {name for name, (master, *_rest) in components.items() if flop_pattern.search(master)},
        "net_of": {},
        "direct_loads": defaultdict(list),
        "repeaters": defaultdict(list),
        "port_of": {},
    }
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            scan["net_of"][(owner, pin)] = net
            if pin == "SI" and owner in scan["flops"]:
                scan["direct_loads"][net].append(owner)
            elif pin == "A" and owner in components and REPEATER.match(components[owner][0]):
                scan["repeaters"][net].append(owner)
            elif owner == "PIN":
                scan["port_of"][net] = pin
    return scan


# Timing repair may put buffers or inverters into a chain, so a chain is
# followed through repeaters to the next scan input or scan output.
def scan_reach(scan, net):
    direct_loads, repeaters, port_of, net_of = scan["direct_loads"], scan["repeaters"], scan["port_of"], scan["net_of"]
    found = list(direct_loads.get(net, []))
    ports = [port_of[net]] if net in port_of else []
    pending = list(repeaters.get(net, []))
    while pending:
        repeater = pending.pop()
        out = net_of.get((repeater, "Y"))
        if out is None:
            continue
        found.extend(direct_loads.get(out, []))
        if out in port_of:
            ports.append(port_of[out])
        pending.extend(repeaters.get(out, []))
    return found, ports


def run(def_path, settings, macros, sites, netlist, chains_required, quiet=False):
    failures = []
    notes = []
    try:
        with open(def_path) as handle:
            text = handle.read()
        failures = section_failures(text)
        design = parse_def(text, def_path)
    except ReadError as error:
        failures.append("def: %s" % error)
    except (OSError, UnicodeDecodeError) as error:
        failures.append("def: %s can't be read (%s)" % (def_path, error))
    else:
        check_failures, notes = check(design, settings, macros, sites, netlist, chains_required)
        failures += check_failures
    if not quiet:
        for note in notes:
            print("ok: %s" % note)
        for failure in failures:
            print("FAIL: %s" % failure)
    return failures


def selftest(def_path, settings, macros, sites, netlist, command):
    with open(def_path) as handle:
        text = handle.read()
    design = parse_def(text, def_path)
    if run(def_path, settings, macros, sites, netlist, True):
        print("selftest: the given layout fails, so the corrupted copies prove nothing")
        return 1

    # Corruptions
    master_name = settings["macro_master"]
    bank0 = next(name for name, entry in design["components"].items() if entry[0] == master_name and bank_number(name) == 0)
    pin = next(name for name in sorted(design["pins"]) if name.startswith("re_"))
    cell = next(name for name, entry in design["components"].items() if flop_like(entry[0], settings))
    odd = next(entry for name, entry in design["components"].items() if entry[0] == master_name and bank_number(name) == 1)
    ux = design["die"][2]

    def replace_line(source, start, change):
        lines = source.split("\n")
        for index, line in enumerate(lines):
            if line.lstrip().startswith(start):
                lines[index] = change(line)
                return "\n".join(lines)
        raise ValueError("no line for %s" % start)

    escaped = re.sub(r"([\[\]])", r"\\\1", bank0)
    cell_escaped = re.sub(r"([\[\]])", r"\\\1", cell)

    def turned():
        return replace_line(text, "- %s " % escaped, lambda line: line.replace(") FN ;", ") N ;")), ""

    def moved():
        return replace_line(text, "- %s " % cell_escaped,
                            lambda line: re.sub(r"PLACED \( -?\d+ -?\d+ \)", "PLACED ( %d %d )" % (odd[1] - 2000, odd[2] + 1000), line)), ""

    def cut():
        corrupted, flop = cut_chain(text, design, settings)
        return corrupted, "SI of %s removed" % flop

    # The section cases need no more than a few hundred statements of each
    # section, so they run on a shortened copy of the layout.
    small = shortened(text, 400)
    small_cell = next(name for name, entry in parse_def(small)["components"].items() if entry[1] is not None
                      and not name.startswith("TAP"))
    small_escaped = re.sub(r"([\[\]])", r"\\\1", small_cell)

    def cut_short():
        start, end = section_span(small, "NETS")
        middle = small.index("\n", (start + end) // 2)
        return small[:middle], "ends at line %d" % line_of(small, middle)

    def garbled():
        corrupted = replace_line(small, "- %s " % small_escaped,
                                 lambda line: re.sub(r"(PLACED|FIXED) \( (-?\d+) ", r"\1 ( \2x ", line))
        return corrupted, "line %d" % line_of(small, small.index("- %s " % small_escaped))

    # Each case is (label, expected failure, builder, chains required). The
    # section cases run as with --no-chains, where the chain check does not
    # notice a missing NETS section.
    cases = [
        ("bank 0 turned to R0", "srams: bank 0", turned, True),
        ("%s moved to the east edge" % pin, "pins: %s" % pin, lambda: (move_pin(text, pin, ux), ""), True),
        ("%s moved into channel 0" % cell, "srams: ", moved, True),
        ("chain 0 cut between two scan flops", "chains: chain 0 has 0 scan inputs", cut, True),
        ("COMPONENTS section removed", "def: no COMPONENTS section", lambda: (drop_section(small, "COMPONENTS"), ""), False),
        ("PINS section removed", "def: no PINS section", lambda: (drop_section(small, "PINS"), ""), False),
        ("NETS section removed", "def: no NETS section", lambda: (drop_section(small, "NETS"), ""), False),
        ("ROW statements removed", "def: no ROW statements",
         lambda: (re.sub(r"^ROW\s[^\n]*\n", "", small, flags=re.M), ""), False),
        ("file cut short in NETS", "def: no END DESIGN", cut_short, False),
        ("DIEAREA removed", "def: {path}: no DIEAREA",
         lambda: (re.sub(r"^DIEAREA[^\n]*\n", "", small, flags=re.M), ""), False),
    ]

    folder = tempfile.mkdtemp(prefix="check_floorplan.")
    path = os.path.join(folder, "corrupted.def")
    status = 0
    try:
        for label, expected, build, chains_required in cases:
            expected = expected.replace("{path}", path)
            try:
                corrupted, detail = build()
            except (ValueError, KeyError, IndexError) as error:
                print("selftest: %s: NOT caught (the copy can't be made: %s)" % (label, error))
                status = 1
                continue
            if detail:
                label = "%s, %s" % (label, detail)
            if corrupted in (text, small):
                print("selftest: %s: NOT caught (the copy is unchanged)" % label)
                status = 1
                continue
            with open(path, "w") as handle:
                handle.write(corrupted)
            failures = run(path, settings, macros, sites, netlist, chains_required, quiet=True)
            caught = [failure for failure in failures if failure.startswith(expected)]
            if caught:
                print("selftest: %s: caught (%s)" % (label, caught[0]))
            else:
                print("selftest: %s: NOT caught" % label)
                status = 1

        # A parse error must end the command with a failure that names the
        # file and line, never with a traceback, so this case runs the check
        # as a command.
        corrupted, detail = garbled()
        with open(path, "w") as handle:
            handle.write(corrupted)
        result = subprocess.run(command + ["--def", path, "--no-chains"], capture_output=True, text=True)
        wanted = "FAIL: def: %s %s: COMPONENTS statement" % (path, detail)
        caught = [line for line in result.stdout.splitlines() if line.startswith(wanted)]
        label = "x of %s garbled, %s" % (small_cell, detail)
        if result.returncode == 1 and caught and "Traceback" not in result.stderr:
            print("selftest: %s: caught, exit 1 (%s)" % (label, caught[0][len("FAIL: "):]))
        else:
            print("selftest: %s: NOT caught (exit %d)" % (label, result.returncode))
            print(result.stdout + result.stderr)
            status = 1
    finally:
        shutil.rmtree(folder)
    print("floorplan selftest: %s" % ("FAIL" if status else "PASS"))
    return status


def flop_like(master, settings):
    return re.search(settings["scan_flop_pattern"], master) is not None


def move_pin(text, pin, x):
    match = re.search(r"(- %s \+ NET .*?(?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )(\w+)" % re.escape(pin), text, re.S)
    if not match:
        raise ValueError("pin %s not found" % pin)
    return text[:match.start()] + match.group(1) + str(x) + match.group(3) + "W" + text[match.end():]


def section_span(text, section):
    start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M)
    end = re.search(r"^END %s\s*$" % section, text, re.M)
    if not start or not end:
        raise ValueError("no %s section" % section)
    return start.end(), end.start()


def shortened(text, count):
    for section in ("COMPONENTS", "NETS"):
        match = re.search(r"^(%s\s+)\d+(\s*;)(.*?)(^END %s)" % (section, section), text, re.S | re.M)
        if not match:
            raise ValueError("no %s section" % section)
        kept = [part for part in match.group(3).split(";") if part.strip().startswith("-")][:count]
        body = ";".join(kept) + ";\n"
        text = text[:match.start()] + match.group(1) + str(len(kept)) + match.group(2) + body + match.group(4) + text[match.end():]
    return text


def drop_section(text, section):
    start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M)
    end = re.search(r"^END %s\s*\n" % section, text, re.M)
    if not start or not end:
        raise ValueError("no %s section" % section)
    return text[:start.start()] + text[end.end():]


def raw_pattern(name):
    # DEF escapes brackets and some other characters in instance names.
    return "".join(character if character.isalnum() or character == "_" else r"\\?" + re.escape(character)
                   for character in name)


# The cut is made in the middle of chain 0, traced through repeaters as the
# check traces it, so that a hold buffer at the head of a routed chain does
# not take the cut.
def cut_chain(text, design, settings):
    scan = scan_nets(design, settings)
    chain = []
    net = scan["net_of"].get(("PIN", "scan_in[0]"))
    while net is not None:
        found, ports = scan_reach(scan, net)
        if "scan_out[0]" in ports or len(found) != 1 or found[0] in chain:
            break
        chain.append(found[0])
        net = scan["net_of"].get((found[0], "QN"))
    if len(chain) < 3:
        raise ValueError("chain 0 traced to %d flops only" % len(chain))
    flop = chain[len(chain) // 2]
    start, end = section_span(text, "NETS")
    nets, count = re.subn(r"\(\s*%s\s+SI\s*\)[ \t]*" % raw_pattern(flop), "", text[start:end])
    if count != 1:
        raise ValueError("%d SI connections of %s" % (count, flop))
    return text[:start] + nets + text[end:], flop


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed layout")
    parser.add_argument("--def", dest="def_path", default=os.path.join(REPO, "build/ssba/4_place.def"))
    parser.add_argument("--netlist", default=os.path.join(REPO, "build/ssba/1_synth.v"))
    parser.add_argument("--settings", default=os.path.join(REPO, "flow/settings.tcl"))
    parser.add_argument("--no-chains", action="store_true", help="accept a layout whose chains are not stitched yet")
    parser.add_argument("--selftest", action="store_true", help="also show that corrupted copies of the DEF fail")
    parser.add_argument("--added-flops", type=int, default=0, help="flops that an ECO joined to one chain")
    args = parser.parse_args()
    global ADDED_FLOPS
    ADDED_FLOPS = args.added_flops

    for path in (args.def_path, args.netlist, args.settings):
        if not os.path.exists(path):
            print("FAIL: %s is missing" % path)
            return 1
    try:
        settings = read_settings(args.settings)
    except (OSError, subprocess.CalledProcessError) as error:
        print("FAIL: the settings can't be read with tclsh: %s" % error)
        return 1

    # Any other error in reading counts as a failure, never as a pass.
    try:
        lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
        macros, sites = read_lefs(lefs)
        netlist = netlist_area(args.netlist, macros)
        if args.selftest:
            command = [sys.executable, os.path.abspath(__file__), "--netlist", args.netlist, "--settings", args.settings]
            return selftest(args.def_path, settings, macros, sites, netlist, command)
        failures = run(args.def_path, settings, macros, sites, netlist, not args.no_chains)
    except Exception as error:
        print("FAIL: %s: %s" % (type(error).__name__, error))
        print("floorplan check: FAIL")
        return 1
    print("floorplan check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
