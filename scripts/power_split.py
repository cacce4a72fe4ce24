#!/usr/bin/env python3
# ============================================================================
# power_split.py
# Power of a routed level at the workload, split by the role of its cells
# ============================================================================

"""The parts must add up to sign-off's power_mw within 0.1%, and the inputs
must agree with each other (instances, masters, a table whose sum is the
figure, a session in which no data net switches); else the script fails."""

import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib

from routed_netlist import NetlistError, read_lef, read_liberty_kinds, read_verilog
from spare_cells import is_spare, spare_cells

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOLERANCE_PCT = 0.1

PARTS = [
    ("clock", "Clock network"),
    ("register_clock", "Registers, clock pins"),
    ("register_data", "Registers, data internal"),
    ("register_rest", "Registers, switching and leakage"),
    ("sram", "SRAMs"),
    ("hold_shift", "Hold buffers, shift"),
    ("hold_crossbar", "Hold buffers, crossbar input"),
    ("hold_other", "Hold buffers, other"),
    ("delay_other", "Delay cells not named hold*"),
    ("block", "Partitions"),
    ("spare", "Spare cells"),
    ("other", "Other logic"),
]

LEGEND = """Clock network: the cells whose output is a clock net (tree buffers and
inverters, clock gates), traced from the clock ports, at the workload.
Registers, clock pins: the registers' internal power in a session with
only the clocks toggling. Registers, data internal: the rest of their
internal power at the workload. SRAMs and partitions count as sign-off
counts them: each SRAM with its Liberty power and the estimate of
power.macro_mw, each partition with the power_mw of its own sign-off run.
Hold buffers are the cells named hold*, by the class of
scripts/hold_classes.py; delay cells under other names are apart. Spare
cells are the cells named spare_*, their flops' clock pins included."""


class SplitError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_power_table(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts."""
    try:
        source = open(path)
    except OSError as error:
        raise SplitError(f"cannot read the power table {path}: {error.strerror}")
    rows = {}
    with source:
        header = source.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            missing = [column for column in COLUMNS if column not in header]
            raise SplitError(f"{path}: the header is not {' '.join(COLUMNS)}"
                             + (f" (missing {', '.join(missing)})" if missing else f" ({' '.join(header)})"))
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SplitError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected: {line.strip()[:80]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise SplitError(f"{path}:{number}: a power is not a number: {line.strip()[:80]}")
            if any(not math.isfinite(value) or value < 0 for value in values):
                raise SplitError(f"{path}:{number}: a power is negative or not finite: {line.strip()[:80]}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9):
                raise SplitError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise SplitError(f"{path}:{number}: the instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise SplitError(f"{path}: no instance")
    return rows


def read_report(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except OSError as error:
        raise SplitError(f"cannot read the report {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise SplitError(f"{path} is no JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or not isinstance(figures.get("power_mw"), (int, float)):
        raise SplitError(f"{path} gives no figure power_mw")
    return figures


def check_layout(report_path, layout_path):
    """The layout file must be one that sign-off read, with the same content:
    a table of another layout fails here even when its instances match."""
    try:
        with open(report_path) as source:
            inputs = json.load(source).get("inputs", {})
        with open(layout_path, "rb") as source:
            digest = hashlib.sha256(source.read()).hexdigest()
    except (OSError, AttributeError, json.JSONDecodeError) as error:
        raise SplitError(f"cannot compare {layout_path} with the inputs of {report_path}: {error}")
    # Sign-off names its inputs from the root of the project it ran in,
    # which holds its report as build/signoff/NAME/report.json
    parts = os.path.abspath(report_path).split(os.sep)
    root = os.getcwd()
    if len(parts) > 4 and parts[-4:-2] == ["build", "signoff"]:
        root = os.sep.join(parts[:-4])
    key = os.path.relpath(os.path.abspath(layout_path), root)
    if key not in inputs:
        raise SplitError(f"{report_path} does not list {key} among the inputs of its run")
    if inputs[key] != digest:
        raise SplitError(f"{key} is not the layout that {report_path} signed off (sha256 {digest[:12]}, "
                         f"sign-off read {str(inputs[key])[:12]})")


def read_clocks(path):
    """{clock: (period, [source ports])} of the session, and {what: [file]}
    of the files that the session read (the lines # WHAT FILE)."""
    clocks = {}
    read = {}
    try:
        with open(path) as source:
            line = source.readline()
            while line.startswith("#"):
                words = line[1:].split(None, 1)
                if len(words) == 2:
                    read.setdefault(words[0], []).append(words[1].strip())
                line = source.readline()
            header = line.rstrip("\n").split("\t")
            if header != ["clock", "period_ps", "sources"]:
                raise SplitError(f"{path}: the header is not clock period_ps sources")
            for number, line in enumerate(source, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or not fields[2]:
                    raise SplitError(f"{path}:{number}: not a clock with its sources: {line.strip()}")
                try:
                    period = float(fields[1])
                except ValueError:
                    raise SplitError(f"{path}:{number}: the period {fields[1]} is not a number")
                clocks[fields[0]] = (period, fields[2].split(","))
    except OSError as error:
        raise SplitError(f"cannot read the clocks {path}: {error.strerror}")
    if not clocks:
        raise SplitError(f"{path}: no clock")
    return clocks, read


def read_hold_cells(path):
    """{instance: (group, class)} of scripts/hold_classes.py."""
    cells = {}
    try:
        with open(path) as source:
            header = source.readline().rstrip("\n").split("\t")
            if header[:5] != ["group", "instance", "cell", "area_um2", "class"]:
                raise SplitError(f"{path}: not a table of hold_classes.py")
            for number, line in enumerate(source, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise SplitError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
                if fields[0] not in ("hold", "delay cell not named hold*") or fields[4] not in ("shift", "crossbar input", "other"):
                    raise SplitError(f"{path}:{number}: unknown group or class {fields[0]}, {fields[4]}")
                cells[fields[1]] = (fields[0], fields[4])
    except OSError as error:
        raise SplitError(f"cannot read the hold cells {path}: {error.strerror}")
    return cells


def read_macro_mw(path):
    try:
        with open(path, "rb") as source:
            limits = tomllib.load(source)
    except OSError as error:
        raise SplitError(f"cannot read the limits {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise SplitError(f"{path} is no TOML: {error}")
    return dict(limits.get("power", {}).get("macro_mw", {}))


# ----------------------------------------------------------------------------
# Roles
# ----------------------------------------------------------------------------

def clock_network(netlist, masters, kinds, clock_pins, roots):
    """Instances whose output drives a clock net, found from the clock
    source ports through every cell that is no register, block or macro;
    a clock gate passes the clock from its clock pin only. Also the
    registers whose clock pin the clocks reach, the clock gates and cells
    behind a clock gate, whose clock a session with the workload's duties
    may stop, and the leaf driver of each register behind a clock gate."""
    ports = netlist.port_bits()
    for root in roots:
        if root not in ports:
            raise SplitError(f"the clock source {root} is no port of {netlist.path}")
    cells = set()
    clocked = set()
    gated = set()
    gated_leaves = {}
    seen = set()
    stack = [(root, False, None) for root in roots]
    while stack:
        net, behind_gate, driver = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.instances[instance]
            kind = kinds.get(master)
            if masters[master].is_block:
                continue
            if kind == "register":
                if pin in clock_pins.get(master, ()):
                    clocked.add(instance)
                    if behind_gate:
                        gated_leaves[instance] = driver
                continue
            if kind == "clock_gate" and pin not in clock_pins.get(master, ()):
                continue
            cells.add(instance)
            if behind_gate or kind == "clock_gate":
                gated.add(instance)
            for out_pin, out_net in netlist.pins[instance].items():
                if masters[master].pins.get(out_pin) == "output":
                    stack.append((out_net, behind_gate or kind == "clock_gate", instance))
    return cells, clocked, gated, gated_leaves


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def rst_table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return ("   " + "  ".join(cells)).rstrip()

    body = [f".. table:: {title}", "", rule, line(header), rule]
    body += [line(row) for row in rows]
    body.append(rule)
    return "\n".join(body) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power of a routed level at the workload by the role of its cells")
    parser.add_argument("--level", required=True, help="name of the level in the tables")
    parser.add_argument("--signoff-table", required=True, help="sign-off's power/instances.tsv of the level")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--session-table", required=True, help="clock_only.tsv of flow/power_split.tcl")
    parser.add_argument("--session-clocks", required=True, help="clocks.tsv of flow/power_split.tcl")
    parser.add_argument("--netlist", required=True, help="routed netlist (final.v)")
    parser.add_argument("--layout-def", required=True,
                        help="the level's routed DEF, which sign-off's report must list among its inputs")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro or block LEF, repeated")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the sequential cells, repeated")
    parser.add_argument("--hold-cells", required=True, help="hold_cells.tsv of scripts/hold_classes.py")
    parser.add_argument("--limits", required=True, help="sign-off limits of the level, for power.macro_mw")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT",
                        help="a hardened block and the report.json of its own sign-off run, repeated")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    try:
        split(arguments)
    except (SplitError, NetlistError) as error:
        sys.exit(f"power split: FAIL {error}")


def split(arguments):
    table_path = arguments.signoff_table
    report_path = arguments.signoff_report
    session_path = arguments.session_table
    clocks_path = arguments.session_clocks

    workload = read_power_table(table_path)
    figures = read_report(report_path)
    check_layout(report_path, arguments.layout_def)
    session = read_power_table(session_path)
    clocks, session_read = read_clocks(clocks_path)
    masters = read_lef(arguments.lef)
    kinds, clock_pins = read_liberty_kinds(arguments.liberty)
    netlist = read_verilog(arguments.netlist, masters)
    hold_cells = read_hold_cells(arguments.hold_cells)
    macro_mw = read_macro_mw(arguments.limits)
    blocks = {}
    block_reports = {}
    for item in arguments.block:
        if "=" not in item:
            raise SplitError(f"--block {item} is not MASTER=REPORT")
        master, path = item.split("=", 1)
        blocks[master] = read_report(path)["power_mw"]
        block_reports[master] = path

    # ------------------------------------------------------------------
    # The inputs agree
    # ------------------------------------------------------------------

    power_mw = figures["power_mw"]
    added = {}
    for name, master in netlist.instances.items():
        if masters[master].is_block:
            if master in blocks:
                added[name] = blocks[master]
            elif master in macro_mw:
                added[name] = float(macro_mw[master])
            else:
                raise SplitError(f"{name} is a {master}, whose power neither power.macro_mw nor a --block gives")
    table_mw = 1e3 * sum(row[4] for row in workload.values())
    figure_mw = table_mw + sum(added.values())
    if abs(figure_mw - power_mw) > TOLERANCE_PCT / 100 * power_mw:
        raise SplitError(f"sign-off's table {table_path} sums to {table_mw:.4f} mW, "
                         f"{figure_mw:.4f} mW with the macros and blocks, and report.json gives "
                         f"power_mw {power_mw:.4f} mW ({100 * (figure_mw - power_mw) / power_mw:+.3f}%)")

    for label, rows, path in (("sign-off's table", workload, table_path), ("the session's table", session, session_path)):
        missing = [name for name in netlist.instances if name not in rows]
        if missing:
            raise SplitError(f"{label} {path} lacks {len(missing)} instances of the netlist, such as {missing[0]}")
        for name, row in rows.items():
            if name in netlist.instances:
                if row[0] != netlist.instances[name]:
                    raise SplitError(f"{label} gives {name} as a {row[0]}, the netlist as a {netlist.instances[name]}")
            elif not PHYSICAL.match(row[0]):
                raise SplitError(f"{label} names {name} ({row[0]}), which the netlist {arguments.netlist} lacks")
            elif row[4] > 0 and rows is workload:
                raise SplitError(f"{label} gives the physical cell {name} {row[4]:.3g} W")

    hold_named = {name for name in netlist.instances if name.startswith("hold")}
    missing = sorted(hold_named - set(hold_cells))
    if missing:
        raise SplitError(f"{arguments.hold_cells} lacks {len(missing)} hold cells, such as {missing[0]}")
    unknown = sorted(set(hold_cells) - set(netlist.instances))
    if unknown:
        raise SplitError(f"{arguments.hold_cells} names {unknown[0]}, which the netlist lacks")

    # ------------------------------------------------------------------
    # Roles
    # ------------------------------------------------------------------

    roots = [source for _, sources in clocks.values() for source in sources]
    clock_cells, clocked, gated, gated_leaves = clock_network(netlist, masters, kinds, clock_pins, roots)
    registers = {name for name, master in netlist.instances.items() if kinds.get(master) == "register"}
    if not registers:
        raise SplitError(f"the netlist {arguments.netlist} holds no register that the Liberty files describe")
    unclocked = sorted(registers - clocked)

    # The session is one in which only the clocks toggle: a cell that is
    # off the clock network switches nothing, a register's clock pin draws
    # power and the clock network's cells switch
    toggling = {name for name, row in session.items() if row[2] > 0}
    stray = sorted(toggling - clock_cells)
    if stray:
        raise SplitError(f"in the session {session_path} {len(stray)} cells off the clock network switch, "
                         f"such as {stray[0]} ({session[stray[0]][0]}): data nets toggle, or the clock network is incomplete")
    still = sorted(clock_cells - toggling - gated)
    if still:
        raise SplitError(f"{len(still)} cells of the clock network switch nothing in the session, such as {still[0]}")
    # A register behind a clock gate draws no clock power where its leaf
    # switches nothing, because its bank never loads in the workload; one
    # whose leaf switches must draw some
    stopped = {name for name, leaf in gated_leaves.items() if leaf not in toggling}
    cold = sorted(name for name in clocked - stopped if session[name][1] <= 0)
    if cold:
        raise SplitError(f"{len(cold)} clocked registers draw no clock power in the session, such as {cold[0]}")

    _, misnamed = spare_cells(netlist.instances.items())
    if misnamed:
        raise SplitError(misnamed[0])
    role = {}
    for name, master in netlist.instances.items():
        if masters[master].is_block:
            role[name] = "block" if master in blocks else "sram"
        elif is_spare(name):
            role[name] = "spare"
        elif name in hold_cells:
            group, kind = hold_cells[name]
            if name in clock_cells:
                raise SplitError(f"the hold cell {name} drives a clock net")
            if group == "hold":
                role[name] = {"shift": "hold_shift", "crossbar input": "hold_crossbar"}.get(kind, "hold_other")
            else:
                role[name] = "delay_other"
        elif name in clock_cells:
            role[name] = "clock"
        elif name in registers:
            role[name] = "register"
        else:
            role[name] = "other"

    # ------------------------------------------------------------------
    # Parts
    # ------------------------------------------------------------------

    parts = {key: 0.0 for key, _ in PARTS}
    cells = {key: 0 for key, _ in PARTS}
    negative = []
    for name, kind in role.items():
        _, internal, switching, leakage, total = workload[name]
        if kind == "register":
            clock_pin = session[name][1]
            parts["register_clock"] += clock_pin
            parts["register_data"] += internal - clock_pin
            parts["register_rest"] += switching + leakage
            for key in ("register_clock", "register_data", "register_rest"):
                cells[key] += 1
            if internal < clock_pin:
                negative.append(internal - clock_pin)
        else:
            parts[kind] += total + added.get(name, 0.0) / 1e3
            cells[kind] += 1
    for name, row in workload.items():
        if name not in role:
            parts["other"] += row[4]
    parts = {key: 1e3 * watts for key, watts in parts.items()}

    total_mw = sum(parts.values())
    difference_pct = 100 * (total_mw - power_mw) / power_mw
    if abs(difference_pct) > TOLERANCE_PCT:
        raise SplitError(f"the parts add up to {total_mw:.4f} mW and sign-off's power_mw is {power_mw:.4f} mW "
                         f"({difference_pct:+.3f}%)")

    # ------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------

    os.makedirs(arguments.out, exist_ok=True)
    sram_note = ", ".join(f"{master} {float(value):g} mW each" for master, value in macro_mw.items())
    block_note = ", ".join(f"{master} {value:.4f} mW each ({block_reports[master]})" for master, value in blocks.items())
    inputs = [
        ("sign-off table", table_path),
        ("sign-off figure", f"{report_path} (power_mw {power_mw:.4f} mW)"),
        ("session table", session_path),
        ("session clocks", f"{clocks_path} ({', '.join(f'{name} {period:g} ps' for name, (period, _) in clocks.items())})"),
        ("session inputs", "; ".join(f"{what} {files[0]}" if len(files) == 1 else f"{len(files)} {what} files"
                                     for what, files in session_read.items()) or "not named"),
        ("netlist", arguments.netlist),
        ("layout", f"{arguments.layout_def} (as sign-off read it)"),
        ("hold cells", arguments.hold_cells),
        ("macro estimate", f"{arguments.limits} ({sram_note or 'none'})"),
    ]
    if blocks:
        inputs.append(("blocks", block_note))

    rows = [(label, cells[key], parts[key], 100 * parts[key] / power_mw) for key, label in PARTS
            if key != "block" or blocks]
    with open(os.path.join(arguments.out, "power_split.tsv"), "w") as out:
        out.write(f"# power split of {arguments.level} at the workload\n")
        for name, value in inputs:
            out.write(f"# {name}: {value}\n")
        out.write("part\tcells\tpower_mw\tpct\n")
        for label, count, mw, pct in rows:
            out.write(f"{label}\t{count}\t{mw:.4f}\t{pct:.2f}\n")
        out.write(f"Sum of the parts\t{len(role)}\t{total_mw:.4f}\t{100 * total_mw / power_mw:.2f}\n")
        out.write(f"Sign-off power_mw\t\t{power_mw:.4f}\t100.00\n")

    rst_rows = [(label, f"{count:,}", f"{mw:.3f}", f"{pct:.2f}%") for label, count, mw, pct in rows]
    rst_rows.append(("Sum of the parts", f"{len(role):,}", f"{total_mw:.3f}", f"{100 * total_mw / power_mw:.2f}%"))
    rst_rows.append(("Sign-off power_mw", "", f"{power_mw:.3f}", "100.00%"))
    with open(os.path.join(arguments.out, "power_split.rst"), "w") as out:
        out.write(rst_table(f"Power split of {arguments.level} at the workload (typical corner)",
                            ("Part", "Cells", "mW", "Share"), rst_rows))
        out.write("\n" + LEGEND + "\n\nInputs: " + "; ".join(f"{name} ``{value}``" for name, value in inputs) + ".\n")

    with open(os.path.join(arguments.out, "power_roles.tsv"), "w") as out:
        out.write("instance\tcell\trole\ttotal_w\tclock_pin_internal_w\n")
        for name in sorted(role):
            clock_pin = session[name][1] if role[name] == "register" else 0.0
            out.write(f"{name}\t{netlist.instances[name]}\t{role[name]}\t{workload[name][4]:.6e}\t{clock_pin:.6e}\n")

    for label, count, mw, pct in rows:
        print(f"power split: {arguments.level} {label}: {count} cells, {mw:.3f} mW, {pct:.2f}%")
    print(f"power split: {arguments.level} sum {total_mw:.4f} mW, sign-off power_mw {power_mw:.4f} mW "
          f"({difference_pct:+.4f}%)")
    print(f"power split: {arguments.level} sign-off's own groups: clock {figures.get('clock_power_mw', float('nan')):.3f}, "
          f"sequential {figures.get('sequential_power_mw', float('nan')):.3f}, "
          f"combinational {figures.get('combinational_power_mw', float('nan')):.3f}, "
          f"macro {figures.get('macro_power_mw', float('nan')):.3f} mW")
    if negative:
        print(f"power split: {arguments.level} {len(negative)} registers draw less internal power at the workload than "
              f"their clock pins alone in the session, by {-1e3 * sum(negative):.4f} mW in all")
    if unclocked:
        print(f"power split: {arguments.level} {len(unclocked)} registers are not reached by a clock, such as {unclocked[0]}")
    print("power split: PASS")


if __name__ == "__main__":
    main()
