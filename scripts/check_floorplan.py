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
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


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
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "pin_side": None}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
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
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[unescape(name)] = {"master": master, "x": int(x) / units, "y": int(y) / units,
                                          "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
            components[unescape(name)] = {"master": master, "x": None, "y": None, "orient": None}

    pins = {}
    for statement in parts.get("PINS", "").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name or "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        pins[unescape(name.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "net": unescape(net.group(1)) if net else None,
        }

    nets = {}
    wire_layers = set()
    for statement in parts.get("NETS", "").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                       if not re.match(r"-?\d+$", inst)]
        nets[unescape(name.group(1))] = connections
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
    supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", parts.get("SPECIALNETS", "")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "supply_layers": supply_layers}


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

    pin_net = {name: pin["net"] for name, pin in design["pins"].items()}
    seen = set()
    lengths = []
    for index in target["chains"]:
        net = pin_net.get(f"scan_in[{index}]")
        end = pin_net.get(f"scan_out[{index}]")
        chain = []
        while net is not None and net != end:
            nexts = [inst for inst, pin in readers.get(net, []) if pin == "SI" and inst in flops]
            if len(nexts) != 1:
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
    missing = flops - seen
    if missing:
        report.fail("scan", f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)) and level == "rtr_port":
        report.fail("scan", f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--root", default=".")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--expect-fail", metavar="KINDS",
                        help="pass only if the check fails with each of these fault kinds, comma separated")
    parser.add_argument("def_file")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef")]
    port_lef = os.path.join(args.root, "build", "rtr_port", "abstract", "rtr_port.lef")
    if args.level == "felis_rtr":
        lefs.append(port_lef)
    macros = read_lef(lefs + args.lef)
    design = read_def(args.def_file)
    target = TARGETS[args.level]
    report = Report()

    top_layer, top_supply_layer = check_settings(args.level, target, args.root, report)
    check_utilization(args.level, target, design, macros, report)
    places = check_macros(args.level, target, design, macros, report)
    check_pins(args.level, target, design, places, top_layer, report)
    check_layers(design, top_layer, top_supply_layer, report)
    check_threshold(design, report)
    check_chains(args.level, target, design, macros, report)

    for text in report.notes:
        print(f"floorplan {args.level}: {text}")
    for kind, text in report.faults[:40]:
        print(f"floorplan {args.level}: FAIL {kind}: {text}")
    if len(report.faults) > 40:
        print(f"floorplan {args.level}: ... {len(report.faults) - 40} more faults")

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
    print(f"floorplan {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
