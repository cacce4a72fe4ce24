#!/usr/bin/env python3
# ============================================================================
# flip_driver.py
# Copy of a netlist with one driver's logic inverted
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^([ \t]+)(\S+)([ \t]+)(\\\S+ |\S+)(\s*\()(.*?)\);\n", re.M | re.S)

# Each cell becomes its complement, with the same pins
COMPLEMENT = {
    "INV": "BUFx2",
    "BUF": "INVx2",
    "AND2": "NAND2xp5",
    "NAND2": "AND2x2",
    "OR2": "NOR2xp33",
    "NOR2": "OR2x2",
}


def complement(cell):
    match = re.match(r"(INV|BUF|AND2|NAND2|OR2|NOR2)\w*?(_ASAP7_75t_\w+)$", cell)
    if match is None:
        sys.exit(f"flip_driver: no complement for cell {cell}")
    return COMPLEMENT[match.group(1)] + match.group(2)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with the driver of one net inverted")
    parser.add_argument("netlist")
    parser.add_argument("output")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--net", help="net whose driving cell is replaced by its complement")
    target.add_argument("--pin", metavar="INSTANCE/PIN", help="the same for the net on this pin")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    net = args.net
    if args.pin:
        instance, pin = args.pin.rsplit("/", 1)
        loads = [match for match in INSTANCE.finditer(text) if match.group(4).strip().lstrip("\\") == instance]
        if len(loads) != 1:
            sys.exit(f"flip_driver: {len(loads)} instances named {instance}, one expected")
        connection = re.search(r"\.%s\(\s*([^()\s]+)\s*\)" % re.escape(pin), loads[0].group(6))
        if connection is None:
            sys.exit(f"flip_driver: {instance} has no pin {pin} on a single net")
        net = connection.group(1)

    output_pin = re.compile(r"\.Y\(\s*%s\s*\)" % re.escape(net))
    drivers = [match for match in INSTANCE.finditer(text) if output_pin.search(match.group(6))]
    if len(drivers) != 1:
        sys.exit(f"flip_driver: {len(drivers)} cells drive {net}, one expected")

    driver = drivers[0]
    cell = driver.group(2)
    new_cell = complement(cell)
    start = driver.start(2)
    text = text[:start] + new_cell + text[driver.end(2):]
    print(f"flip_driver: {driver.group(4).strip()} drives {net}, now {new_cell} in place of {cell}")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
