#!/usr/bin/env python3
# ============================================================================
# eco_cone.py
# Fan-in cones of registers in a synthesized netlist
# ============================================================================

"""Writes the combinational fan-in cone of each named register's D pin as a
Tcl list, for an ECO that copies the cone into a routed database. A cone
stops at flop outputs, ports, macro pins and tie cells, and each stop names
what the database must connect there."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)")
MODULE   = re.compile(r"^module\s+(\w+)\s*\((.*?)\);", re.S | re.M)
PORT     = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", re.M)

OUTPUTS  = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
FLOP     = re.compile(r"^(DFF|SDF)")
TIE      = re.compile(r"^TIE(HI|LO)")


class ConeError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    start = None
    for match in MODULE.finditer(text):
        if match.group(1) == top:
            start = match.end()
    if start is None:
        raise ConeError(f"{path}: no module {top}")
    end = text.index("endmodule", start)
    body = text[start:end]

    inputs = set()
    outputs = set()
    for direction, width, names in PORT.findall(body):
        bits = inputs if direction == "input" else outputs
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    bits.add(f"{name}[{bit}]")
            else:
                bits.add(name)

    cells = {}
    driver = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = clean(name)
        connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS or (master not in ("rtr_port",) and pin.endswith("_out")):
                driver[net] = (name, pin)
    return inputs, outputs, cells, driver


def cone(register, inputs, cells, driver):
    if register not in cells:
        raise ConeError(f"no register {register}")
    master, connections = cells[register]
    if "D" not in connections:
        raise ConeError(f"{register} has no D pin")

    gates = {}
    stops = {}
    todo = [connections["D"]]
    while todo:
        net = todo.pop()
        if net in gates or net in stops:
            continue
        if net in inputs:
            stops[net] = ("port", net)
            continue
        if net not in driver:
            raise ConeError(f"net {net} in the cone of {register} has no driver")
        name, pin = driver[net]
        cell_master, pins = cells[name]
        if FLOP.match(cell_master):
            stops[net] = ("register", name, pin)
            continue
        if cell_master == "rtr_port" or "regfile" in cell_master:
            stops[net] = ("macro", name, pin)
            continue
        gates[net] = (name, cell_master, pins)
        if TIE.match(cell_master):
            continue
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUTS:
                todo.append(input_net)
    return connections["D"], gates, stops


def exclusive(registers, inputs, outputs, cells, driver):
    """Gates of the registers' cones that drive nothing outside them."""
    members = {}
    roots = set()
    for register in registers:
        root, gates, stops = cone(register, inputs, cells, driver)
        roots.add(root)
        for net, (name, master, pins) in gates.items():
            members[name] = net
    sinks = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                sinks.setdefault(net, []).append(name)
    kept = set(members)
    changed = True
    while changed:
        changed = False
        for name in list(kept):
            net = members[name]
            loads = sinks.get(net, [])
            outside = [load for load in loads if load not in kept and not (net in roots and load in registers)]
            if outside or net in inputs or net in outputs:
                kept.discard(name)
                changed = True
    return sorted(kept)


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--out")
    parser.add_argument("--exclusive", action="store_true",
                        help="count the gates that only the registers' D pins need, and write nothing")
    arguments = parser.parse_args()

    try:
        inputs, outputs, cells, driver = read_netlist(arguments.netlist, arguments.top)
        if arguments.exclusive:
            gates = exclusive(arguments.register, inputs, outputs, cells, driver)
            print(f"eco_cone: {len(gates)} gates drive only the D pins of {len(arguments.register)} registers")
            return
        if not arguments.out:
            sys.exit("eco_cone: --out is needed")
        lines = []
        names = set()
        for register in arguments.register:
            root, gates, stops = cone(register, inputs, cells, driver)
            names.update(name for name, master, pins in gates.values())
            lines.append(f"dict set cones {tcl(register)} root {tcl(root)}")
            for net, (name, master, pins) in sorted(gates.items()):
                pin_list = " ".join(f"{pin} {tcl(pin_net)}" for pin, pin_net in sorted(pins.items()))
                lines.append(f"dict set cones {tcl(register)} gates {tcl(name)} [list {master} {tcl(pin_list)}]")
            for net, stop in sorted(stops.items()):
                lines.append(f"dict set cones {tcl(register)} stops {tcl(net)} {tcl(' '.join(tcl(part) for part in stop))}")
            print(f"eco_cone: {register}: {len(gates)} gates, {len(stops)} stops")
    except (ConeError, OSError) as error:
        sys.exit(f"eco_cone: {error}")

    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/eco_cone.py from " + arguments.netlist + "; do not edit\n")
        out.write("set cones [dict create]\n")
        out.write("\n".join(lines) + "\n")
    print(f"eco_cone: {len(names)} gates in {len(arguments.register)} cones")


if __name__ == "__main__":
    main()
