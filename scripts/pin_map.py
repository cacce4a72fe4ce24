#!/usr/bin/env python3
# ============================================================================
# pin_map.py
# Pin map of a routed level by edge and layer
# ============================================================================

import argparse
import re
import sys

EDGES = ("west", "north", "east", "south")


class PinMapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def read_pins(path):
    """Signal pins of a DEF as (name, layer, x, y) in um, and the die box."""
    try:
        text = open(path).read()
    except OSError as error:
        raise PinMapError(f"cannot read DEF {path}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise PinMapError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    pins = []
    supplies = {}
    declared = int(section.group(1))
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            supplies[name] = sorted(set(re.findall(r"\+ LAYER (\S+)", entry)), key=lambda layer: int(layer[1:]))
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or not placed:
            raise PinMapError(f"{path}: pin {name} has {len(layers)} shapes or no placement")
        layer, x1, y1, x2, y2 = layers[0]
        if placed.group(3) != "N":
            raise PinMapError(f"{path}: pin {name} is placed {placed.group(3)}, only N is read")
        x = (int(placed.group(1)) + (int(x1) + int(x2)) / 2) / scale
        y = (int(placed.group(2)) + (int(y1) + int(y2)) / 2) / scale
        pins.append((name, layer, x, y))
    if len(entries) != declared:
        raise PinMapError(f"{path}: header declares {declared} pins, {len(entries)} read")
    return pins, supplies, box


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def edge_of(x, y, box):
    """Nearest die edge of a pin center."""
    x1, y1, x2, y2 = box
    distances = {"west": x - x1, "north": y2 - y, "east": x2 - x, "south": y - y1}
    edge = min(EDGES, key=lambda side: distances[side])
    return edge, distances[edge]


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_map(pins, box, limit):
    """(edge, layer) -> {bus: [bits, low, high]} with the span along the edge."""
    groups = {}
    for name, layer, x, y in pins:
        edge, distance = edge_of(x, y, box)
        if distance > limit:
            raise PinMapError(f"pin {name} lies {distance:.3f} um inside the {edge} edge")
        along = y if edge in ("west", "east") else x
        buses = groups.setdefault((edge, layer), {})
        entry = buses.setdefault(bus_of(name), [0, along, along])
        entry[0] += 1
        entry[1] = min(entry[1], along)
        entry[2] = max(entry[2], along)
    return groups


def rows_of(groups):
    """Edge, layer, pin count, span and the buses in order along the edge."""
    rows = []
    for edge in EDGES:
        for layer in sorted({layer for side, layer in groups if side == edge}, key=lambda name: int(name[1:])):
            buses = groups[(edge, layer)]
            ordered = sorted(buses.items(), key=lambda item: (item[1][1], item[0]))
            count = sum(entry[0] for name, entry in ordered)
            low = min(entry[1] for name, entry in ordered)
            high = max(entry[2] for name, entry in ordered)
            names = [f"{name} ({entry[0]})" for name, entry in ordered]
            rows.append([edge, layer, f"{count:,}", f"{low:.1f} to {high:.1f}", names])
    return rows


def wrap(names, width):
    """Bus names in lines of at most width characters, never split."""
    lines = [""]
    for index, name in enumerate(names):
        item = name + ("," if index < len(names) - 1 else "")
        if lines[-1] and len(lines[-1]) + 1 + len(item) > width:
            lines.append(item)
        else:
            lines[-1] = f"{lines[-1]} {item}".strip()
    return lines


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

HEADER = ["Edge", "Layer", "Pins", "Span (um)", "Buses, in order along the edge (pins)"]


def text_table(rows, width):
    lines = []
    for row in [HEADER] + rows:
        wrapped = wrap(row[4], width) if isinstance(row[4], list) else [row[4]]
        lines.append(f"{row[0]:<6} {row[1]:<5} {row[2]:>6} {row[3]:<16} {wrapped[0]}")
        for more in wrapped[1:]:
            lines.append(f"{'':<6} {'':<5} {'':>6} {'':<16} {more}")
    return "\n".join(lines)


def rst_table(rows, title, width):
    widths = [max(len(row[column]) for row in [HEADER] + rows) for column in range(4)]
    width = max(len(line) for row in rows for line in wrap(row[4], width))
    widths.append(max(width, len(HEADER[4])))
    rule = "   " + "  ".join("=" * size for size in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(size) for cell, size in zip(cells, widths))).rstrip()

    body = [f".. table:: {title}", "", rule, line(HEADER), rule]
    for row in rows:
        wrapped = wrap(row[4], width)
        body.append(line(row[:4] + [wrapped[0]]))
        for more in wrapped[1:]:
            body.append(line(["", "", "", "", more]))
    body.append(rule)
    return "\n".join(body) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pin map of a routed level by edge and layer")
    parser.add_argument("def_file")
    parser.add_argument("--run", default="", help="run named in the table title")
    parser.add_argument("--rst", help="write the table as a reStructuredText fragment")
    parser.add_argument("--edge-limit", type=float, default=1.0,
                        help="largest distance of a pin center from its edge, um")
    arguments = parser.parse_args()

    try:
        pins, supplies, box = read_pins(arguments.def_file)
        if not pins:
            raise PinMapError(f"{arguments.def_file}: no signal pins")
        rows = rows_of(pin_map(pins, box, arguments.edge_limit))
    except PinMapError as error:
        print(f"pin map: {error}", file=sys.stderr)
        return 1

    print(text_table(rows, 70))
    print(f"{len(pins)} signal pins")
    for name, layers in supplies.items():
        print(f"supply {name} on {', '.join(layers)}")

    if arguments.rst:
        run = f" (run {arguments.run})" if arguments.run else ""
        design = re.search(r"^DESIGN (\S+)", open(arguments.def_file).read(), re.M)
        title = f"Pins of ``{design.group(1) if design else 'the level'}`` by edge and layer{run}"
        with open(arguments.rst, "w") as out:
            out.write(".. Generated by scripts/pin_map.py; do not edit.\n\n")
            out.write(rst_table(rows, title, 60))
    return 0


if __name__ == "__main__":
    sys.exit(main())
