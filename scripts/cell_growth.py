#!/usr/bin/env python3
# ============================================================================
# cell_growth.py
# Cell growth from synthesis to the routed layout
# ============================================================================

import argparse
import re
import sys

from spare_cells import SpareError, is_spare, spare_kind

# Instance names that the layout flow gives the cells it adds
ADDED = [
    ("clock",  re.compile(r"^(clkbuf_|clock_pin_buffer)")),
    ("port",   re.compile(r"^port_buffer\d+$")),
    ("hold",   re.compile(r"^hold\d+$")),
    ("buffer", re.compile(r"^(rebuffer|load_slew|max_length|split|wire)\d+$")),
    ("remap",  re.compile(r"^(remap|clone)\d+$")),
    ("lockup", re.compile(r"^(lockup|scan_mux)")),
]
TAP  = re.compile(r"^(TAP_|PHY_)")
FILL = re.compile(r"^FILLER_")

# Copies of a tie cell are named after the load they serve
TIE_COPY      = re.compile(r"^.+_\d+$")
TIE_MASTER    = re.compile(r"^TIE(HI|LO)x")
TIE_OR_BUFFER = re.compile(r"^(TIE(HI|LO)|BUF)x")

# Masters
STANDARD_CELL   = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PLAIN_FLOP      = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(S?L)$")
SCAN_FLOP       = re.compile(r"^SDFHx(\d+)_ASAP7_75t_(S?L)$")
TAP_MASTER      = re.compile(r"^TAPCELL_")
FILL_MASTER     = re.compile(r"^FILLER")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS     = {"Y", "H", "L"}

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class GrowthError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def plain_name(name):
    """Instance name without Verilog or DEF escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    instances = {}
    header = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
    connection = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
    current = None
    try:
        source = open(path)
    except OSError as error:
        raise GrowthError(f"cannot read netlist {path}: {error.strerror}")
    with source:
        for line in source:
            if current is None:
                match = header.match(line)
                if match and match.group(1) not in KEYWORDS:
                    current = plain_name(match.group(2))
                    if current in instances:
                        raise GrowthError(f"{path}: instance {current} twice")
                    instances[current] = (match.group(1), {})
                continue
            if line.strip() == ");":
                current = None
                continue
            match = connection.match(line)
            if match:
                instances[current][1][match.group(1)] = plain_name(match.group(2))
    if not instances:
        raise GrowthError(f"{path}: no instances")
    return instances


def read_def(path):
    """Components of a DEF: name -> master. The count must match its header."""
    components = {}
    declared = None
    inside = False
    try:
        source = open(path)
    except OSError as error:
        raise GrowthError(f"cannot read DEF {path}: {error.strerror}")
    with source:
        for line in source:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[plain_name(match.group(1))] = match.group(2)
    if declared is None:
        raise GrowthError(f"{path}: no COMPONENTS section")
    if declared != len(components):
        raise GrowthError(f"{path}: header declares {declared} components, {len(components)} read")
    return components


def read_sizes(paths):
    """Area of every LEF macro, in um2."""
    sizes = {}
    for path in paths:
        name = None
        try:
            source = open(path)
        except OSError as error:
            raise GrowthError(f"cannot read LEF {path}: {error.strerror}")
        with source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def scan_removals(netlist, removed):
    """Removed ties and buffers that drove a scan_out port, directly or through each other."""
    inputs_of = {}
    output_of = {}
    for name in removed:
        master, pins = netlist[name]
        output_of[name] = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        inputs_of[name] = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    scan = {name for name, nets in output_of.items() if any(net.startswith("scan_out") for net in nets)}
    growing = True
    while growing:
        growing = False
        scan_inputs = {net for name in scan for net in inputs_of[name]}
        for name, nets in output_of.items():
            if name not in scan and any(net in scan_inputs for net in nets):
                scan.add(name)
                growing = True
    return scan


def classify(level, netlist, components, partitions):
    """Category of every routed component and of every synthesized cell that is gone."""
    categories = {}
    unknown = []
    also_resized = 0

    for name, master in components.items():
        if master in partitions:
            category = "partition"
        elif not STANDARD_CELL.search(master):
            category = "sram"
        elif TAP.match(name) and TAP_MASTER.match(master):
            category = "tap"
        elif FILL.match(name) and FILL_MASTER.match(master):
            category = "fill"
        elif is_spare(name):
            try:
                spare_kind(name, master)
            except SpareError as error:
                unknown.append(str(error))
                continue
            category = "spare"
        elif name in netlist:
            synthesized = netlist[name][0]
            plain = PLAIN_FLOP.match(synthesized)
            if plain and SCAN_FLOP.match(master):
                category = "scan"
                if SCAN_FLOP.match(master).groups() != plain.groups():
                    also_resized += 1
            elif synthesized == master:
                category = "kept"
            else:
                category = "resized"
        else:
            category = None
            for key, pattern in ADDED:
                if pattern.match(name):
                    category = key
                    break
            if category is None and TIE_MASTER.match(master) and TIE_COPY.match(name):
                category = "tie"
        if category is None:
            unknown.append(f"{name} ({master})")
        else:
            categories.setdefault(category, []).append(master)

    removed = [name for name, (master, pins) in netlist.items() if name not in components]
    for name in removed:
        if not STANDARD_CELL.search(netlist[name][0]):
            unknown.append(f"{name} ({netlist[name][0]}, a macro missing from the layout)")
    scan = scan_removals(netlist, [name for name in removed if STANDARD_CELL.search(netlist[name][0])])
    for name in removed:
        master = netlist[name][0]
        if STANDARD_CELL.search(master):
            categories.setdefault("scan_removed" if name in scan else "removed", []).append(master)

    # The count of logic cells leaves out what synthesis adds for constants
    # and for ports joined to each other
    for name, (master, pins) in netlist.items():
        if STANDARD_CELL.search(master) and TIE_OR_BUFFER.match(master):
            categories.setdefault("tie_buffer", []).append(master)

    if unknown:
        shown = "\n  ".join(unknown[:20])
        more = f"\n  and {len(unknown) - 20} more" if len(unknown) > 20 else ""
        raise GrowthError(f"{level}: {len(unknown)} instances in no category:\n  {shown}{more}")
    return categories, also_resized


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Rows of the table and their sign in the sum that gives the routed cells;
# rows of sign 0 are shown and not added
ROWS = [
    ("logic",        "Synthesized logic cells",                     0),
    ("tie_buffer",   "Synthesized tie cells and buffers",           0),
    ("synth",        "Synthesized standard cells",                 +1),
    ("kept",         "of which kept as synthesized",                0),
    ("resized",      "of which resized or threshold swapped",       0),
    ("scan",         "of which flops swapped to scan flops",        0),
    ("scan_removed", "of which removed by scan stitching",          0),
    ("removed",      "of which removed by repair",                  0),
    ("lockup",       "Lockup latches and scan muxes",              +1),
    ("clock",        "Clock tree buffers",                         +1),
    ("port",         "Port buffers",                               +1),
    ("hold",         "Hold buffers",                               +1),
    ("buffer",       "Repair buffers",                             +1),
    ("remap",        "Repair gates (remapped logic)",              +1),
    ("tie",          "Tie cell copies",                            +1),
    ("scan_removed", "Removed by scan stitching",                  -1),
    ("removed",      "Removed by repair",                          -1),
    ("cells",        "Routed cells",                                0),
    ("spare",        "Spare cells, apart from growth",              0),
    ("tap",          "Taps and endcaps",                            0),
    ("fill",         "Fill",                                        0),
    ("sram",         "SRAMs",                                       0),
    ("partition",    "Partition placements",                        0),
    ("components",   "Routed components",                           0),
]


def level_figures(categories, sizes):
    count = {key: len(masters) for key, masters in categories.items()}
    area = {}
    for key, masters in categories.items():
        if key in ("sram", "partition", "tie_buffer"):
            continue
        missing = sorted({master for master in masters if master not in sizes})
        if missing:
            raise GrowthError(f"no LEF size for {', '.join(missing[:5])}")
        area[key] = sum(sizes[master] for master in masters)
    synthesized = ("kept", "resized", "scan", "scan_removed", "removed")
    count["synth"] = sum(count.get(key, 0) for key in synthesized)
    area["synth"] = sum(area.get(key, 0.0) for key in synthesized)
    count["logic"] = count["synth"] - count.get("tie_buffer", 0)
    routed = ("kept", "resized", "scan", "lockup", "clock", "port", "hold", "buffer", "remap", "tie")
    count["cells"] = sum(count.get(key, 0) for key in routed)
    area["cells"] = sum(area.get(key, 0.0) for key in routed)
    count["components"] = count["cells"] + sum(count.get(key, 0) for key in ("spare", "tap", "fill", "sram", "partition"))
    return count, area


def check_sums(level, count, netlist, components):
    """The rows must add up to the cells counted by master, apart from names."""
    synthesized = sum(1 for master, pins in netlist.values() if STANDARD_CELL.search(master))
    if count["synth"] != synthesized:
        raise GrowthError(f"{level}: {count['synth']} synthesized cells accounted for, "
                          f"the netlist holds {synthesized}")
    routed = sum(1 for master in components.values()
                 if STANDARD_CELL.search(master) and not PHYSICAL_MASTER.match(master))
    total = sum(sign * count.get(key, 0) for key, label, sign in ROWS)
    if total + count.get("spare", 0) != routed:
        raise GrowthError(f"{level}: rows add up to {total} routed cells and {count.get('spare', 0)} spare cells, "
                          f"the DEF holds {routed}")
    if count["components"] != len(components):
        raise GrowthError(f"{level}: categories hold {count['components']} of {len(components)} components")


def format_count(value, sign):
    if sign < 0 and value:
        return f"-{value:,}"
    if sign > 0 and value:
        return f"+{value:,}"
    return f"{value:,}"


def table_rows(levels):
    """Label and formatted counts per level, then the all-levels sum."""
    rows = []
    for key, label, sign in ROWS:
        cells = []
        total = 0
        for name, copies, count, area in levels:
            value = count.get(key, 0)
            cells.append(format_count(value, sign if key != "synth" else 0))
            total += copies * value
        cells.append(format_count(total, sign if key != "synth" else 0))
        rows.append([label] + cells)
    return rows


def text_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        first = row[0].ljust(widths[0])
        rest = "  ".join(cell.rjust(width) for cell, width in zip(row[1:], widths[1:]))
        lines.append(f"{first}  {rest}")
    lines.insert(1, "-" * len(lines[0]))
    return "\n".join(lines)


def rst_table(header, rows, title):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])]
        cells += [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return ("   " + "  ".join(cells)).rstrip()

    body = [f".. table:: {title}", "", "   " + rule, line(header), "   " + rule]
    body += [line(row) for row in rows]
    body.append("   " + rule)
    return "\n".join(body) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cell growth from synthesis to the routed layout")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "COPIES", "NETLIST", "DEF"),
                        help="level name, placements in the chip, synthesized netlist, routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="standard cell LEF, repeated")
    parser.add_argument("--run", default="", help="run named in the table title")
    parser.add_argument("--rst", help="write the table as a reStructuredText fragment")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        levels = []
        for name, copies, netlist_path, def_path in arguments.level:
            netlist = read_netlist(netlist_path)
            components = read_def(def_path)
            partitions = {level[0] for level in arguments.level}
            categories, also_resized = classify(name, netlist, components, partitions)
            count, area = level_figures(categories, sizes)
            check_sums(name, count, netlist, components)
            levels.append((name, int(copies), count, area))
            print(f"{name}: {also_resized} swapped flops also resized; "
                  f"hold buffers {100 * area.get('hold', 0.0) / area['cells']:.1f}% of routed cell area")
            print(f"{name}: spare cells {count.get('spare', 0)}, {area.get('spare', 0.0):.1f} um2 "
                  f"(not counted in growth)")
    except GrowthError as error:
        print(f"cell growth: {error}", file=sys.stderr)
        return 1

    header = ["Cells"] + [f"{name} (each)" if copies > 1 else name for name, copies, count, area in levels]
    header.append("All levels")
    placements = " + ".join(f"{copies} x {name}" if copies > 1 else name for name, copies, count, area in levels)
    rows = table_rows(levels)
    print(text_table(header, rows))
    print(f"All levels: {placements}")

    if arguments.rst:
        run = f" (run {arguments.run})" if arguments.run else ""
        title = f"Cell growth from synthesis to routing{run}, all levels as {placements}"
        with open(arguments.rst, "w") as out:
            out.write(".. Generated by scripts/cell_growth.py; do not edit.\n\n")
            out.write(rst_table(header, rows, title))
    return 0


if __name__ == "__main__":
    sys.exit(main())
