# ============================================================================
# routed_netlist.py
# Cell abstracts and the flat structural netlist of a routed level
# ============================================================================

"""Reads the LEF abstracts of the cells and a flat netlist as write_verilog
writes it (one module, port and wire declarations, instances with named
connections, assign statements), and gives each net its driving and loaded
pins. Anything else in the netlist is an error, so that a line that is not
understood is never skipped."""

import gzip
import re

# Cells that only pass their input on, with or without inversion: buffers,
# the platform's delay cells (HB*) and inverters
BUFFER_OR_INVERTER = re.compile(r"^(BUFx|HB\d|INVx|INVxp|CKINVDC)")


class NetlistError(Exception):
    """An input that cannot be read as a LEF or a netlist."""


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.area = None
        self.pins = {}

    @property
    def is_block(self):
        """A macro or hardened block rather than a standard cell."""
        return self.kind.startswith("BLOCK") or self.kind.startswith("RING")

    def buses(self):
        """{bus name: indexes from the highest down} of the pins named NAME[i]."""
        found = {}
        for pin in self.pins:
            match = re.match(r"^(.+)\[(\d+)\]$", pin)
            if match:
                found.setdefault(match.group(1), []).append(int(match.group(2)))
        return {bus: sorted(indexes, reverse=True) for bus, indexes in found.items()}


def read_lef(paths):
    """{master name: Master} of the MACROs in the LEF files."""
    masters = {}
    for path in paths:
        try:
            source = open(path)
        except OSError as error:
            raise NetlistError(f"cannot read LEF {path}: {error.strerror}")
        master = None
        pin = None
        with source:
            for number, line in enumerate(source, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) >= 2:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    try:
                        master.area = float(words[1]) * float(words[3])
                    except ValueError:
                        raise NetlistError(f"{path}:{number}: SIZE of {master.name} is not a number")
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    master.pins[pin] = None
                elif words[0] == "DIRECTION" and pin is not None and len(words) >= 2:
                    master.pins[pin] = words[1].lower()
                elif words[0] == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise NetlistError(f"no MACRO in the LEF files {' '.join(paths)}")
    return masters


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty_kinds(paths):
    """{cell: 'register' | 'clock_gate'} of the cells of the Liberty files
    that hold a ff, a latch or an integrated clock gate, and {cell: pin} of
    their clock pins."""
    kinds = {}
    clock_pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as source:
                text = source.read()
        except OSError as error:
            raise NetlistError(f"cannot read Liberty {path}: {error}")
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M)]
        if not starts:
            raise NetlistError(f"no cell in the Liberty file {path}")
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            cell = match.group(1)
            if re.search(r"\bclock_gating_integrated_cell\s*:", body):
                kinds[cell] = "clock_gate"
            elif re.search(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(", body, re.M):
                kinds[cell] = "register"
            else:
                continue
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                if re.search(r"\bclock\s*:\s*true\b", pin.group(2)) or re.search(r"\bclock_gate_clock_pin\s*:\s*true\b", pin.group(2)):
                    clock_pins.setdefault(cell, set()).add(pin.group(1))
    return kinds, clock_pins


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}        # port bit: direction
        self.instances = {}    # instance: master
        self.pins = {}         # instance: {pin: net}
        self.parent = {}       # net aliases of assign statements
        self.loads = {}        # net: [(instance, pin)]
        self.drivers = {}      # net: [(instance, pin)]

    def net(self, name):
        """The net that a name stands for, after the aliases of assign."""
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    def port_bits(self):
        return {self.net(bit): direction for bit, direction in self.ports.items()}


class _Reader:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]
        self.at = 0

    def line(self, offset=None):
        if offset is None:
            offset = self.tokens[min(self.at, len(self.tokens) - 1)][1] if self.tokens else 0
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message):
        """A line that is not understood."""
        raise NetlistError(f"{self.path}:{self.line()}: not understood: {message}")

    def error(self, message):
        """A line that is understood and does not fit the rest."""
        raise NetlistError(f"{self.path}:{self.line()}: {message}")

    def peek(self):
        return self.tokens[self.at][0] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            self.fail(f"the netlist ends where {expected or 'more'} was expected")
        token = self.tokens[self.at][0]
        if expected is not None and token != expected:
            self.fail(f"'{expected}' expected, '{token}' found")
        self.at += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:], True
        if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", token) or token in KEYWORDS:
            self.fail(f"a name expected, '{token}' found")
        return token, False

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"a number expected, '{token}' found")
        return int(token)

    def range(self):
        """(msb, lsb) of an optional [msb:lsb]."""
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb


def _bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_verilog(path, masters):
    """The Netlist of the one module in PATH, whose instances must all be
    masters of the LEF."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    reader = _Reader(path, text)
    netlist = Netlist(path)
    declared = {}     # name: range or None

    def expression():
        """The nets of an expression, highest bit first; None for a constant bit."""
        token = reader.peek()
        if token == "{":
            reader.take("{")
            nets = expression()
            while reader.peek() == ",":
                reader.take(",")
                nets += expression()
            reader.take("}")
            return nets
        if token is not None and re.match(r"^\d+'[bBhHdDoO]", token):
            reader.take()
            width = int(token.split("'")[0])
            return [None] * width
        name, escaped = reader.name()
        if escaped and ("\\" + name) in declared:
            name = "\\" + name
        if name not in declared:
            reader.error(f"the net {name} is not declared")
        if reader.peek() == "[":
            reader.take("[")
            high = reader.number()
            low = high
            if reader.peek() == ":":
                reader.take(":")
                low = reader.number()
            reader.take("]")
            if declared[name] is None:
                reader.error(f"the net {name} is no bus")
            return [f"{name}[{bit}]" for bit in _bits(high, low)]
        if declared[name] is not None:
            return [f"{name}[{bit}]" for bit in _bits(*declared[name])]
        return [name]

    def declare(names, span):
        for name, escaped in names:
            declared[("\\" + name) if escaped else name] = span

    reader.take("module")
    netlist.module, _ = reader.name()
    header = []
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            header.append(reader.name()[0])
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
    reader.take(";")

    while True:
        token = reader.peek()
        if token is None:
            reader.fail("endmodule is missing")
        if token == "endmodule":
            reader.take()
            break
        start = reader.at
        if token in ("input", "output", "inout", "wire"):
            reader.take()
            span = reader.range()
            names = [reader.name()]
            while reader.peek() == ",":
                reader.take(",")
                names.append(reader.name())
            reader.take(";")
            declare(names, span)
            if token != "wire":
                for name, _ in names:
                    bits = [f"{name}[{bit}]" for bit in _bits(*span)] if span else [name]
                    for bit in bits:
                        netlist.ports[bit] = token
        elif token == "assign":
            reader.take()
            left = expression()
            reader.take("=")
            right = expression()
            reader.take(";")
            if len(left) != len(right):
                reader.error(f"assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                if a is None:
                    reader.error("assign to a constant")
                if b is not None:
                    root_a, root_b = netlist.net(a), netlist.net(b)
                    if root_a != root_b:
                        netlist.parent[root_a] = root_b
        elif re.match(r"^[A-Za-z_\\]", token) and token not in KEYWORDS:
            master, _ = reader.name()
            instance, _ = reader.name()
            if master not in masters:
                reader.error(f"the instance {instance} is a {master}, which no LEF describes")
            if instance in netlist.instances:
                reader.error(f"the instance {instance} is declared twice")
            cell = masters[master]
            buses = cell.buses()
            pins = {}
            reader.take("(")
            while reader.peek() != ")":
                reader.take(".")
                pin, _ = reader.name()
                reader.take("(")
                nets = expression() if reader.peek() != ")" else []
                reader.take(")")
                if pin in buses:
                    if len(nets) != len(buses[pin]):
                        reader.error(f"{instance}.{pin} has {len(buses[pin])} bits and {len(nets)} nets")
                    for bit, net in zip(buses[pin], nets):
                        pins[f"{pin}[{bit}]"] = net
                elif pin in cell.pins:
                    if len(nets) > 1:
                        reader.error(f"{instance}.{pin} is one bit and has {len(nets)} nets")
                    pins[pin] = nets[0] if nets else None
                else:
                    reader.error(f"{master} has no pin {pin} ({instance})")
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            netlist.instances[instance] = master
            netlist.pins[instance] = {pin: net for pin, net in pins.items() if net is not None}
        else:
            reader.fail(f"a statement cannot start with '{token}'")
        if reader.at == start:
            reader.fail("no progress")

    if reader.peek() is not None:
        reader.fail("text after endmodule")
    missing = [name for name in header if name not in declared]
    if missing:
        raise NetlistError(f"{path}: the ports {', '.join(missing[:3])} have no direction")

    for instance, pins in netlist.pins.items():
        cell = masters[netlist.instances[instance]]
        for pin, net in pins.items():
            direction = cell.pins.get(pin)
            if direction is None:
                raise NetlistError(f"{path}: the LEF gives {cell.name}.{pin} no direction")
            net = netlist.net(net)
            pins[pin] = net
            if direction == "output":
                netlist.drivers.setdefault(net, []).append((instance, pin))
            else:
                netlist.loads.setdefault(net, []).append((instance, pin))
    if not netlist.instances:
        raise NetlistError(f"{path}: the module {netlist.module} has no instance")
    return netlist


def output_nets(netlist, masters, instance):
    """The nets that the outputs of an instance drive."""
    cell = masters[netlist.instances[instance]]
    return [net for pin, net in netlist.pins[instance].items() if cell.pins.get(pin) == "output"]


def input_nets(netlist, masters, instance):
    cell = masters[netlist.instances[instance]]
    return [net for pin, net in netlist.pins[instance].items() if cell.pins.get(pin) != "output"]
