#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"no module {top}")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The declaration stays as a wire, so the logic that drove the port is kept
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{port} is not declared as an output of {top}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = drop_ports(text, args.top, args.remove_port)
    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
