#!/usr/bin/env python3
# ============================================================================
# strip_ports.py
# Copy a flat netlist with some output ports made wires
# ============================================================================

import argparse
import re
import sys


def strip(text, top, ports):
    head = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if head is None:
        sys.exit(f"strip_ports: module {top} not found")
    names = [name.strip() for name in head.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        sys.exit(f"strip_ports: {top} has no port {', '.join(sorted(missing))}")
    text = text[:head.start(1)] + ",\n    ".join(kept) + text[head.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(strip(text, args.top, args.port))


if __name__ == "__main__":
    main()
