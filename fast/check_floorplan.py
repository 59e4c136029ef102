#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

# Both checks have the same file name, so the scripts folder must come
# before this one on the path.
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "scripts"))
import check_floorplan as release  # noqa: E402

# TARGETS OF THE GRADE
WINDOW_UM = 10.0
DENSITY_LIMIT = 0.65
# The limit holds after placement's scan stitch and repair, where the placer
# can still spread cells. Past it, the tree's port and hold buffers crowd the
# windows at the west pins (release-1's final layout reads 66.6% there), and
# the check reports the figure.
DENSITY_JUDGED = True
# Filler, decap and tap cells are left out of the window figure, so that it
# means the same on a placed DEF and on a filled one. The placement stage
# counts its taps, so its figure can be a little higher.
UNCOUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REQUIRED_SECTIONS = ("COMPONENTS", "PINS", "NETS")

release.SETTINGS.extend(["density_window", "region_density_limit"])   # read with release 1.0's settings


def um(value, units):
    return "%.3f" % (value / units)


def box_um(box, units):
    return "(%s)" % " ".join(um(value, units) for value in box)


def core_of(design, settings, sites):
    units = design["units"]
    site_width, row_height = sites[settings["site"]]
    margin_x = round(int(settings["die_margin_sites"]) * site_width * units)
    margin_y = round(int(settings["die_margin_rows"]) * row_height * units)
    lx, ly, ux, uy = design["die"]
    return (lx + margin_x, ly + margin_y, ux - margin_x, uy - margin_y)


def cell_box(master, x, y, orient, macros, units):
    width = round(macros[master]["width"] * units)
    height = round(macros[master]["height"] * units)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


# DEF SECTIONS
def read_rows(text, sites, units):
    pattern = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", re.M)
    rows = []
    for match in pattern.finditer(text):
        site = match.group(1)
        if site not in sites:
            raise ValueError("row site %s is in no LEF" % site)
        x, y, count_x, count_y = (int(match.group(index)) for index in range(2, 6))
        step_x, step_y = int(match.group(6) or 0), int(match.group(7) or 0)
        site_width = round(sites[site][0] * units)
        site_height = round(sites[site][1] * units)
        rows.append((x, y, x + (count_x - 1) * step_x + site_width, y + (count_y - 1) * step_y + site_height))
    total = len(re.findall(r"^ROW\s", text, re.M))
    if total != len(rows):
        raise ValueError("%d of %d ROW statements were not understood" % (total - len(rows), total))
    return rows


def read_blockages(text):
    boxes = []
    for words in release.statements(text, "BLOCKAGES"):
        if words[1] != "PLACEMENT":
            continue
        if "POLYGON" in words:
            raise ValueError("placement blockage polygons are not read")
        for index, word in enumerate(words):
            if word == "RECT":
                boxes.append(tuple(int(words[index + offset]) for offset in (2, 3, 6, 7)))
    return boxes


def read_layout(path, sites, required=REQUIRED_SECTIONS):
    with open(path) as handle:
        text = handle.read()
    failures = release.section_failures(text, required)
    design = release.parse_def(text, path)
    design["rows"] = read_rows(text, sites, design["units"])
    design["blockages"] = read_blockages(text)
    return design, failures


def read_reference(path):
    # Wires are not compared, so the net sections are cut out before the
    # routed reference is read.
    with open(path) as handle:
        text = handle.read()
    for section in ("SPECIALNETS", "NETS"):
        start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M)
        end = re.search(r"^END %s\s*$" % section, text, re.M)
        if start and end:
            text = text[:start.start()] + text[end.end():]
    failures = release.section_failures(text, ("COMPONENTS", "PINS"))
    if failures:
        raise ValueError("reference %s: %s" % (path, "; ".join(failures)))
    return release.parse_def(text, path)


# REFERENCE OUTLINE, SRAMS AND PINS
def sram_banks(design, master_name):
    banks = defaultdict(list)
    for name, (master, x, y, orient) in design["components"].items():
        if master == master_name:
            banks[release.bank_number(name)].append((name, x, y, orient))
    return banks


def compare(design, reference, settings, sites):
    failures = []
    units = design["units"]
    if units != reference["units"]:
        return ["outline: DEF units %d, reference %d" % (units, reference["units"])]

    if design["die"] != reference["die"]:
        failures.append("outline: die %s um, reference %s um" % (box_um(design["die"], units), box_um(reference["die"], units)))
    core = core_of(design, settings, sites)
    reference_core = core_of(reference, settings, sites)
    if core != reference_core:
        failures.append("outline: core %s um, reference %s um" % (box_um(core, units), box_um(reference_core, units)))

    master_name = settings["macro_master"]
    banks = sram_banks(design, master_name)
    reference_banks = sram_banks(reference, master_name)
    if sorted(banks) != sorted(reference_banks):
        failures.append("srams: banks %s, reference %s" % (sorted(banks), sorted(reference_banks)))
    for bank in sorted(set(banks) & set(reference_banks)):
        placed = [entry[1:] for entry in banks[bank]]
        wanted = [entry[1:] for entry in reference_banks[bank]]
        if placed != wanted:
            shown = ", ".join("(%s %s) %s" % (um(x or 0, units), um(y or 0, units), orient) for x, y, orient in placed)
            reference_shown = ", ".join("(%s %s) %s" % (um(x or 0, units), um(y or 0, units), orient) for x, y, orient in wanted)
            failures.append("srams: bank %d at %s, reference %s" % (bank, shown, reference_shown))

    pins = design["pins"]
    reference_pins = reference["pins"]
    for name in sorted(reference_pins):
        if name not in pins:
            failures.append("pins: %s of the reference is missing" % name)
            continue
        layers, location = pins[name]
        reference_layers, reference_location = reference_pins[name]
        if layers != reference_layers or location != reference_location:
            failures.append("pins: %s at %s on %s, reference %s on %s" % (
                name, location_um(location, units), " ".join(sorted(layers)),
                location_um(reference_location, units), " ".join(sorted(reference_layers))))
    extra = sorted(set(pins) - set(reference_pins))
    if extra:
        failures.append("pins: %d not in the reference, such as %s" % (len(extra), extra[0]))
    return failures


def location_um(location, units):
    if location is None:
        return "no location"
    return "(%s %s)" % (um(location[0], units), um(location[1], units))


# DENSITY BY WINDOW
def free_segments(row, blocked):
    x0, y0, x1, y1 = row
    segments = []
    edge = x0
    for start, end in sorted((box[0], box[2]) for box in blocked if box[1] < y1 and box[3] > y0):
        if min(start, x1) > edge:
            segments.append((edge, min(start, x1)))
        edge = max(edge, end)
    if x1 > edge:
        segments.append((edge, x1))
    return segments


def window_origins(low, high, window):
    grid = range(low // window * window, high, window)
    return sorted(set(grid) | {low, max(low, high - window)})


def overlaps(origins, window, low, high):
    found = []
    for index, origin in enumerate(origins):
        overlap = min(high, origin + window) - max(low, origin)
        if overlap > 0:
            found.append((index, overlap))
    return found


def holding(origins, window, point):
    return [index for index, origin in enumerate(origins) if origin <= point < origin + window]


# Windows lie on a grid from the die origin, with one more column and row
# flush with each end of the free rows, so that the east edge of the core and
# the strip under the SRAM row are measured in whole windows. A row under a
# blockage or macro gives no room, because no cell can be placed in it. Each
# row counts in every window that holds its lower edge, and each cell in every
# window that holds its lower-left corner, as in the placement stage.
def window_density(design, macros, window_um):
    units = design["units"]
    window = round(window_um * units)

    blocked = list(design["blockages"])
    for name, (master, x, y, orient) in design["components"].items():
        if master in macros and macros[master]["block"] and x is not None:
            blocked.append(cell_box(master, x, y, orient, macros, units))
    rows = [(row[1], row[3], free_segments(row, blocked)) for row in design["rows"]]
    rows = [row for row in rows if row[2]]
    if not rows:
        return {}, 0, [], window
    x_origins = window_origins(min(row[2][0][0] for row in rows), max(row[2][-1][1] for row in rows), window)
    y_origins = window_origins(min(row[0] for row in rows), max(row[1] for row in rows), window)

    room = defaultdict(int)
    for y0, y1, segments in rows:
        for row_index in holding(y_origins, window, y0):
            for start, end in segments:
                for column, width in overlaps(x_origins, window, start, end):
                    room[(column, row_index)] += width * (y1 - y0)

    used = defaultdict(int)
    cells = []
    unplaced = []
    for name, (master, x, y, orient) in design["components"].items():
        if UNCOUNTED.match(master) or master not in macros or macros[master]["block"]:
            continue
        if x is None:
            unplaced.append(name)
            continue
        box = cell_box(master, x, y, orient, macros, units)
        area = (box[2] - box[0]) * (box[3] - box[1])
        keys = [(column, row_index) for row_index in holding(y_origins, window, y)
                for column in holding(x_origins, window, x)]
        for key in keys:
            used[key] += area
        cells.append((area, keys))

    # Windows with less than half their area free in rows are left out, as in
    # the placement stage, because one cell there reads as a high density.
    judged = {key for key, area in room.items() if area >= window * window / 2}
    checked = {(x_origins[key[0]], y_origins[key[1]]): (used.get(key, 0), room[key]) for key in judged}
    outside = sum(area for area, keys in cells if not judged.intersection(keys))
    return checked, outside, unplaced, window


def density_check(design, macros):
    failures = []
    notes = []
    units = design["units"]
    if not design["rows"]:
        return ["density: no ROW statements"], notes, {}
    checked, outside, unplaced, window = window_density(design, macros, WINDOW_UM)
    if unplaced:
        failures.append("density: %d counted cells are not placed, such as %s" % (len(unplaced), sorted(unplaced)[0]))
    if not checked:
        failures.append("density: no window is half covered by rows")
        return failures, notes, checked

    def shown(key):
        cells, area = checked[key]
        x, y = key
        return "%.1f %% at (%s %s) to (%s %s) um" % (100.0 * cells / area, um(x, units), um(y, units),
                                                     um(x + window, units), um(y + window, units))

    densest = max(checked, key=lambda key: checked[key][0] / checked[key][1])
    over = [key for key, (cells, area) in checked.items() if cells > DENSITY_LIMIT * area]
    if over and not DENSITY_JUDGED:
        notes.append("density reported: %d of %d windows of %.0f um over %.0f %%, densest %s" % (
            len(over), len(checked), WINDOW_UM, 100 * DENSITY_LIMIT, shown(densest)))
    elif over:
        failures.append("density: %d of %d windows of %.0f um over %.0f %%, densest %s" % (
            len(over), len(checked), WINDOW_UM, 100 * DENSITY_LIMIT, shown(densest)))
    else:
        notes.append("densest %.0f um window %s, %d windows at most %.0f %%" % (
            WINDOW_UM, shown(densest), len(checked), 100 * DENSITY_LIMIT))
    notes.append("%.1f um2 of counted cells in no window that is half free, not checked" % (outside / units ** 2))
    return failures, notes, checked


# WHOLE CHECK
def check_layout(path, context, chains_required):
    settings, macros, sites, netlist, reference = context
    design, failures = read_layout(path, sites)

    original_failures, original_notes = release.check(design, settings, macros, sites, netlist, chains_required)

    # The outline is release 1.0's, so utilization and aspect follow from it:
    # their failures in release 1.0's check are dropped and the figures are
    # reported as notes.
    failures += [failure for failure in original_failures if not failure.startswith(("utilization:", "aspect:"))]
    notes = [note for note in original_notes if not note.startswith(("utilization ", "aspect "))]
    cell_area, macro_area = netlist[0], netlist[1]
    core = core_of(design, settings, sites)
    units = design["units"]
    core_width, core_height = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    notes.append("utilization %.2f %% of the fixed core, reported" % (100 * (cell_area + macro_area) / (core_width * core_height)))
    notes.append("aspect %.3f, reported" % (core_width / core_height))

    outline_failures = compare(design, reference, settings, sites)
    failures += outline_failures
    if not outline_failures:
        notes.append("die, core, %d srams and %d signal pins as in the reference" % (
            len(sram_banks(reference, settings["macro_master"])), len(reference["pins"])))

    density_failures, density_notes, checked = density_check(design, macros)
    failures += density_failures
    notes += density_notes
    return failures, notes, design, checked


def report(failures, notes):
    for note in notes:
        print("ok: %s" % note)
    for failure in failures:
        print("FAIL: %s" % failure)


def settings_failures(settings):
    failures = []
    if float(settings["density_window"]) != WINDOW_UM:
        failures.append("settings: density_window %s, expected %.0f um" % (settings["density_window"], WINDOW_UM))
    if float(settings["region_density_limit"]) > DENSITY_LIMIT:
        failures.append("settings: region_density_limit %s over %.2f" % (settings["region_density_limit"], DENSITY_LIMIT))
    return failures


# CORRUPTED COPIES
def raw_pattern(name):
    # DEF escapes brackets and some other characters in instance names.
    return "".join(character if character.isalnum() or character == "_" else r"\\?" + re.escape(character)
                   for character in name)


def move_components(text, moves):
    start, end = release.section_span(text, "COMPONENTS")
    lines = text[start:end].split("\n")
    left = set(moves)
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = release.unescape(words[1])
        if name in left:
            x, y = moves[name]
            lines[index] = re.sub(r"(PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \)", r"\1 ( %d %d )" % (x, y), line)
            left.discard(name)
    if left:
        raise ValueError("no component line for %s" % sorted(left)[0])
    return text[:start] + "\n".join(lines) + text[end:]


def grow_die(text, step):
    match = re.search(r"(DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*)(-?\d+)", text)
    if not match:
        raise ValueError("no DIEAREA")
    return text[:match.start(2)] + str(int(match.group(2)) + step) + text[match.end(2):]


def move_pin_north(text, pin, step):
    match = re.search(r"- %s \+ NET .*?(?:PLACED|FIXED) \( -?\d+ (-?\d+) \)" % re.escape(pin), text, re.S)
    if not match:
        raise ValueError("pin %s has no location" % pin)
    return text[:match.start(1)] + str(int(match.group(1)) + step) + text[match.end(1):]


def crowd(text, design, checked, macros, target, anchor):
    units = design["units"]
    window = round(WINDOW_UM * units)
    cells, area = checked[target]
    x, y = target
    if not (x <= anchor[0] < x + window and y <= anchor[1] < y + window):
        raise ValueError("anchor %s is outside the window at %s" % (box_um(anchor, units), box_um(target, units)))
    moves = {}
    for name, (master, cell_x, cell_y, orient) in sorted(design["components"].items()):
        if cells > (DENSITY_LIMIT + 0.05) * area:
            break
        if UNCOUNTED.match(master) or master not in macros or macros[master]["block"] or cell_x is None:
            continue
        if x <= cell_x < x + window and y <= cell_y < y + window:
            continue
        moves[name] = anchor
        cells += round(macros[master]["width"] * units) * round(macros[master]["height"] * units)
    if cells <= (DENSITY_LIMIT + 0.05) * area:
        raise ValueError("too few cells to crowd the window at %s" % box_um(target, units))
    return move_components(text, moves), len(moves)


def add_blockage(text, box):
    header = re.search(r"^BLOCKAGES\s+(\d+)\s*;", text, re.M)
    if not header:
        raise ValueError("no BLOCKAGES section")
    line = "\n    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % box
    return text[:header.start(1)] + str(int(header.group(1)) + 1) + text[header.end(1):header.end()] + line + text[header.end():]


def cut_chain(text, design, settings):
    flop_pattern = re.compile(settings["scan_flop_pattern"])
    flops = {name for name, entry in design["components"].items() if flop_pattern.search(entry[0])}
    si_net = {}
    qn_net = {}
    drivers = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner not in flops:
                continue
            if pin == "SI":
                si_net[owner] = net
                loads[net].append(owner)
            elif pin == "QN":
                qn_net[owner] = net
                drivers[net] = owner

    # A flop whose scan input comes straight from a flop and whose output
    # feeds a flop's scan input sits inside a chain, whatever buffers the
    # repair put at the chain ends.
    inside = sorted(flop for flop in flops
                    if si_net.get(flop) in drivers and loads.get(qn_net.get(flop)))
    if not inside:
        raise ValueError("no flop found inside a chain")
    flop = inside[len(inside) // 2]
    start, end = release.section_span(text, "NETS")
    nets, count = re.subn(r"\( %s SI \) " % raw_pattern(flop), "", text[start:end])
    if count != 1:
        raise ValueError("%d SI connections of %s" % (count, flop))
    return text[:start] + nets + text[end:], flop


def selftest(def_path, context):
    settings, macros, sites = context[0], context[1], context[2]
    failures, notes, design, checked = check_layout(def_path, context, True)
    report(failures, notes)
    if failures:
        print("selftest: the given layout fails, so the corrupted copies prove nothing")
        return 1
    with open(def_path) as handle:
        text = handle.read()
    units = design["units"]
    site_width, row_height = (round(size * units) for size in sites[settings["site"]])
    master_name = settings["macro_master"]
    bank3 = sram_banks(design, master_name)[3][0]
    pin = next(name for name in sorted(design["pins"]) if name.startswith("re_"))

    # Cells are also crowded into the top rows under the SRAM row and the last
    # 2 um at the east edge, strips that a window grid from the die origin
    # leaves out.
    window = round(WINDOW_UM * units)
    densest = max(checked, key=lambda key: checked[key][0] / checked[key][1])
    north = max(key[1] for key in checked)
    east = max(key[0] for key in checked)
    under_row = max((key for key in checked if key[1] == north), key=lambda key: checked[key][0] / checked[key][1])
    east_edge = max((key for key in checked if key[0] == east), key=lambda key: checked[key][0] / checked[key][1])

    def crowded(target, anchor, where):
        def build():
            corrupted, count = crowd(text, design, checked, macros, target, anchor)
            return corrupted, "%d cells moved to (%s %s) um %s" % (count, um(anchor[0], units), um(anchor[1], units), where)
        return build

    def blocked():
        x, y = densest
        box = (x, y, x + window, y + window // 5)
        return add_blockage(text, box), "blockage %s um over the lower fifth of the densest window" % box_um(box, units)

    def cut():
        corrupted, flop = cut_chain(text, design, settings)
        return corrupted, "SI of %s removed" % flop

    cases = [
        ("die grown by one site in x", "outline: die", lambda: (grow_die(text, site_width), "")),
        ("%s moved north by one row" % pin, "pins: %s " % pin, lambda: (move_pin_north(text, pin, row_height), "")),
        ("bank 3 moved east by one site", "srams: bank 3 ",
         lambda: (move_components(text, {bank3[0]: (bank3[1] + site_width, bank3[2])}), "")),
        ("scan chain cut", "chains: ", cut),
    ]
    density_cases = [
        ("cells crowded", "density: ", crowded(densest, (densest[0] + window // 2, densest[1] + window // 2),
                                               "in the densest window")),
        ("cells crowded under the SRAM row", "density: ",
         crowded(under_row, (under_row[0] + window // 2, under_row[1] + window - 4 * row_height), "in the top window row")),
        ("cells crowded at the east edge", "density: ",
         crowded(east_edge, (east_edge[0] + window - round(2 * units), east_edge[1] + window // 2), "in the east window column")),
        ("placement blockage added", "density: ", blocked),
    ]
    if DENSITY_JUDGED:
        cases += density_cases
    else:
        print("selftest: %d density cases: not tried, density is reported here and judged on the placed layout" % len(density_cases))

    folder = tempfile.mkdtemp(prefix="fast_check_floorplan.")
    status = 0
    try:
        for label, expected, build in cases:
            try:
                corrupted, detail = build()
            except (ValueError, KeyError, IndexError) as error:
                print("selftest: %s: NOT caught (the copy can't be made: %s)" % (label, error))
                status = 1
                continue
            if detail:
                label = "%s, %s" % (label, detail)
            path = os.path.join(folder, "corrupted.def")
            with open(path, "w") as handle:
                handle.write(corrupted)
            failures = check_layout(path, context, True)[0]
            caught = [failure for failure in failures if failure.startswith(expected)]
            if caught:
                print("selftest: %s: caught (%s)" % (label, caught[0]))
            else:
                print("selftest: %s: NOT caught" % label)
                status = 1
    finally:
        shutil.rmtree(folder)
    print("floorplan selftest: %s" % ("FAIL" if status else "PASS"))
    return status


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the 1.2 GHz grade's layout")
    parser.add_argument("--def", dest="def_path", default=os.path.join(REPO, "build/ssba_fast/4_place.def"))
    parser.add_argument("--netlist", default=os.path.join(REPO, "build/ssba_fast/1_synth.v"))
    parser.add_argument("--reference", default=os.path.join(REPO, "build/ssba/final/ssba.def"))
    parser.add_argument("--settings", default=os.path.join(REPO, "flow/settings.tcl"))
    parser.add_argument("--no-chains", action="store_true", help="accept a layout whose chains are not stitched yet")
    parser.add_argument("--selftest", action="store_true", help="also show that corrupted copies of the DEF fail")
    parser.add_argument("--density-reported", action="store_true",
                        help="report the window density of a layout past placement instead of judging it")
    args = parser.parse_args()
    global DENSITY_JUDGED
    DENSITY_JUDGED = not args.density_reported

    missing = [path for path in (args.def_path, args.netlist, args.reference, args.settings) if not os.path.isfile(path)]
    for path in missing:
        print("FAIL: %s is missing" % path)
    if missing:
        print("floorplan check: FAIL")
        return 1

    # Any error in reading counts as a failure, never as a pass.
    try:
        try:
            settings = release.read_settings(args.settings)
        except subprocess.CalledProcessError as error:
            raise ValueError("the settings can't be read with tclsh: %s" % error.stderr.strip()) from error
        lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
        macros, sites = release.read_lefs(lefs)
        netlist = release.netlist_area(args.netlist, macros)
        reference = read_reference(args.reference)
        context = (settings, macros, sites, netlist, reference)

        failures = settings_failures(settings)
        if args.selftest:
            report(failures, [])
            return 1 if failures else selftest(args.def_path, context)
        layout_failures, notes = check_layout(args.def_path, context, not args.no_chains)[:2]
        failures += layout_failures
    except Exception as error:
        print("FAIL: %s: %s" % (type(error).__name__, error))
        print("floorplan check: FAIL")
        return 1

    report(failures, notes)
    print("floorplan check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
