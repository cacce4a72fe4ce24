#!/usr/bin/env python3
# ============================================================================
# hold_classes.py
# Hold buffers of a routed level by the path they pad
# ============================================================================

"""A hold buffer (named hold* by repair) is traced forward through buffers,
delay cells and inverters to the pins its chain ends on, and backward to
its driver. It is a shift buffer when every end is a scan flop's SI pin or
a scan output, and a crossbar-input buffer when the partition's chain
starts at an xb_* input port or the top's chain ends on a partition's xb_*
pin. Delay cells under other names are classed and reported apart, since
repair also resizes cells."""

import argparse
import os
import re
import sys

from routed_netlist import BUFFER_OR_INVERTER, NetlistError, read_lef, read_verilog
from spare_cells import is_spare, spare_cells

HOLD_PREFIX = "hold"
DELAY_CELL = re.compile(r"^HB\d")
SCAN_FLOP = re.compile(r"^SDF")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)", re.I)
CROSSBAR_PORT = re.compile(r"^xb_(valid|vc|flit|side)(\[\d+\])?$")
CROSSBAR_PIN = re.compile(r"^xb_")
SCAN_OUT_PORT = re.compile(r"^scan_out(\[\d+\])?$")

CLASSES = ("shift", "crossbar input", "other")


class ClassError(Exception):
    pass


def trace(netlist, masters, cell):
    """(source, ends) of the buffer chain through CELL. The source is
    'port NAME' or 'INSTANCE/PIN (MASTER)'; each end is ('port', NAME,
    direction) or ('pin', INSTANCE, PIN)."""
    pins = netlist.pins[cell]
    master = masters[netlist.instances[cell]]
    inputs = [net for pin, net in pins.items() if master.pins.get(pin) == "input"]
    outputs = [net for pin, net in pins.items() if master.pins.get(pin) == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        raise ClassError(f"{cell} ({master.name}) is not connected as a buffer: "
                         f"{len(inputs)} input and {len(outputs)} output nets")
    ports = netlist.port_bits()

    # Backward to the first pin that is no buffer or inverter output
    net = inputs[0]
    seen = {cell}
    while True:
        drivers = netlist.drivers.get(net, [])
        if net in ports and ports[net] == "input":
            source = f"port {net}"
            break
        if len(drivers) != 1:
            raise ClassError(f"the chain of {cell} has {len(drivers)} drivers on the net {net}")
        instance, pin = drivers[0]
        driver_master = netlist.instances[instance]
        if BUFFER_OR_INVERTER.match(driver_master) and instance not in seen:
            seen.add(instance)
            ins = [n for p, n in netlist.pins[instance].items() if masters[driver_master].pins.get(p) == "input"]
            if len(ins) != 1:
                raise ClassError(f"the buffer {instance} of the chain of {cell} has {len(ins)} input nets")
            net = ins[0]
            continue
        if instance in seen:
            raise ClassError(f"the chain of {cell} is a loop through {instance}")
        source = f"{instance}/{pin} ({driver_master})"
        break

    # Forward to every pin that is no buffer or inverter input
    ends = []
    stack = [outputs[0]]
    visited = {cell}
    while stack:
        net = stack.pop()
        loads = netlist.loads.get(net, [])
        if net in ports and ports[net] != "input":
            ends.append(("port", net, ports[net]))
        for instance, pin in loads:
            load_master = netlist.instances[instance]
            if BUFFER_OR_INVERTER.match(load_master):
                if instance in visited:
                    raise ClassError(f"the chain of {cell} is a loop through {instance}")
                visited.add(instance)
                stack.extend(n for p, n in netlist.pins[instance].items()
                             if masters[load_master].pins.get(p) == "output")
            else:
                ends.append(("pin", instance, pin))
    if not ends:
        raise ClassError(f"the chain of {cell} ends on no pin or port")
    return source, ends


def classify(netlist, masters, rule, source, ends):
    """(class, note) of a chain."""
    def is_shift_end(end):
        if end[0] == "port":
            return bool(SCAN_OUT_PORT.match(end[1]))
        return end[2] == "SI" and bool(SCAN_FLOP.match(netlist.instances[end[1]]))

    shift_ends = [end for end in ends if is_shift_end(end)]
    if rule == "partition":
        crossbar = bool(re.match(r"^port ", source)) and bool(CROSSBAR_PORT.match(source[5:]))
    else:
        crossbar = any(end[0] == "pin" and masters[netlist.instances[end[1]]].is_block and CROSSBAR_PIN.match(end[2])
                       for end in ends)
    if shift_ends and len(shift_ends) == len(ends):
        return ("shift", "and crossbar" if crossbar else "")
    if crossbar:
        return ("crossbar input", "and shift ends" if shift_ends else "")
    return ("other", "with shift ends" if shift_ends else "")


def family(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def path_kind(netlist, source, ends):
    """A short name of where a chain comes from and goes to, such as
    'port in_flit -> SDFHx1/D'."""
    if source.startswith("port "):
        start = "port " + re.sub(r"\[\d+\]$", "", source[5:])
    else:
        match = re.match(r"^(.*)/(\S+) \((\S+)\)$", source)
        start = f"{family(match.group(3))}/{match.group(2)}" if match else source
    kinds = set()
    for end in ends:
        if end[0] == "port":
            kinds.add("port " + re.sub(r"\[\d+\]$", "", end[1]))
        else:
            pin = re.sub(r"\[\d+\]$", "", end[2])
            kinds.add(f"{family(netlist.instances[end[1]])}/{pin}")
    return f"{start} -> {' + '.join(sorted(kinds))}"


def describe(netlist, end):
    if end[0] == "port":
        return f"port {end[1]}"
    return f"{end[1]}/{end[2]} ({netlist.instances[end[1]]})"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a routed level by the path they pad")
    parser.add_argument("netlist", help="routed netlist (final.v)")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro or block LEF, repeated")
    parser.add_argument("--rule", choices=("partition", "top"), required=True,
                        help="crossbar inputs by their source port (partition) or their block pin (top)")
    parser.add_argument("--level", required=True, help="name of the level in the reports")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        netlist = read_verilog(arguments.netlist, masters)
    except NetlistError as error:
        sys.exit(f"hold classes: {error}")

    # Spare cells are left out of the cell area that the shares divide by
    spares, misnamed = spare_cells(netlist.instances.items())
    if misnamed:
        sys.exit(f"hold classes: {misnamed[0]}")
    logic_area = 0.0
    spare_area = 0.0
    for instance, master in netlist.instances.items():
        cell = masters[master]
        if cell.is_block or NOT_LOGIC.match(master):
            continue
        if cell.area is None:
            sys.exit(f"hold classes: no LEF size for {master} ({instance})")
        if is_spare(instance):
            spare_area += cell.area
        else:
            logic_area += cell.area

    hold = sorted(name for name in netlist.instances if name.startswith(HOLD_PREFIX))
    delay = sorted(name for name, master in netlist.instances.items()
                   if DELAY_CELL.match(master) and not name.startswith(HOLD_PREFIX))
    if not hold:
        sys.exit(f"hold classes: {arguments.netlist} has no instance named {HOLD_PREFIX}*")
    for name in hold:
        if not BUFFER_OR_INVERTER.match(netlist.instances[name]):
            sys.exit(f"hold classes: {name} is a {netlist.instances[name]}, not a buffer or delay cell")

    rows = []
    try:
        for group, names in (("hold", hold), ("delay cell not named hold*", delay)):
            for name in names:
                source, ends = trace(netlist, masters, name)
                kind, note = classify(netlist, masters, arguments.rule, source, ends)
                rows.append((group, name, netlist.instances[name], masters[netlist.instances[name]].area, kind, note,
                             source, ends))
    except ClassError as error:
        sys.exit(f"hold classes: {error}")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "hold_cells.tsv"), "w") as table:
        table.write("group\tinstance\tcell\tarea_um2\tclass\tnote\tpath\tsource\tends\tfirst_ends\n")
        for group, name, master, area, kind, note, source, ends in rows:
            first = "; ".join(describe(netlist, end) for end in ends[:3])
            table.write(f"{group}\t{name}\t{master}\t{area:.5f}\t{kind}\t{note}\t{path_kind(netlist, source, ends)}\t"
                        f"{source}\t{len(ends)}\t{first}\n")

    paths = {}
    for group, name, master, area, kind, note, source, ends in rows:
        entry = paths.setdefault((group, kind, path_kind(netlist, source, ends)), [0, 0.0])
        entry[0] += 1
        entry[1] += area
    with open(os.path.join(arguments.out, "hold_paths.tsv"), "w") as table:
        table.write("level\tgroup\tclass\tpath\tcells\tarea_um2\n")
        for (group, kind, path), (count, area) in sorted(paths.items(), key=lambda item: (item[0][0], item[0][1], -item[1][0])):
            table.write(f"{arguments.level}\t{group}\t{kind}\t{path}\t{count}\t{area:.3f}\n")

    summary = []
    for group in ("hold", "delay cell not named hold*"):
        members = [row for row in rows if row[0] == group]
        for kind in CLASSES:
            chosen = [row for row in members if row[4] == kind]
            summary.append((group, kind, len(chosen), sum(row[3] for row in chosen)))
        summary.append((group, "all", len(members), sum(row[3] for row in members)))
    notes = {}
    for row in rows:
        if row[5]:
            notes[(row[0], row[4], row[5])] = notes.get((row[0], row[4], row[5]), 0) + 1

    with open(os.path.join(arguments.out, "hold_classes.tsv"), "w") as table:
        table.write(f"# level {arguments.level}, netlist {arguments.netlist}, rule {arguments.rule}\n")
        table.write(f"# logic cell area {logic_area:.3f} um2 (taps, fill, decap, blocks and spares aside)\n")
        table.write(f"# spare cells {len(spares)}, {spare_area:.3f} um2\n")
        table.write("level\tgroup\tclass\tcells\tarea_um2\tpct_of_cell_area\n")
        for group, kind, count, area in summary:
            table.write(f"{arguments.level}\t{group}\t{kind}\t{count}\t{area:.3f}\t{100 * area / logic_area:.3f}\n")

    with open(os.path.join(arguments.out, "crossbar_hold_cells.txt"), "w") as listing:
        for group, name, master, area, kind, note, source, ends in rows:
            if kind == "crossbar input":
                ends_text = "; ".join(describe(netlist, end) for end in ends)
                listing.write(f"{name}\t{master}\t{group}\tfrom {source}\tto {ends_text}\n")

    width = max(len(f"{group}, {kind}") for group, kind, _, _ in summary) + 2
    rule = "=" * width + "  " + "=" * 7 + "  " + "=" * 10 + "  " + "=" * 11
    with open(os.path.join(arguments.out, "hold_classes.rst"), "w") as rst:
        rst.write(f".. table:: Hold buffers of {arguments.level} by class ({os.path.basename(arguments.netlist)})\n\n")
        rst.write(f"   {rule}\n")
        rst.write(f"   {'Cells':<{width}}  {'Count':>7}  {'Area (um2)':>10}  {'Cell area':>11}\n")
        rst.write(f"   {rule}\n")
        for group, kind, count, area in summary:
            label = f"{'Hold buffers' if group == 'hold' else 'Delay cells not hold*'}, {kind}"
            rst.write(f"   {label:<{width}}  {count:>7,}  {area:>10.1f}  {100 * area / logic_area:>10.2f}%\n")
        rst.write(f"   {rule}\n\n")
        rst.write(f"Read from ``{arguments.netlist}`` with the LEF abstracts {', '.join('``' + os.path.basename(path) + '``' for path in arguments.lef)}.\n")

    for group, kind, count, area in summary:
        print(f"hold classes: {arguments.level} {group}, {kind}: {count} cells, {area:.1f} um2, "
              f"{100 * area / logic_area:.2f}% of {logic_area:.1f} um2")
    for (group, kind, note), count in sorted(notes.items()):
        print(f"hold classes: {arguments.level} {group}, {kind} {note}: {count} cells")
    print(f"hold classes: {arguments.level} spare cells {len(spares)}, {spare_area:.1f} um2, "
          f"outside the cell area")


if __name__ == "__main__":
    main()
