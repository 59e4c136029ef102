#!/usr/bin/env python3
import re
import sys


def strip(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py TOP IN.v OUT.v PORT...")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, ports))


if __name__ == "__main__":
    main()
