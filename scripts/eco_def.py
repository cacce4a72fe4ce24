#!/usr/bin/env python3
# ============================================================================
# eco_def.py
# Metal-only change: connections, wire cuts and route splice
# ============================================================================

"""Edits a routed DEF for a metal-only change.

cut     moves the pins that the mapping table names to their new nets, after
        checking that each pin stands on its release net, and cuts each
        moved pin out of its old net's wiring on M1 to M4. It writes the cut
        DEF and the list of nets that the router must join, with the pins of
        each branch.
splice  takes the wiring of those nets from the router's scratch DEF and
        adds it to the cut DEF: a new net takes its whole wiring, an existing
        net keeps its own and gains the new branch.
"""

import argparse
import csv
import re
import sys

# Layers that a cut may change; every wire and via above stays
CUT_LAYERS = {"M1", "M2", "M3", "M4"}
CUT_VIAS   = {"V1", "V2", "V3"}


class EcoError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF: pin shapes and via layers
# ----------------------------------------------------------------------------

def read_lefs(paths):
    macros = {}
    vias = {}
    for path in paths:
        macro = pin = via = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": (0.0, 0.0), "pins": {}}
                elif key == "VIA" and macro is None:
                    via = words[1]
                    vias[via] = []
                elif key == "SIZE" and macro:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and macro:
                    pin = words[1]
                    macros[macro]["pins"][pin] = []
                elif key == "LAYER":
                    layer = words[1]
                    if via:
                        vias[via].append(layer)
                elif key == "RECT" and macro and pin and layer:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    macros[macro]["pins"][pin].append((layer, x1, y1, x2, y2))
                elif key == "OBS":
                    pin = None
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
                    elif words[1] == via:
                        via = None
    return macros, vias


def via_layers(name, lef_vias, def_vias):
    layers = lef_vias.get(name) or def_vias.get(name)
    if not layers:
        raise EcoError(f"via {name} is in no LEF or DEF via table")
    metals = [layer for layer in layers if layer.startswith("M")]
    cuts = [layer for layer in layers if layer.startswith("V")]
    if len(metals) != 2 or len(cuts) != 1:
        raise EcoError(f"via {name} has layers {layers}")
    metals.sort(key=lambda layer: int(layer[1:]))
    return metals[0], cuts[0], metals[1]


def transform(rect, origin, orient, size, dbu):
    layer, x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "FS", "S"):
        raise EcoError(f"orientation {orient} is not handled")
    ox, oy = origin
    return (layer, ox + round(x1 * dbu), oy + round(y1 * dbu), ox + round(x2 * dbu), oy + round(y2 * dbu))


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Def:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.dbu = None
        self.components = {}
        self.vias = {}
        self.nets = []
        self.net_index = {}
        self.nets_start = self.nets_end = None
        self._parse()

    def _section(self, name):
        start = end = None
        for number, line in enumerate(self.lines):
            if start is None and re.match(rf"^{name} \d+ ;", line):
                start = number
            elif start is not None and line.startswith(f"END {name}"):
                end = number
                break
        if start is None or end is None:
            raise EcoError(f"DEF has no {name} section")
        return start, end

    def _parse(self):
        for line in self.lines:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                self.dbu = int(match.group(1))
                break
        if self.dbu is None:
            raise EcoError("DEF has no UNITS line")

        start, end = self._section("VIAS")
        name = None
        for line in self.lines[start + 1:end]:
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
                self.vias[name] = []
            for match in re.finditer(r"\+ RECT (\S+)", line):
                if match.group(1) not in self.vias[name]:
                    self.vias[name].append(match.group(1))
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            if match:
                self.vias[name] = list(match.groups())

        start, end = self._section("COMPONENTS")
        for line in self.lines[start + 1:end]:
            match = re.match(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, int(x), int(y), orient)

        self.nets_start, self.nets_end = self._section("NETS")
        entry = []
        for line in self.lines[self.nets_start + 1:self.nets_end]:
            if not entry and not line.strip():
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                net = Net(entry)
                self.net_index[net.name] = len(self.nets)
                self.nets.append(net)
                entry = []
        if entry:
            raise EcoError("NETS section ends inside a net")
        count = int(self.lines[self.nets_start].split()[1])
        if count != len(self.nets):
            raise EcoError(f"NETS declares {count} nets, {len(self.nets)} read")

    def net(self, name):
        if name not in self.net_index:
            raise EcoError(f"net {name} is not in the DEF")
        return self.nets[self.net_index[name]]

    def add_net(self, name):
        net = Net([f"    - {escape(name)} + USE SIGNAL ;"])
        self.net_index[name] = len(self.nets)
        self.nets.append(net)
        return net

    def write(self, path):
        head = self.lines[:self.nets_start]
        tail = self.lines[self.nets_end:]
        body = [f"NETS {len(self.nets)} ;"]
        for net in self.nets:
            body.extend(net.text())
        with open(path, "w") as handle:
            handle.write("\n".join(head + body + tail))


# ----------------------------------------------------------------------------
# Nets and their wiring
# ----------------------------------------------------------------------------

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"


class Net:
    def __init__(self, lines):
        self.original = lines
        self.changed = False
        text = " ".join(line.strip() for line in lines)
        match = re.match(r"^- (\S+)(.*);$", text)
        if not match:
            raise EcoError(f"cannot read net entry: {text[:80]}")
        self.name = unescape(match.group(1))
        self.token = match.group(1)
        body = match.group(2)
        routed = body.find("+ ROUTED")
        head = body if routed < 0 else body[:routed]
        route = "" if routed < 0 else body[routed + len("+ ROUTED"):]
        self.pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])]
        self.options = "+" + "+".join(head.split("+")[1:]) if "+" in head else ""
        self.options = self.options.strip()
        self.route = route
        self._elements = None

    # Wiring is read only for the nets that change
    @property
    def elements(self):
        if self._elements is None:
            self._elements = []
            if self.route.strip():
                # A following option (+ USE and the like) may stand after the wiring
                route = re.split(r"\s\+\s(?!ROUTED)", " " + self.route)[0]
                for statement in re.split(r"\s+NEW\s+", " " + route.strip()):
                    if statement.strip():
                        self._elements.append(Element(statement.strip()))
        return self._elements

    @elements.setter
    def elements(self, value):
        self._elements = value

    def text(self):
        if not self.changed:
            return self.original
        pins = " ".join(f"( {escape(inst)} {pin} )" for inst, pin in self.pins)
        lines = [f"    - {self.token} {pins} {self.options}".rstrip()]
        for number, element in enumerate(self.elements):
            lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {element.text}")
        lines[-1] += " ;"
        return lines


class Element:
    """One wiring statement: a path, a via at a point or a patch."""

    def __init__(self, text):
        self.text = text
        words = text.split()
        self.layer = words[0]
        rest = text[len(self.layer):].strip()
        if rest.startswith("TAPER "):
            rest = rest[len("TAPER "):]
        if rest.startswith(("TAPERRULE", "STYLE", "MASK")):
            raise EcoError(f"wiring option not handled: {text}")
        points = []
        x = y = None
        for match in re.finditer(POINT, rest):
            px, py = match.group(1), match.group(2)
            x = int(px) if px != "*" else x
            y = int(py) if py != "*" else y
            points.append((x, y))
        tail = re.sub(POINT, "", rest).split()
        self.points = points
        self.via = None
        self.rect = None
        if tail[:1] == ["RECT"]:
            values = [int(value) for value in re.findall(r"-?\d+", " ".join(tail[1:]))]
            if len(values) != 4 or len(points) != 1:
                raise EcoError(f"cannot read patch: {text}")
            self.rect = values
        elif len(tail) == 1:
            if len(points) != 1:
                raise EcoError(f"via after a path is not handled: {text}")
            self.via = tail[0]
        elif tail:
            raise EcoError(f"cannot read wiring statement: {text}")
        elif len(points) != 2:
            raise EcoError(f"path of {len(points)} points is not handled: {text}")

    def kind(self):
        return "via" if self.via else ("patch" if self.rect else "path")


def contains(element, layer, point):
    """Whether a path on the layer passes through the point."""
    if element.kind() != "path" or element.layer != layer:
        return False
    (x1, y1), (x2, y2) = element.points
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


class Wiring:
    """Connectivity of one net's statements, by layer and point."""

    def __init__(self, net, lef_vias, def_vias):
        self.net = net
        self.layers = {}
        for element in net.elements:
            if element.via:
                self.layers[id(element)] = via_layers(element.via, lef_vias, def_vias)

    def touching(self, layer, point, removed):
        found = []
        for element in self.net.elements:
            if id(element) in removed:
                continue
            kind = element.kind()
            if kind == "path" and contains(element, layer, point):
                found.append(element)
            elif kind == "via" and element.points[0] == point and layer in (self.layers[id(element)][0],
                                                                             self.layers[id(element)][2]):
                found.append(element)
        return found

    def patches(self, layer, point, removed):
        return [element for element in self.net.elements
                if id(element) not in removed and element.kind() == "patch"
                and element.layer == layer and element.points[0] == point]

    def cuttable(self, element):
        if element.via:
            return self.layers[id(element)][1] in CUT_VIAS
        return element.layer in CUT_LAYERS

    def far_end(self, element, layer, point):
        if element.via:
            bottom, _, top = self.layers[id(element)]
            return (top if layer == bottom else bottom), point
        start, end = element.points
        return layer, (end if point == start else start)


def cut_pin(net, wiring, pin_rects, removed):
    """Removes the wiring that reaches a pin, back to the last junction."""
    starts = []
    for element in net.elements:
        if element.via and id(element) not in removed:
            bottom, cut, top = wiring.layers[id(element)]
            x, y = element.points[0]
            for layer, x1, y1, x2, y2 in pin_rects:
                if layer == bottom and x1 <= x <= x2 and y1 <= y <= y2:
                    starts.append((element, top, (x, y)))
                    break
        elif element.kind() == "path" and element.layer == "M1" and id(element) not in removed:
            for layer, x1, y1, x2, y2 in pin_rects:
                (ax, ay), (bx, by) = element.points
                if layer == "M1" and min(ax, bx) <= x2 and max(ax, bx) >= x1 and min(ay, by) <= y2 and max(ay, by) >= y1:
                    raise EcoError(f"net {net.name} reaches a moved pin on M1, which the cut does not handle")
    if not starts:
        raise EcoError(f"net {net.name} has no via on the moved pin")
    count = 0
    for via, layer, point in starts:
        removed.add(id(via))
        count += 1
        while True:
            for patch in wiring.patches(layer, point, removed):
                removed.add(id(patch))
            touching = wiring.touching(layer, point, removed)
            if len(touching) != 1:
                break
            element = touching[0]
            if not wiring.cuttable(element):
                break
            # A via down to M1 lands on a pin that stays on the net
            if element.via and wiring.layers[id(element)][0] == "M1":
                break
            if element.kind() == "path" and point not in element.points:
                break
            # The last piece below a held via stays as its landing, so that
            # the via keeps its minimum area and the held wiring its net
            far_layer, far_point = wiring.far_end(element, layer, point)
            beyond = [other for other in wiring.touching(far_layer, far_point, removed) if other is not element]
            if any(not wiring.cuttable(other) for other in beyond):
                break
            removed.add(id(element))
            count += 1
            layer, point = far_layer, far_point
    return count


# ----------------------------------------------------------------------------
# cut
# ----------------------------------------------------------------------------

def read_mapping(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    for row in rows:
        if not row["instance"] or not row["pin"] or not row["eco_net"]:
            raise EcoError(f"mapping row incomplete: {row}")
    return rows


def pin_shapes(design, macros, inst, pin):
    if inst not in design.components:
        raise EcoError(f"instance {inst} is not in the DEF")
    master, x, y, orient = design.components[inst]
    macro = macros.get(master)
    if macro is None or pin not in macro["pins"]:
        raise EcoError(f"{master} has no pin {pin} in the LEF files")
    return [transform(rect, (x, y), orient, macro["size"], design.dbu) for rect in macro["pins"][pin]]


def drivers(design, macros, lef_dirs, net):
    found = [(inst, pin) for inst, pin in net.pins if lef_dirs.get((design.components.get(inst, ("",))[0], pin)) == "OUTPUT"]
    return found


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin:
                    directions[(macro, pin)] = words[1]
    return directions


def cut(args):
    macros, lef_vias = read_lefs(args.lef)
    directions = read_directions(args.lef)
    design = Def(args.def_in)
    rows = read_mapping(args.mapping)

    # Every pin must stand on its release net before it moves
    net_of = {}
    for net in design.nets:
        for pin in net.pins:
            net_of[pin] = net.name
    for row in rows:
        key = (row["instance"], row["pin"])
        if key[0] not in design.components:
            raise EcoError(f"instance {key[0]} is not in the release DEF")
        found = net_of.get(key, "")
        if found != row["release_net"]:
            raise EcoError(f"{key[0]}/{key[1]} is on net '{found}', the mapping expects '{row['release_net']}'")
    print(f"eco cut: {len(rows)} pins stand on their release nets")

    removed = {}
    branches = {}
    new_nets = []
    cuts = 0
    for row in rows:
        key = (row["instance"], row["pin"])
        if row["release_net"]:
            old = design.net(row["release_net"])
            wiring = Wiring(old, lef_vias, design.vias)
            done = removed.setdefault(old.name, set())
            cuts += cut_pin(old, wiring, pin_shapes(design, macros, *key), done)
            old.pins.remove(key)
            old.changed = True
        if row["eco_net"] not in design.net_index:
            design.add_net(row["eco_net"])
            new_nets.append(row["eco_net"])
        new = design.net(row["eco_net"])
        new.pins.append(key)
        new.changed = True
        if row["eco_net"] not in new_nets:
            branches.setdefault(row["eco_net"], []).append(key)

    # A net left with its driver alone keeps no wiring on the cut layers,
    # so that no via stands alone under the minimum area
    emptied = 0
    box = []
    for name, done in removed.items():
        net = design.net(name)
        wiring = Wiring(net, lef_vias, design.vias)
        kept = [element for element in net.elements if id(element) not in done]
        box += [point for element in net.elements if id(element) in done for point in element.points]
        released = [pin for pin in net.pins if pin not in branches.get(name, [])]
        held = [element for element in kept if not wiring.cuttable(element)]
        if len(drivers(design, macros, directions, net)) == len(released) == 1 and not held:
            box += [point for element in kept for point in element.points]
            kept = []
            emptied += 1
        net.elements = kept
    for row in rows:
        master, x, y, _ = design.components[row["instance"]]
        box.append((x, y))
    design.write(args.def_out)

    # The router joins each new net whole, and each existing net's new
    # pins to its driver, the pin that its wiring reaches on M1
    with open(args.nets_out, "w") as handle:
        handle.write("# Generated by scripts/eco_def.py cut\n")
        xs, ys = [x for x, _ in box], [y for _, y in box]
        handle.write("# changed box %d %d %d %d\n" % (min(xs), min(ys), max(xs), max(ys)))
        handle.write("set eco_new_nets {%s}\n" % " ".join(new_nets))
        handle.write("set eco_branches {\n")
        for name, pins in branches.items():
            net = design.net(name)
            driving = drivers(design, macros, directions, net)
            if len(driving) != 1:
                raise EcoError(f"net {name} has {len(driving)} drivers")
            listed = " ".join("{%s %s}" % pin for pin in driving + pins)
            handle.write("  %s {%s}\n" % (name, listed))
        handle.write("}\n")
    print(f"eco cut: {len(new_nets)} new nets, {len(branches)} existing nets gain a branch, "
          f"{len(removed)} nets lose a pin, {cuts} wiring statements cut, {emptied} nets left with their driver alone")


# ----------------------------------------------------------------------------
# splice
# ----------------------------------------------------------------------------

def splice(args):
    design = Def(args.def_in)
    routed = Def(args.routed)
    names = []
    with open(args.nets) as handle:
        text = handle.read()
    new_nets = re.search(r"set eco_new_nets \{([^}]*)\}", text).group(1).split()
    branch_nets = re.findall(r"^  (\S+) \{", text, re.M)
    statements = 0
    for name in new_nets + branch_nets:
        source = routed.net(name)
        if not source.elements:
            raise EcoError(f"net {name} has no wiring in the router's DEF")
        for element in source.elements:
            if element.layer not in CUT_LAYERS:
                raise EcoError(f"net {name} is routed on {element.layer}")
        target = design.net(name)
        if name in new_nets:
            target.elements = list(source.elements)
        else:
            target.elements = target.elements + list(source.elements)
        target.changed = True
        statements += len(source.elements)
        names.append(name)
    design.write(args.def_out)
    print(f"eco splice: {len(names)} nets, {statements} wiring statements added")

    # Region of every change, a micron wider, for the DRC comparison
    match = re.search(r"^# changed box (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", text, re.M)
    if not match:
        raise EcoError(f"{args.nets} gives no changed box")
    x1, y1, x2, y2 = (int(value) for value in match.groups())
    for name in names:
        for element in design.net(name).elements:
            for x, y in element.points:
                x1, y1, x2, y2 = min(x1, x), min(y1, y), max(x2, x), max(y2, y)
    dbu = design.dbu
    region = (max(0, x1 // dbu - 1), max(0, y1 // dbu - 1), x2 // dbu + 2, y2 // dbu + 2)
    with open(args.region_out, "w") as handle:
        handle.write("%d,%d,%d,%d\n" % region)
    print("eco splice: changes within (%d, %d) - (%d, %d) um" % region)


# ----------------------------------------------------------------------------
# drc
# ----------------------------------------------------------------------------

def read_nets_file(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"set eco_new_nets \{([^}]*)\}", text)
    if not match:
        raise EcoError(f"{path} lists no new nets")
    branches = {}
    for name, pins in re.findall(r"^  (\S+) \{(.*)\}$", text, re.M):
        branches[name] = [tuple(pin.split()) for pin in re.findall(r"\{([^{}]+)\}", pins)]
    return match.group(1).split(), branches


def drc(args):
    """The scratch session holds a branch net's wiring as special wiring and
    disconnects the net's other pins, so the router reports each held via
    over such a pin as a short and its M1 landing as under the minimum
    area. Those come back with the splice; every other violation fails."""
    _, branches = read_nets_file(args.nets)
    design = Def(args.def_in)
    net_of = {}
    for net in design.nets:
        for pin in net.pins:
            net_of[pin] = net.name
    with open(args.report) as handle:
        text = handle.read()
    violations = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*) on Layer (\S+)", text)
    blocks = text.count("violation type:")
    if blocks != len(violations):
        raise EcoError(f"{blocks} violations in {args.report}, {len(violations)} read")
    held = 0
    failed = []
    for kind, sources, box, layer in violations:
        words = sources.split()
        nets = [word[len("net:"):] for word in words if word.startswith("net:")]
        pins = [tuple(word[len("iterm:"):].rsplit("/", 1)) for word in words if word.startswith("iterm:")]
        if len(words) != len(nets) + len(pins):
            raise EcoError(f"violation source not understood: {sources}")
        explained = False
        if kind == "Short" and layer == "M1" and len(nets) == 1 and len(pins) == 1:
            explained = nets[0] in branches and net_of.get(pins[0]) == nets[0] and pins[0] not in branches[nets[0]]
        elif kind == "Min Area" and layer == "M1" and len(nets) == 1 and not pins:
            explained = nets[0] in branches
        if explained:
            held += 1
        else:
            failed.append(f"{kind} on {layer} at {box}: {sources}")
    for line in failed:
        print(f"eco drc: FAIL {line}")
    print(f"eco drc: {len(violations)} violations, {held} at held vias of branch nets, {len(failed)} others")
    if failed:
        sys.exit(1)


# ----------------------------------------------------------------------------
# branches
# ----------------------------------------------------------------------------

def branches_check(args):
    """Each new pin must reach its net's driver through M1 to M4 alone."""
    macros, lef_vias = read_lefs(args.lef)
    directions = read_directions(args.lef)
    design = Def(args.def_in)
    new_nets, branches = read_nets_file(args.nets)
    checks = {name: design.net(name).pins for name in new_nets}
    checks.update(branches)
    failed = 0
    for name, pins in checks.items():
        net = design.net(name)
        wiring = Wiring(net, lef_vias, design.vias)
        low = [element for element in net.elements
               if (element.via and wiring.layers[id(element)][1] in CUT_VIAS)
               or (not element.via and element.layer in CUT_LAYERS)]
        parent = list(range(len(low) + len(pins)))

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        def join(first, second):
            parent[find(first)] = find(second)

        def layers_of(element):
            if element.via:
                bottom, _, top = wiring.layers[id(element)]
                return {bottom, top}
            return {element.layer}

        def touches(first, second):
            shared = layers_of(first) & layers_of(second)
            for layer in shared:
                for a, b in ((first, second), (second, first)):
                    for point in a.points:
                        if b.kind() == "path" and contains(b, layer, point):
                            return True
                        if b.kind() != "path" and b.points[0] == point:
                            return True
            return False

        for i in range(len(low)):
            for j in range(i + 1, len(low)):
                if touches(low[i], low[j]):
                    join(i, j)
        for k, pin in enumerate(pins):
            rects = pin_shapes(design, macros, *pin)
            for i, element in enumerate(low):
                for layer, x1, y1, x2, y2 in rects:
                    if layer not in layers_of(element):
                        continue
                    if element.kind() == "path":
                        (ax, ay), (bx, by) = element.points
                        hit = min(ax, bx) <= x2 and max(ax, bx) >= x1 and min(ay, by) <= y2 and max(ay, by) >= y1
                    else:
                        x, y = element.points[0]
                        hit = x1 <= x <= x2 and y1 <= y <= y2
                    if hit:
                        join(len(low) + k, i)
                        break
        driving = [k for k, pin in enumerate(pins)
                   if directions.get((design.components[pin[0]][0], pin[1])) == "OUTPUT"]
        if len(driving) != 1:
            print(f"eco branches: FAIL net {name} has {len(driving)} drivers among its branch pins")
            failed += 1
            continue
        root = find(len(low) + driving[0])
        for k, pin in enumerate(pins):
            if find(len(low) + k) != root:
                print(f"eco branches: FAIL {pin[0]}/{pin[1]} on {name} does not reach its driver on M1 to M4")
                failed += 1
    print(f"eco branches: {len(checks)} nets, {sum(len(pins) for pins in checks.values())} pins, {failed} failures")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("--def-in", required=True)
    cut_parser.add_argument("--mapping", required=True)
    cut_parser.add_argument("--lef", action="append", required=True)
    cut_parser.add_argument("--def-out", required=True)
    cut_parser.add_argument("--nets-out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def-in", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--def-out", required=True)
    splice_parser.add_argument("--region-out", required=True)
    drc_parser = commands.add_parser("drc")
    drc_parser.add_argument("--def-in", required=True)
    drc_parser.add_argument("--nets", required=True)
    drc_parser.add_argument("--report", required=True)
    branches_parser = commands.add_parser("branches")
    branches_parser.add_argument("--def-in", required=True)
    branches_parser.add_argument("--nets", required=True)
    branches_parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    commands_run = {"cut": cut, "splice": splice, "drc": drc, "branches": branches_check}
    try:
        commands_run[args.command](args)
    except (EcoError, OSError) as error:
        print(f"eco {args.command}: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
