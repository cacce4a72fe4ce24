#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# A placed level against its floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
import tomllib
from decimal import Decimal

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core, and at the top
# level the top's own cells and SRAMs over the die outside the partitions. Halos are x and y in um. Edges are
# west, east, north and south; an edge takes horizontal or vertical layers.
TARGETS = {
    "rtr_port": {
        "outline_util": 0.55,
        "util": (0.50, 0.62),
        "halo": (2.16, 1.08),
        "sram_orient": {"N", "FN"},
        "pin_layers": {"west": {"M4", "M6"}, "east": {"M4", "M6"}},
        "chains": [0, 1, 2, 3],
        "spare_groups": (27, 0),
    },
    "felis_rtr": {
        "outline_util": 0.52,
        "util": (0.40, 0.65),
        "halo": (2.16, 2.16),
        "sram_orient": {"N", "FN"},
        "pin_layers": {"west": {"M4", "M6"}, "east": {"M4", "M6"},
                       "north": {"M5", "M7"}, "south": {"M5", "M7"}},
        "partitions": {"u_port_xm": ("west", "north", "N"), "u_port_ym": ("west", "south", "N"),
                       "u_port_xp": ("east", "north", "FN"), "u_port_yp": ("east", "south", "FN")},
        "max_channel": 12.0,
        "edge_gap": (6.0, 8.0),
        "chains": [16, 17, 18, 19, 20],
        "spare_groups": (32, 8),
        "gap_spare_groups": 2,
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Pin slots lie on every second track, in DEF units of 1 nm
SLOT_PITCH = {"M4": 96, "M5": 96, "M6": 128, "M7": 128}
LINK_PIN = re.compile(r"(xm|xp|ym|yp)_")

# Spare group contents by instance suffix
SPARE_CELLS = {
    "tielo": "TIELOx1", "tiehi": "TIEHIx1",
    "inv0": "INVx2", "inv1": "INVx2",
    "nand0": "NAND2xp5", "nand1": "NAND2xp5",
    "nor0": "NOR2xp33", "nor1": "NOR2xp33",
    "aoi22": "AOI22xp5", "oai22": "OAI22xp5", "xor2": "XOR2xp5",
    "buf": "BUFx4f", "dff": "DFFHQNx1",
}
SPARE_NAME = re.compile(r"spare_g(\d\d)_([a-z0-9]+)$")
SPARE_MASTER = re.compile(r"(\w+?)_(ASAP7_75t_\w+)$")
TIE_OUTPUTS = {"TIELOx1": "L", "TIEHIx1": "H"}
REPEATER = re.compile(r"(BUF|HB|INV)")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set(),
                                    "pin_side": None, "shapes": {}, "supplies": set()}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    layer = None
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "INPUT":
                    macros[name]["inputs"].add(pin)
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macros[name]["supplies"].add(pin)
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    corners = [round(float(word) * 1000) for word in words[1:] if re.match(r"-?[\d.]+$", word)]
                    macros[name]["shapes"].setdefault(pin, []).append((layer, tuple(corners[:4])))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units, count_y))
    parts = sections(text)

    components = {}
    for statement in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = {"master": master, "x": int(x) / units, "y": int(y) / units,
                                          "orient": orient, "status": status, "origin": (int(x), int(y))}
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
            components[unescape(name)] = {"master": master, "x": None, "y": None, "orient": None,
                                          "status": None, "origin": None}

    pins = {}
    for statement in parts.get("PINS", "").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name or "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                            r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        pins[unescape(name.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "net": unescape(net.group(1)) if net else None,
            "shapes": [(shape[0], tuple(int(value) for value in shape[1:])) for shape in shapes],
            "places": [(int(x), int(y), orient) for x, y, orient in places],
        }

    nets = {}
    wire_layers = set()
    for statement in parts.get("NETS", "").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        # Connections come before the first option; the wiring's points follow it
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                       if not re.match(r"-?\d+$", inst)]
        nets[unescape(name.group(1))] = connections
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
    supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", parts.get("SPECIALNETS", "")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "supply_layers": supply_layers, "units": int(units)}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def edge_of(pin, die, tolerance=0.5):
    x, y = pin["x"], pin["y"]
    if x is None:
        return None
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fail(self, kind, text):
        self.faults.append((kind, text))

    def note(self, text):
        self.notes.append(text)


def check_settings(level, target, root, report):
    floorplan = open(os.path.join(root, "flow", level, "floorplan.tcl")).read()
    match = re.search(r"^set target_util\s+([\d.]+)", floorplan, re.M)
    if not match or abs(float(match.group(1)) - target["outline_util"]) > 0.005:
        report.fail("settings", f"flow/{level}/floorplan.tcl sizes the outline at "
                                f"{match.group(1) if match else 'no'} utilization, not {target['outline_util']}")
    if "max_channel" in target:
        channel = re.search(r"^set channel\s+([\d.]+)", floorplan, re.M)
        if not channel or float(channel.group(1)) > target["max_channel"]:
            report.fail("settings", f"the channel between partitions is over {target['max_channel']} um")

    limits = tomllib.load(open(os.path.join(root, "signoff", f"{level}.limits.toml"), "rb"))
    top_layer = limits["routing"]["top_layer"]
    place = open(os.path.join(root, "flow", level, "place.tcl")).read()
    layers = re.findall(r"^set_routing_layers.*-signal\s+(M\d)-(M\d).*-clock\s+(M\d)-(M\d)", place, re.M)
    if not layers:
        report.fail("layers", f"flow/{level}/place.tcl sets no signal and clock routing layers")
    for low, high, clock_low, clock_high in layers:
        if layer_index(high) > layer_index(top_layer) or layer_index(clock_high) > layer_index(top_layer):
            report.fail("layers", f"routing reaches {high}/{clock_high} above the limit {top_layer}")
    return top_layer, limits["routing"]["top_supply_layer"]


def check_utilization(level, target, design, macros, report):
    rows_area = sum(width * 0.27 * count for _, _, width, count in design["rows"])
    xs = [x for x, _, _, _ in design["rows"]] + [x + width for x, _, width, _ in design["rows"]]
    ys = [y for _, y, _, _ in design["rows"]] + [y + 0.27 * count for _, y, _, count in design["rows"]]
    core = (min(xs), min(ys), max(xs), max(ys))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    blocked = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            report.fail("cells", f"{name} is of unknown cell {component['master']}")
            continue
        if component["x"] is None:
            report.fail("placement", f"{name} is not placed")
            continue
        width, height = master["size"]
        if component["master"] == "rtr_port":
            blocked += width * height
        elif not component["master"].startswith(("FILLER", "DECAP")):
            used += width * height
    if level == "felis_rtr":
        die = design["die"]
        core_area = (die[2] - die[0]) * (die[3] - die[1]) - blocked
    util = used / core_area if core_area > 0 else 0.0
    low, high = target["util"]
    report.note(f"utilization {100 * util:.1f}% of {core_area:.0f} um2 (rows {rows_area:.0f} um2)")
    if not low <= util <= high:
        report.fail("utilization", f"utilization {100 * util:.1f}% is outside {100 * low:.0f} to {100 * high:.0f}%")
    return core


def check_macros(level, target, design, macros, report):
    die = design["die"]
    blocks = {name: component for name, component in design["components"].items()
              if macros.get(component["master"], {}).get("class") == "BLOCK"}
    srams = {name: component for name, component in blocks.items() if component["master"] == "fakeregfile_64x64"}
    if level == "rtr_port" and len(srams) != 4:
        report.fail("macros", f"{len(srams)} SRAMs, not 4")

    halo_x, halo_y = target["halo"]
    keep_outs = []
    for name, component in srams.items():
        if component["x"] is None:
            continue
        if component["orient"] not in target["sram_orient"]:
            report.fail("orientation", f"SRAM {name} is {component['orient']}, not one of "
                                       f"{sorted(target['sram_orient'])}")
        outline = box(component, macros)
        keep_outs.append((name, (outline[0] - halo_x, outline[1] - halo_y, outline[2] + halo_x, outline[3] + halo_y)))
        if component["orient"] == "N":
            facing = (outline[0] - halo_x, outline[1], outline[0], outline[3])
        else:
            facing = (outline[2], outline[1], outline[2] + halo_x, outline[3])
        for other, other_component in blocks.items():
            if other != name and other_component["x"] is not None and overlap(facing, box(other_component, macros)):
                report.fail("orientation", f"the pin edge of SRAM {name} faces macro {other}")

    for name, component in design["components"].items():
        if name in blocks or component["x"] is None or PHYSICAL.match(component["master"]):
            continue
        outline = box(component, macros)
        for sram, keep_out in keep_outs:
            if overlap(outline, keep_out):
                report.fail("halo", f"{name} lies in the halo of SRAM {sram}")

    if level == "felis_rtr":
        places = {}
        for name, (side, half, orient) in target["partitions"].items():
            component = blocks.get(name)
            if component is None or component["x"] is None:
                report.fail("macros", f"partition {name} is missing or not placed")
                continue
            outline = box(component, macros)
            places[name] = outline
            if component["orient"] != orient:
                report.fail("orientation", f"partition {name} is {component['orient']}, not {orient}")
            at_edge = outline[0] - die[0] if side == "west" else die[2] - outline[2]
            low, high = target["edge_gap"]
            if not low <= at_edge <= high:
                report.fail("macros", f"partition {name} stands {at_edge:.1f} um from the {side} edge, "
                                      f"not {low:.0f} to {high:.0f} um")
            gap = (die[0], outline[1], outline[0]) if side == "west" else (outline[2], outline[1], die[2])
            gap_rows = [row for row in design["rows"]
                        if gap[0] <= row[0] and row[0] + row[2] <= gap[2] and outline[1] <= row[1] < outline[3]]
            if not gap_rows:
                report.fail("macros", f"the gap beside partition {name} holds no rows for its port buffers")
            middle = (die[1] + die[3]) / 2
            if (half == "north") != ((outline[1] + outline[3]) / 2 > middle):
                report.fail("macros", f"partition {name} is not in the {half} half")
        for north, south in (("u_port_xm", "u_port_ym"), ("u_port_xp", "u_port_yp")):
            if north in places and south in places:
                channel = places[north][1] - places[south][3]
                report.note(f"channel {south} to {north}: {channel:.2f} um")
                if not 0.0 <= channel <= target["max_channel"]:
                    report.fail("macros", f"channel between {south} and {north} is {channel:.2f} um")
        for name, component in srams.items():
            if component["y"] is not None and component["y"] < (die[1] + die[3]) / 2:
                report.fail("macros", f"injection SRAM {name} is not toward the north pins")
        return places
    return {}


def expected_edge(level, name):
    if level == "rtr_port":
        return "west" if re.match(r"(in|out|scan)_", name) else "east"
    if re.match(r"(xm|ym)_", name):
        return "west"
    if re.match(r"(xp|yp)_", name):
        return "east"
    if name.startswith("loc_"):
        return "north"
    if name.startswith(("ahb_", "clk_")):
        return "south"
    index = re.match(r"scan_(?:in|out)\[(\d+)\]", name)
    if index and 8 <= int(index.group(1)) <= 15:
        return "east"
    return "west"


def check_pins(level, target, design, places, top_layer, report):
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    for name, pin in design["pins"].items():
        edge = edge_of(pin, die)
        want = expected_edge(level, name)
        if edge != want:
            report.fail("pins", f"pin {name} is on the {edge} edge, not {want}")
            continue
        if pin["layer"] not in target["pin_layers"].get(edge, set()):
            report.fail("pins", f"pin {name} on the {edge} edge is on {pin['layer']}")
        if layer_index(pin["layer"]) > layer_index(top_layer):
            report.fail("layers", f"pin {name} is on {pin['layer']}, above {top_layer}")
        if level == "rtr_port" and name.startswith("scan_") and pin["y"] > 8.0:
            report.fail("pins", f"scan pin {name} is not beside the chains' end of the outer edge")
        if level == "felis_rtr":
            if edge in ("north", "south") and places:
                west = max(places.get("u_port_xm", (0, 0, 0, 0))[2], places.get("u_port_ym", (0, 0, 0, 0))[2])
                east = min(places.get("u_port_xp", (die[2],) * 4)[0], places.get("u_port_yp", (die[2],) * 4)[0])
                if not west <= pin["x"] <= east:
                    report.fail("pins", f"pin {name} is not in the center of the {edge} edge")
            if re.match(r"(xm|xp)_", name) and pin["y"] < middle:
                report.fail("pins", f"pin {name} is not beside the north partition")
            if re.match(r"(ym|yp)_", name) and pin["y"] > middle:
                report.fail("pins", f"pin {name} is not beside the south partition")
            top_chain = re.match(r"scan_(?:in|out)\[(1[6-9]|20)\]", name)
            if (top_chain or name in ("scan_en", "rst_core_n")) and abs(pin["y"] - middle) > 4.0:
                report.fail("pins", f"pin {name} is not at the mouth of the west channel")


def check_threshold(design, report):
    cells = [component["master"] for component in design["components"].values()
             if component["master"].endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL"))
             and not PHYSICAL.match(component["master"])]
    fast = sum(1 for master in cells if master.endswith("_SL"))
    share = fast / len(cells) if cells else 0.0
    report.note(f"SLVT {fast} of {len(cells)} cells ({100 * share:.1f}%)")
    if share > 0.32:
        report.fail("vt", f"SLVT cells are {100 * share:.1f}% of all, over 32%")


def check_layers(design, top_layer, top_supply_layer, report):
    for layer in design["wire_layers"]:
        if layer_index(layer) > layer_index(top_layer):
            report.fail("layers", f"signal wires on {layer}, above {top_layer}")
    for layer in design["supply_layers"]:
        if layer_index(layer) > layer_index(top_supply_layer):
            report.fail("layers", f"supply wires on {layer}, above {top_supply_layer}")


def check_chains(level, target, design, macros, report):
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    if not flops:
        report.fail("scan", "no scan flop: the swap did not run")
        return
    net_of = {}
    readers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            readers.setdefault(net, []).append((inst, pin))
    stitched = any((flop, "SI") in net_of for flop in flops)
    if not stitched:
        report.note(f"{len(flops)} scan flops, chains not stitched yet")
        return

    # The routed level has port buffers and hold cells on the hops
    def hop(net, end):
        found = set()
        ended = False
        front = [net]
        for _ in range(16):
            following = []
            for current in front:
                ended = ended or current == end
                for inst, pin in readers.get(current, []):
                    master = design["components"].get(inst, {}).get("master", "")
                    if pin == "SI" and inst in flops:
                        found.add(inst)
                    elif pin == "A" and REPEATER.match(master) and (inst, "Y") in net_of:
                        following.append(net_of[(inst, "Y")])
            front = following
        return sorted(found), ended

    pin_net = {name: pin["net"] for name, pin in design["pins"].items()}
    seen = set()
    lengths = []
    for index in target["chains"]:
        net = pin_net.get(f"scan_in[{index}]")
        end = pin_net.get(f"scan_out[{index}]")
        chain = []
        while net is not None:
            nexts, ended = hop(net, end)
            if ended and not nexts:
                net = end
                break
            if len(nexts) != 1 or ended:
                report.fail("scan", f"chain {index} forks or breaks after {len(chain)} flops ({len(nexts)} next)")
                break
            flop = nexts[0]
            if flop in seen:
                report.fail("scan", f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = net_of.get((flop, "QN"))
        if net == end and chain:
            lengths.append(len(chain))
            report.note(f"chain {index}: {len(chain)} flops")
            if re.search(r"_sync\.", chain[-1]):
                report.fail("scan", f"chain {index} ends on synchronizer flop {chain[-1]}")
        elif not chain:
            report.fail("scan", f"chain {index} holds no flop")
        elif net is None:
            report.fail("scan", f"chain {index} ends open after {len(chain)} flops")
    missing = flops - seen
    if missing:
        report.fail("scan", f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)) and level == "rtr_port":
        report.fail("scan", f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")


# ----------------------------------------------------------------------------
# Committed tables
# ----------------------------------------------------------------------------

PIN_COLUMNS = ["port", "edge", "layer", "x", "y", "width", "height", "region"]
SPARE_COLUMNS = ["instance", "master", "x", "y", "orient"]


def to_units(text, units):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        raise ValueError(f"{text} is finer than the DEF unit")
    return int(value)


def read_table(path, columns, numeric, units, report, extra=None):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        report.fail("tables", f"cannot read {path}: {error.strerror}")
        return None
    body = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if body and extra and body[0][1].split(",") == columns + [extra]:
        columns = columns + [extra]
    if not body or body[0][1].split(",") != columns:
        report.fail("tables", f"{path} does not start with the header {','.join(columns)}"
                              f"{f' (or with {extra} after it)' if extra else ''}")
        return None
    names = set()
    for number, line in body[1:]:
        fields = line.split(",")
        if len(fields) != len(columns):
            report.fail("tables", f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
            continue
        row = dict(zip(columns, fields))
        try:
            for column in numeric:
                row[column] = to_units(row[column], units)
        except (ArithmeticError, ValueError) as error:
            report.fail("tables", f"{path}:{number}: {error}")
            continue
        if fields[0] in names:
            report.fail("tables", f"{path}:{number}: {fields[0]} is listed twice")
            continue
        names.add(fields[0])
        rows.append(row)
    if not rows:
        report.fail("tables", f"{path} lists nothing")
    return rows


# ----------------------------------------------------------------------------
# Pins against the table
# ----------------------------------------------------------------------------

def place_shape(shape, x, y, orient):
    x0, y0, x1, y1 = shape
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
            "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}[orient]
    (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


def place_in_block(rect, origin, size, orient):
    width, height = size
    x0, y0, x1, y1 = rect
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


def pin_rect(pin):
    if len(pin["shapes"]) != 1 or len(pin["places"]) != 1 or pin["places"][0][2] not in \
            ("N", "S", "W", "E", "FN", "FS", "FW", "FE"):
        return None, None
    layer, shape = pin["shapes"][0]
    x, y, orient = pin["places"][0]
    return layer, place_shape(shape, x, y, orient)


def center_offsets(rect, row):
    # Doubled center against the table: 0 is exact, +-1 is a rectangle of odd
    # size whose center falls on half a DEF unit, which three decimals can't
    # state; anything else is a move.
    offsets = []
    for low, high, center, size in ((rect[0], rect[2], row["x"], row["width"]),
                                    (rect[1], rect[3], row["y"], row["height"])):
        if high - low != size:
            return None
        offsets.append(low + high - 2 * center)
    return offsets


def compare_pins(shapes, rows, units, label, report):
    exact = 0
    conventions = {}
    matched = {}
    for row in rows:
        name = row["port"]
        layer, rect = shapes.get(name, (None, None))
        if name not in shapes:
            report.fail("pin_missing", f"{label}: pin {name} of the table is missing")
            continue
        if rect is None:
            continue
        if layer != row["layer"]:
            report.fail("pin_layer", f"{label}: pin {name} is on {layer}, the table gives {row['layer']}")
            continue
        offsets = center_offsets(rect, row)
        if offsets is None or any(abs(offset) > 1 or (offset and (high - low) % 2 == 0) for offset, (low, high) in
                                  zip(offsets, ((rect[0], rect[2]), (rect[1], rect[3])))):
            report.fail("pin_moved", f"{label}: pin {name} stands at ({(rect[0] + rect[2]) / 2 / units:.4f}, "
                                     f"{(rect[1] + rect[3]) / 2 / units:.4f}) size "
                                     f"{(rect[2] - rect[0]) / units:.3f} x {(rect[3] - rect[1]) / units:.3f}, the table "
                                     f"gives ({row['x'] / units:.3f}, {row['y'] / units:.3f}) size "
                                     f"{row['width'] / units:.3f} x {row['height'] / units:.3f}")
            continue
        matched[name] = offsets
        for axis, offset in enumerate(offsets):
            if offset:
                conventions.setdefault((row["edge"], layer, axis), {}).setdefault(offset, []).append(name)
        exact += 1

    # A half unit is rounded one way on an edge and layer, so a pin rounded
    # the other way has moved by one DEF unit
    for (edge, layer, axis), ways in sorted(conventions.items()):
        if len(ways) < 2:
            continue
        common = max(sorted(ways), key=lambda offset: len(ways[offset]))
        for offset, names in ways.items():
            if offset == common:
                continue
            for name in names:
                report.fail("pin_moved", f"{label}: pin {name} is 1 DEF unit off along {'xy'[axis]} against the "
                                         f"other {edge} {layer} pins")
                if name in matched:
                    del matched[name]
                    exact -= 1
    return exact


def check_pin_table(level, design, rows, report):
    units = design["units"]
    die = design["die"]
    table = {row["port"]: row for row in rows}
    shapes = {}
    for name, pin in design["pins"].items():
        shapes[name] = pin_rect(pin)
        if shapes[name][1] is None:
            report.fail("pin_shape", f"pin {name} has {len(pin['shapes'])} shapes and {len(pin['places'])} places, "
                                     f"not one of each")
    for row in rows:
        pin = design["pins"].get(row["port"])
        if pin is not None and pin["x"] is not None and edge_of(pin, die) != row["edge"]:
            report.fail("pin_moved", f"pin {row['port']} is on the {edge_of(pin, die)} edge, the table gives "
                                     f"{row['edge']}")
    for name in sorted(set(shapes) - set(table)):
        report.fail("pin_added", f"pin {name} is not in the table")
    exact = compare_pins(shapes, rows, units, level, report)
    report.note(f"pins against table: {exact} of {len(rows)} exact, {len(set(shapes) - set(table))} not in the table")


# ----------------------------------------------------------------------------
# Die links
# ----------------------------------------------------------------------------

def link_map(rtl_path, report):
    try:
        text = open(rtl_path).read()
    except OSError as error:
        report.fail("tables", f"cannot read {rtl_path}: {error.strerror}")
        return {}
    links = {}
    for instance, body in re.findall(r"^\s*rtr_port\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
        for port, signal in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", body):
            if LINK_PIN.match(signal):
                links[signal] = (instance, port)
    if not links:
        report.fail("tables", f"{rtl_path} connects no die link port to a partition")
    return links


def check_die_links(design, macros, partition, links, report):
    units = design["units"]
    components = design["components"]
    shapes = macros.get(partition, {}).get("shapes", {})
    size = tuple(round(value * units) for value in macros.get(partition, {}).get("size", (0.0, 0.0)))
    aligned = 0
    total = 0
    edges = {"west": [], "east": []}
    for name, pin in sorted(design["pins"].items()):
        layer, rect = pin_rect(pin)
        is_link = bool(LINK_PIN.match(name))
        if rect is None:
            if is_link:
                report.fail("die_link", f"die pin {name} has no single shape and place")
            continue
        edge = edge_of(pin, design["die"])
        if edge in edges:
            edges[edge].append((rect[1] + rect[3], name, layer, is_link))
        if not is_link:
            continue
        total += 1
        base, index = re.match(r"([^\[]+)(\[\d+\])?$", name).groups()
        if base not in links:
            report.fail("die_link", f"die pin {name} serves no partition port in the RTL")
            continue
        instance, port = links[base]
        port_pin = port + (index or "")
        component = components.get(instance)
        if component is None or component["origin"] is None or component["orient"] not in ("N", "FN", "FS", "S"):
            report.fail("die_link", f"partition {instance} of die pin {name} is missing or not placed N, FN, FS or S")
            continue
        port_shapes = shapes.get(port_pin, [])
        if len(port_shapes) != 1:
            report.fail("die_link", f"partition pin {instance}/{port_pin} has {len(port_shapes)} shapes in the "
                                    f"abstract, not one")
            continue
        port_layer, port_rect = port_shapes[0]
        facing = place_in_block(port_rect, component["origin"], size, component["orient"])
        axis = 1 if edge in ("west", "east") else 0
        offset = (rect[axis] + rect[axis + 2]) - (facing[axis] + facing[axis + 2])
        if layer != port_layer:
            report.fail("die_link", f"die pin {name} is on {layer}, its partition pin {instance}/{port_pin} on "
                                    f"{port_layer}")
        elif offset:
            report.fail("die_link", f"die pin {name} is {offset / 2 / units:+.4f} um along the {edge} edge off "
                                    f"{instance}/{port_pin}")
        else:
            aligned += 1
    report.note(f"die links: {aligned} of {total} exactly in front of their partition pins")

    # Every second track is a slot on each layer, and the two layers' slots
    # need not share a grid, so a distance over the finer pitch keeps at
    # least one free slot between a link pin and its neighbour
    close = 0
    for edge, pins in edges.items():
        pins.sort()
        for first, second in zip(pins, pins[1:]):
            if first[3] == second[3]:
                continue
            pitch = min(SLOT_PITCH.get(first[2], 0), SLOT_PITCH.get(second[2], 0))
            if second[0] - first[0] <= 2 * pitch:
                close += 1
                report.fail("link_slot", f"{first[1]} and {second[1]} on the {edge} edge are "
                                         f"{(second[0] - first[0]) / 2 / units:.4f} um apart, no free slot "
                                         f"between a link pin and another")
    report.note(f"die link neighbours: {close} without a free slot")


def check_abstract(macros, partition, rows, units, report):
    shapes = {}
    for name, shape in macros.get(partition, {}).get("shapes", {}).items():
        if name in macros[partition]["supplies"]:
            continue
        shapes[name] = shape[0] if len(shape) == 1 else (None, None)
        if len(shape) != 1:
            report.fail("pin_shape", f"{partition} abstract: pin {name} has {len(shape)} shapes, not one")
    for name in sorted(set(shapes) - {row["port"] for row in rows}):
        report.fail("pin_added", f"{partition} abstract: pin {name} is not in the partition table")
    exact = compare_pins(shapes, rows, units, f"{partition} abstract", report)
    report.note(f"partition abstract against its table: {exact} of {len(rows)} exact")


# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------


CLOCK_PORTS = ("clk_core", "clk_fabric")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB)")


def clock_root(net, design, components, macros, net_of):
    """Clock port that reaches a net through buffers and inverters alone.

    The tree builder may give spare flops a leaf of their own, so a spare
    flop's clock counts as on the tree when its net leads back to a clock
    port through the tree's buffers, and not through a clock gate. Gives the
    port and the buffers from the leaf up, or None."""
    buffers = []
    for _ in range(40):
        connections = design["nets"].get(net, [])
        ports = [pin for inst, pin in connections if inst == "PIN" and pin in CLOCK_PORTS]
        if ports:
            return ports[0], buffers
        drivers = [(inst, pin) for inst, pin in connections if inst != "PIN"
                   and pin in macros.get(components.get(inst, {}).get("master"), {}).get("outputs", ())]
        if len(drivers) != 1:
            return None
        inst = drivers[0][0]
        master = components[inst]["master"]
        inputs = sorted(macros.get(master, {}).get("inputs", ()))
        if not CLOCK_BUFFER.match(master) or len(inputs) != 1:
            return None
        buffers.append(inst)
        net = net_of.get((inst, inputs[0]))
        if net is None:
            return None
    return None

def check_spares(level, target, design, macros, rows, places, report):
    units = design["units"]
    components = design["components"]
    groups = {}
    for row in rows:
        match = SPARE_NAME.match(row["instance"])
        master = SPARE_MASTER.match(row["master"])
        if not match or match.group(2) not in SPARE_CELLS or not master:
            report.fail("tables", f"spare {row['instance']} of {row['master']} is not a group's cell")
            continue
        groups.setdefault(match.group(1), {})[match.group(2)] = row

    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    # A table with a taken column is an ECO top's. A cell that a change takes
    # keeps its place, master and status, and a taken flop its ungated clock,
    # but its pins leave the tie rules; every other cell stays tied and open.
    eco = "taken" in rows[0]
    complete = []
    taken = {}
    for number, cells in sorted(groups.items()):
        group = f"spare group g{number}"
        wanted = set(SPARE_CELLS) - ({"dff"} if "dff" not in cells else set())
        flavors = {SPARE_MASTER.match(row["master"]).group(2) for row in cells.values()}
        faults = len(report.faults)
        if set(cells) != wanted or len(flavors) != 1:
            report.fail("tables", f"{group} of the table holds {sorted(cells)} in {sorted(flavors)}")
            continue
        flavor = flavors.pop()
        present = [kind for kind in cells if cells[kind]["instance"] in components]
        if not present:
            report.fail("spare_missing", f"{group} is missing")
            continue

        ties = {cells[tie]["instance"] for tie in ("tielo", "tiehi")}
        members = {row["instance"] for row in cells.values()}
        for kind, row in sorted(cells.items()):
            name = row["instance"]
            change = row.get("taken", "")
            if change:
                taken.setdefault(change, {}).setdefault(number, []).append(kind)
            component = components.get(name)
            if component is None:
                report.fail("spare_incomplete", f"{group} lacks {name}")
                continue
            if row["master"] != f"{SPARE_CELLS[kind]}_{flavor}" or component["master"] != row["master"]:
                report.fail("spare_incomplete", f"{name} is {component['master']}, the table gives {row['master']}")
                continue
            if component["origin"] != (row["x"], row["y"]) or component["orient"] != row["orient"]:
                where = component["origin"] or (0, 0)
                report.fail("spare_moved", f"{name} stands at ({where[0] / units:.3f}, {where[1] / units:.3f}) "
                                           f"{component['orient']}, the table gives ({row['x'] / units:.3f}, "
                                           f"{row['y'] / units:.3f}) {row['orient']}")
            if component["status"] != "FIXED":
                report.fail("spare_status", f"{name} is {component['status'] or 'unplaced'}, not FIXED")

            # Pins off the tie rules, faults in a release table and uses in an ECO one
            uses = []
            master = macros.get(component["master"], {})
            for pin in sorted(master.get("inputs", ())):
                net = net_of.get((name, pin))
                connections = design["nets"].get(net, [])
                if kind == "dff" and pin == "CLK":
                    trace = clock_root(net, design, components, macros, net_of)
                    if not trace:
                        report.fail("spare_clock", f"{name}/CLK is on no ungated leaf of the level's clock tree"
                                                   f"{f', though {change} takes it' if change else ''}")
                    elif change and trace[1]:
                        port, buffers = trace
                        report.note(f"spare flop {name} taken by {change}: CLK on leaf net {net} of {buffers[0]}, "
                                    f"root {port} through {len(buffers)} buffers and no clock gate "
                                    f"({' < '.join(buffers + [port])})")
                    elif change:
                        report.note(f"spare flop {name} taken by {change}: CLK on the port net {net}, no buffer "
                                    f"and no clock gate")
                    continue
                if not any(inst in ties and other in TIE_OUTPUTS.values() for inst, other in connections):
                    if eco and net is not None:
                        uses.append(f"{pin} on {net}")
                    else:
                        report.fail("spare_tie", f"{name}/{pin} is not tied to the group's TIELO or TIEHI "
                                                 f"({net or 'unconnected'})")
            for pin in sorted(master.get("outputs", ())):
                net = net_of.get((name, pin))
                others = [connection for connection in design["nets"].get(net, []) if connection != (name, pin)]
                if kind in ("tielo", "tiehi"):
                    strangers = [f"{inst}/{other}" for inst, other in others if inst not in members]
                    if strangers and eco:
                        uses.append(f"{pin} driving {strangers[0]}")
                    elif strangers:
                        report.fail("spare_tie", f"{name}/{pin} also drives {strangers[0]}, outside its group")
                elif others and eco:
                    uses.append(f"{pin} driving {others[0][0]}/{others[0][1]}")
                elif others:
                    report.fail("spare_output", f"{name}/{pin} drives {len(others)} pins, such as "
                                                f"{others[0][0]}/{others[0][1]}")
            if change and not uses:
                report.fail("spare_taken_unused", f"{name} is taken by {change} in the spare table, but its inputs "
                                                  f"are tied and its outputs open")
            elif uses and not change:
                report.fail("spare_untaken_use", f"{name} is not marked taken in the spare table, but has "
                                                 f"{', '.join(uses[:3])}{' and more' if len(uses) > 3 else ''}")
        if len(report.faults) == faults:
            complete.append(number)

    for name in sorted(components):
        match = SPARE_NAME.match(name)
        if name.startswith("spare_") and (not match or match.group(2) not in groups.get(match.group(1), {})):
            report.fail("spare_added", f"{name} is not in the spare table")

    # Groups without a flop belong in the edge gaps, a given number per gap
    flopless = [number for number in complete if "dff" not in groups[number]]
    if level == "felis_rtr" and len(places) != len(target["partitions"]):
        report.fail("spare_place", "the partitions are not all placed, so the edge gaps are unknown")
    elif level == "felis_rtr":
        gaps = {}
        west = max(places[name][0] for name in places if target["partitions"][name][0] == "west")
        east = min(places[name][2] for name in places if target["partitions"][name][0] == "east")
        middle = (design["die"][1] + design["die"][3]) / 2
        for number in complete:
            outlines = [box(components[row["instance"]], macros) for row in groups[number].values()]
            ys = [outline[1] for outline in outlines]
            side = "west" if max(outline[2] for outline in outlines) <= west else \
                "east" if min(outline[0] for outline in outlines) >= east else None
            half = "north" if sum(ys) / len(ys) > middle else "south"
            if (side is None) == ("dff" not in groups[number]):
                report.fail("spare_place", f"spare group g{number} {'lacks' if side is None else 'has'} a flop "
                                           f"but stands {'in the center' if side is None else 'in an edge gap'}")
            elif side:
                gaps[(side, half)] = gaps.get((side, half), 0) + 1
        for side in ("west", "east"):
            for half in ("north", "south"):
                if gaps.get((side, half), 0) != target["gap_spare_groups"]:
                    report.fail("spare_place", f"the {side} {half} edge gap holds {gaps.get((side, half), 0)} "
                                               f"spare groups, not {target['gap_spare_groups']}")

    # On an ECO top a group with taken cells counts toward the goal as
    # complete and fixed, not as tied and open, so it is counted apart
    goal, goal_flopless = target["spare_groups"]
    if eco:
        touched = set()
        summaries = []
        for change, numbers in sorted(taken.items()):
            kinds = [kind for number in numbers for kind in numbers[number]]
            flops = kinds.count("dff")
            tie_cells = kinds.count("tielo") + kinds.count("tiehi")
            counts = [f"{len(kinds) - flops - tie_cells} gates", f"{flops} flop{'' if flops == 1 else 's'}"]
            if tie_cells:
                counts.append(f"{tie_cells} ties")
            summaries.append(f"{len(numbers)} with cells taken by {change} ({', '.join(counts)})")
            touched.update(numbers)
            for number, group_kinds in sorted(numbers.items()):
                report.note(f"spare group g{number}: {', '.join(kind for kind in SPARE_CELLS if kind in group_kinds)} "
                            f"taken by {change}")
        untouched = [number for number in complete if number not in touched]
        report.note(f"spare groups: {len(complete)} of {len(groups)} complete and fixed, {len(untouched)} of them "
                    f"untouched (tied and open), {'; '.join(summaries) or 'none with cells taken'}, "
                    f"{len(flopless)} without a flop (goal {goal} complete and fixed, {goal_flopless} without a flop)")
    else:
        report.note(f"spare groups: {len(complete)} of {len(groups)} complete, fixed, tied and open, "
                    f"{len(flopless)} without a flop (goal {goal}, {goal_flopless} without a flop)")
    if len(groups) != goal or len(complete) != goal or len(flopless) != goal_flopless:
        report.fail("spare_goal", f"{len(complete)} good spare groups of {len(groups)} in the table, "
                                  f"{len(flopless)} without a flop, against the goal of {goal} and {goal_flopless}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan, scan, pin and spare targets of a placed or routed level")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--root", default=".")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pins", help="the level's committed pin table")
    parser.add_argument("--spares", help="the level's committed spare table, or an ECO top's with its taken column")
    parser.add_argument("--partition-pins", help="the partition's committed pin table, at the top level")
    parser.add_argument("--partition-lef", help="the partition abstract that the top level was built with")
    parser.add_argument("--rtl", help="the top level's RTL, which names the partition port of each die link")
    parser.add_argument("--only", default="floorplan,pins,links,spares",
                        help="groups of checks, comma separated: floorplan, pins, links (top level), spares")
    parser.add_argument("--show", type=int, default=40, help="faults printed of each kind")
    parser.add_argument("--expect-fail", metavar="KINDS",
                        help="pass only if the check fails with each of these fault kinds, comma separated")
    parser.add_argument("def_file")
    args = parser.parse_args()
    groups = set(args.only.split(","))
    if not groups <= {"floorplan", "pins", "links", "spares"}:
        parser.error(f"unknown groups in --only {args.only}")
    if args.level == "rtr_port":
        groups.discard("links")

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef")]
    port_lef = args.partition_lef or os.path.join(args.root, "build", "rtr_port", "abstract", "rtr_port.lef")
    if args.level == "felis_rtr":
        lefs.append(port_lef)
    macros = read_lef(lefs + args.lef)
    design = read_def(args.def_file)
    target = TARGETS[args.level]
    report = Report()

    if "floorplan" in groups:
        top_layer, top_supply_layer = check_settings(args.level, target, args.root, report)
        check_utilization(args.level, target, design, macros, report)
        places = check_macros(args.level, target, design, macros, report)
        check_pins(args.level, target, design, places, top_layer, report)
        check_layers(design, top_layer, top_supply_layer, report)
        check_threshold(design, report)
        check_chains(args.level, target, design, macros, report)
    else:
        places = {name: box(design["components"][name], macros) for name in target.get("partitions", {})
                  if design["components"].get(name, {}).get("x") is not None}

    # A group asked for without its table fails rather than passing unchecked
    tables = {"pins": args.pins, "spares": args.spares}
    if "links" in groups:
        tables["links"] = args.partition_pins
    for group, path in tables.items():
        if group in groups and not path:
            report.fail("tables", f"no table given for the {group} check")
    if "pins" in groups and args.pins:
        rows = read_table(args.pins, PIN_COLUMNS, ("x", "y", "width", "height"), design["units"], report)
        if rows:
            check_pin_table(args.level, design, rows, report)
    if "links" in groups and args.partition_pins:
        rows = read_table(args.partition_pins, PIN_COLUMNS, ("x", "y", "width", "height"), design["units"], report)
        if rows:
            check_abstract(macros, "rtr_port", rows, design["units"], report)
        links = link_map(args.rtl or os.path.join(args.root, "rtl", "felis_rtr.sv"), report)
        if design["units"] != 1000:
            report.fail("tables", f"the DEF counts {design['units']} units per um, the abstract 1000")
        elif links:
            check_die_links(design, macros, "rtr_port", links, report)
    if "spares" in groups and args.spares:
        rows = read_table(args.spares, SPARE_COLUMNS, ("x", "y"), design["units"], report, extra="taken")
        if rows:
            check_spares(args.level, target, design, macros, rows, places, report)

    for text in report.notes:
        print(f"floorplan {args.level}: {text}")
    shown = {}
    limit = args.show
    for kind, text in report.faults:
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= limit:
            print(f"floorplan {args.level}: FAIL {kind}: {text}")
    for kind, count in sorted(shown.items()):
        if count > limit:
            print(f"floorplan {args.level}: ... {count - limit} more {kind} faults")

    kinds = {kind for kind, _ in report.faults}
    if args.expect_fail is not None:
        wanted = set(args.expect_fail.split(","))
        missed = wanted - kinds
        if missed:
            print(f"floorplan {args.level}: the bad input was not caught for {', '.join(sorted(missed))}")
            return 1
        print(f"floorplan {args.level}: bad input caught ({', '.join(sorted(wanted))})")
        return 0
    if report.faults:
        print(f"floorplan {args.level}: {len(report.faults)} faults")
        return 1
    print(f"floorplan {args.level}: PASS ({', '.join(sorted(groups))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
