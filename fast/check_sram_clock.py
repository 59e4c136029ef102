#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
]

SRAM_MASTER = "fakeram_256x64"
SRAM_CLOCK = "clk"
SRAM_ENABLE = "ce_in"
BANKS = 8
REPEATER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
GATE = re.compile(r"^ICG\w*_ASAP7")
BANK = re.compile(r"g_bank\\?\[(\d+)\\?\]")


class CheckError(Exception):
    pass


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].rstrip(";")
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not directions:
        raise CheckError("no pin directions read from the LEFs")
    return directions


def section(text, name, path):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if not match:
        raise CheckError("%s: no %s section" % (path, name))
    entries = [part.split() for part in match.group(2).split(";") if part.strip().startswith("-")]
    if len(entries) != int(match.group(1)):
        raise CheckError("%s: %s declares %s entries and holds %d" % (path, name, match.group(1), len(entries)))
    return entries


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("%s: %s" % (path, error.strerror))

    masters = {}
    for words in section(text, "COMPONENTS", path):
        if len(words) < 3:
            raise CheckError("%s: COMPONENTS entry '%s' has no master" % (path, " ".join(words)))
        masters[words[1]] = words[2]

    ports = set()
    for words in section(text, "PINS", path):
        if len(words) < 2:
            raise CheckError("%s: PINS entry without a name" % path)
        ports.add(words[1])

    nets = {}
    for words in section(text, "NETS", path):
        if len(words) < 2:
            raise CheckError("%s: NETS entry without a name" % path)
        name = words[1]
        terminals = []
        position = 2
        while position < len(words) and words[position] == "(":
            if position + 3 >= len(words) or words[position + 3] != ")":
                raise CheckError("%s: net %s: unreadable connection near '%s'"
                                 % (path, name, " ".join(words[position:position + 4])))
            terminals.append((words[position + 1], words[position + 2]))
            position += 4
        nets[name] = terminals
    return masters, ports, nets


class Layout:
    def __init__(self, masters, ports, nets, directions):
        self.masters = masters
        self.ports = ports
        self.net_of = {}
        self.driver = {}
        for net, terminals in nets.items():
            for instance, pin in terminals:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if pin in ports:
                        self.driver.setdefault(net, ("PIN", pin))
                    continue
                master = masters.get(instance)
                if master is None:
                    raise CheckError("net %s names %s, which is not a component" % (net, instance))
                direction = directions.get((master, pin))
                if direction is None:
                    raise CheckError("no LEF direction for %s/%s (%s)" % (instance, pin, master))
                if direction == "OUTPUT":
                    if net in self.driver and self.driver[net][0] != "PIN":
                        raise CheckError("net %s has two drivers" % net)
                    self.driver[net] = (instance, pin)

    def source(self, instance, pin):
        """Walk back from an input pin through buffers and inverters. Returns
        the first other driver, the repeaters passed and whether the signal
        is inverted there."""
        passed = []
        inverted = False
        net = self.net_of.get((instance, pin))
        while True:
            if net is None:
                return None, passed, inverted
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver, passed, inverted
            master = self.masters[driver[0]]
            if INVERTER.match(master):
                inverted = not inverted
            elif not REPEATER.match(master):
                return driver, passed, inverted
            passed.append(driver[0])
            net = self.net_of.get((driver[0], "A"))

    def reaches_port(self, instance, pin, port):
        """True when the pin is fed from the port, uninverted, through
        repeaters and gates' clock pins only."""
        for _ in range(64):
            driver, _, inverted = self.source(instance, pin)
            if driver is None or inverted:
                return False
            if driver == ("PIN", port):
                return True
            if driver[0] == "PIN" or not GATE.match(self.masters[driver[0]]):
                return False
            instance, pin = driver[0], "CLK"
        return False


def check(layout):
    failures = []
    gates = {}
    srams = sorted(name for name, master in layout.masters.items() if master == SRAM_MASTER)
    if len(srams) != BANKS:
        failures.append("%d SRAMs, %d expected" % (len(srams), BANKS))

    for sram in srams:
        bank = BANK.search(sram)
        if not bank:
            failures.append("%s: no bank number in its name" % sram)
            continue
        bank = bank.group(1)
        driver, buffers, inverted = layout.source(sram, SRAM_CLOCK)
        if inverted:
            failures.append("bank %s: SRAM clock is inverted" % bank)
        if driver is None or driver[0] == "PIN":
            failures.append("bank %s: SRAM clock comes from %s through %d buffers, not a gate"
                            % (bank, "port " + driver[1] if driver else "nothing", len(buffers)))
            continue
        gate, pin = driver
        if not GATE.match(layout.masters[gate]) or pin != "GCLK":
            failures.append("bank %s: SRAM clock is driven by %s/%s (%s), not a clock gate"
                            % (bank, gate, pin, layout.masters[gate]))
            continue
        gate_bank = BANK.search(gate)
        if not gate_bank or gate_bank.group(1) != bank or "u_store" not in gate:
            failures.append("bank %s: SRAM clock is gated by %s, another bank's gate" % (bank, gate))
        if gate in gates:
            failures.append("bank %s: gate %s also clocks bank %s" % (bank, gate, gates[gate]))
        gates[gate] = bank
        if not layout.reaches_port(gate, "CLK", "clk"):
            failures.append("bank %s: gate %s is not clocked from port clk" % (bank, gate))
        if not layout.reaches_port(gate, "SE", "scan_en"):
            failures.append("bank %s: test enable of %s is not scan_en" % (bank, gate))
        enable = layout.source(gate, "ENA")
        ce_in = layout.source(sram, SRAM_ENABLE)
        if enable[0] is None or (enable[0], enable[2]) != (ce_in[0], ce_in[2]):
            failures.append("bank %s: gate enable from %s, SRAM ce_in from %s" % (bank, enable[0], ce_in[0]))
        print("check_sram_clock: bank %s: clk <- %d repeaters <- %s (%s)"
              % (bank, len(buffers), gate, layout.masters[gate]))
    return failures


def run(def_path, directions):
    masters, ports, nets = read_def(def_path)
    return check(Layout(masters, ports, nets, directions))


def selftest(def_path, directions):
    with open(def_path) as handle:
        text = handle.read()
    masters, ports, nets = read_def(def_path)
    layout = Layout(masters, ports, nets, directions)
    srams = sorted(name for name, master in masters.items() if master == SRAM_MASTER)
    first_net = layout.net_of[(srams[0], SRAM_CLOCK)]
    second_net = layout.net_of[(srams[1], SRAM_CLOCK)]
    (gate, _), buffers, _ = layout.source(srams[0], SRAM_CLOCK)
    if not buffers:
        raise CheckError("selftest: no buffer between %s and its gate" % srams[0])
    gated_net = layout.net_of[(buffers[-1], "A")]
    root_net = layout.net_of[(gate, "CLK")]
    buffer = buffers[-1]

    def move(source, instance, pin, from_net, to_net):
        terminal = "( %s %s )" % (instance, pin)
        pattern = re.compile(r"^(\s*- %s(?=\s).*?;)" % re.escape(from_net), re.S | re.M)
        match = pattern.search(source)
        if not match or terminal not in match.group(1):
            raise CheckError("selftest: %s is not on %s" % (terminal, from_net))
        source = source[:match.start()] + match.group(1).replace(terminal, "", 1) + source[match.end():]
        pattern = re.compile(r"^(\s*- %s(?=\s))" % re.escape(to_net), re.M)
        return pattern.sub(lambda found: found.group(1) + " " + terminal, source, count=1)

    cases = {
        # the tree stage's buffer tied to the root, as release 2.0 built it
        "buffer bypasses the gate": move(text, buffer, "A", gated_net, root_net),
        "two banks' clocks swapped": move(move(text, srams[0], SRAM_CLOCK, first_net, second_net),
                                          srams[1], SRAM_CLOCK, second_net, first_net),
        "no NETS section": re.sub(r"^NETS\s+\d+\s*;.*?^END NETS\s*$", "", text, flags=re.S | re.M),
        "unreadable connection": text.replace("( %s %s )" % (srams[0], SRAM_CLOCK), "( %s" % srams[0], 1),
    }
    caught = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, corrupted in cases.items():
            path = os.path.join(folder, "corrupted.def")
            with open(path, "w") as handle:
                handle.write(corrupted)
            try:
                failures = run(path, directions)
            except CheckError as error:
                failures = [str(error)]
            if failures:
                caught += 1
                print("check_sram_clock: selftest: %s: caught (%s)" % (name, failures[0]))
            else:
                print("check_sram_clock: selftest: %s: NOT caught" % name)
    return caught == len(cases)


def main():
    parser = argparse.ArgumentParser(description="Each SRAM clock pin is driven through its own bank's clock gate")
    parser.add_argument("--def", dest="def_path", default=os.path.join(REPO, "build/ssba_fast/final/ssba.def"))
    parser.add_argument("--selftest", action="store_true", help="also show that corrupted copies of the DEF fail")
    args = parser.parse_args()

    try:
        directions = read_directions([os.path.join(PLATFORM_DIR, path) for path in LEFS])
        failures = run(args.def_path, directions)
        if not failures and args.selftest and not selftest(args.def_path, directions):
            failures.append("selftest: a corrupted layout passed")
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        print("check_sram_clock: FAIL: %s" % failure)
    print("check_sram_clock: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
