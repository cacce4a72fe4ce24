#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chains of a routed netlist, traced and checked
# ============================================================================

import argparse
import re
import sys

from spare_cells import is_spare, spare_cells

SCAN_FLOP  = re.compile(r"^SDFH")
BUFFER     = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER   = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

# Output pins of the kit's cells and of the SRAM macro
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def display(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 30]!r}")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group())
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def number(self):
        return int(self.take())

    def range_(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if re.match(r"\d", token):
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)


def constant_bits(token):
    if "'" not in token:
        return [f"const:{bit}" for bit in format(int(token), "032b")]
    width, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        text = format(int(digits), "b")
    else:
        text = "".join(c * per_digit if c in "xXzZ?" else format(int(c, 16), f"0{per_digit}b")
                       for c in digits)
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"const:{bit.lower()}" for bit in text]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            reader = Reader(tokenize(source.read()))
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = read_module(reader)
            modules[module.name] = module
    return modules


def read_module(reader):
    module = Module(reader.take())
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token != ",":
                module.ports.append(token)
        reader.take(")")
    reader.take(";")

    while True:
        token = reader.take()
        if token == "endmodule":
            return module
        if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            span = reader.range_() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                if span is not None:
                    module.ranges[name] = span
                if token in ("input", "output", "inout"):
                    module.direction[name] = token
                if reader.take() == ";":
                    break
        elif token == "assign":
            target = reader.expression(module)
            reader.take("=")
            source = reader.expression(module)
            reader.take(";")
            if len(target) != len(source):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            module.aliases += list(zip(source, target))
        else:
            instance = Instance(token, None)
            if reader.peek() == "#":
                depth = 0
                while True:
                    mark = reader.take()
                    depth += mark == "("
                    depth -= mark == ")"
                    if depth == 0 and mark == ")":
                        break
            instance.name = reader.take()
            reader.take("(")
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                instance.pins[pin] = reader.expression(module)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append(instance)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Graph:
    """Bit-level drivers and sinks of one module."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.driver = {}
        self.sinks = {}
        self.pin_net = {}
        self.instance = {}

        for port in module.ports:
            for bit in module.bits(port):
                if module.direction.get(port) == "input":
                    self.drive(bit, ("port", bit))
                else:
                    self.sinks.setdefault(bit, []).append(("port", bit))

        for source, target in module.aliases:
            self.drive(target, ("alias", source))
            self.sinks.setdefault(source, []).append(("alias", target))

        for instance in module.instances:
            self.instance[instance.name] = instance
            child = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if child:
                    if pin not in child.direction:
                        raise NetlistError(f"{instance.name}: {instance.cell} has no port {pin}")
                    pin_bits = child.bits(pin)
                else:
                    # A macro without a read module takes its bus pins as given
                    pin_bits = [pin] if len(bits) < 2 else \
                               [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                if bits and len(bits) != len(pin_bits):
                    raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits on a "
                                       f"{len(pin_bits)}-bit pin")
                output = (child.direction[pin] == "output") if child else pin in CELL_OUTPUTS
                for pin_bit, net in zip(pin_bits, bits):
                    self.pin_net[(instance.name, pin_bit)] = net
                    if output:
                        self.drive(net, ("pin", instance.name, pin_bit))
                    else:
                        self.sinks.setdefault(net, []).append(("pin", instance.name, pin_bit))

    def drive(self, net, source):
        if net.startswith("const:"):
            raise NetlistError(f"{self.module.name}: a constant is driven by {source}")
        if net in self.driver:
            raise NetlistError(f"{self.module.name}: net {display(net)} has two drivers")
        self.driver[net] = source

    def cell(self, name):
        return self.instance[name].cell

    def through(self, name):
        """Input pin and inversion of a buffer or inverter, or None."""
        cell = self.cell(name)
        if BUFFER.match(cell):
            return "A", 0
        if INVERTER.match(cell):
            return "A", 1
        return None

    def forward(self, net):
        """Scan sinks reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                raise NetlistError(f"{self.module.name}: buffer loop at {display(net)}")
            seen.add(net)
            for sink in self.sinks.get(net, []):
                if sink[0] == "port":
                    if sink[1].startswith("scan_out["):
                        found.append(("exit", sink[1], inversions))
                    continue
                if sink[0] == "alias":
                    stack.append((sink[1], inversions))
                    continue
                name, pin = sink[1], sink[2]
                cell = self.cell(name)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("child", name, pin, inversions))
                elif self.through(name) and pin == "A":
                    output = self.pin_net.get((name, "Y"))
                    if output is not None:
                        stack.append((output, inversions + self.through(name)[1]))
        return found

    def backward(self, net, through_gates=False):
        """Driver of a net behind buffers and inverters: (source, inversions)."""
        inversions = 0
        for _ in range(10000):
            source = self.driver.get(net)
            if source is None:
                return None, inversions
            if source[0] == "port":
                return source, inversions
            if source[0] == "alias":
                net = source[1]
                continue
            name, pin = source[1], source[2]
            step = self.through(name)
            if step is None and through_gates and CLOCK_GATE.match(self.cell(name)):
                step = ("CLK", 0)
            if step is None:
                return source, inversions
            net = self.pin_net.get((name, step[0]))
            if net is None:
                return None, inversions
            inversions += step[1]
        raise NetlistError(f"{self.module.name}: buffer loop behind {display(net)}")


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.own = 0
        self.inversions = 0
        self.exit = None
        self.clocks = set()
        self.children = []


def port_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def read_plan(path):
    with open(path) as source:
        text = source.read()
    match = re.search(r"set\s+scan_chains\s*\{((?:[^{}]|\{[^{}]*\})*)\}", text)
    if match is None:
        raise NetlistError(f"{path}: no scan_chains")
    return [(clock, int(first), int(count))
            for clock, first, count in re.findall(r"\{\s*(\S+)\s+(\d+)\s+(\d+)\s*\}", match.group(1))]


def trace_module(name, modules, plans, summaries, errors):
    """Chains of one module from its scan_in bits, children first."""
    module = modules[name]
    for instance in module.instances:
        if instance.cell in modules and instance.cell not in summaries:
            trace_module(instance.cell, modules, plans, summaries, errors)
    graph = Graph(module, modules)

    # Spare cells stay out of every chain and out of the plan's count
    spares, faults = spare_cells((i.name, i.cell) for i in module.instances)
    errors += [f"{name}: {fault}" for fault in faults]
    spare_flops = sum(1 for kind in spares.values() if kind == "dff")
    print(f"scan_chains: {name} spare cells {len(spares)}, of them {spare_flops} flops, kept out of the chains")

    flops = [i.name for i in module.instances if SCAN_FLOP.match(i.cell) and not is_spare(i.name)]
    clock_of = {}
    for flop in [i.name for i in module.instances if SCAN_FLOP.match(i.cell)]:
        source, _ = graph.backward(graph.pin_net.get((flop, "CLK"), ""), through_gates=True)
        clock_of[flop] = source[1] if source and source[0] == "port" else "none"

    # Scan enables reach scan_en through buffers only
    for instance in module.instances:
        pins = []
        if SCAN_FLOP.match(instance.cell) or CLOCK_GATE.match(instance.cell):
            pins = ["SE"]
        elif instance.cell in modules and "scan_en" in instance.pins:
            pins = ["scan_en"]
        for pin in pins:
            source, inversions = graph.backward(graph.pin_net.get((instance.name, pin), ""))
            if source != ("port", "scan_en") or inversions % 2:
                errors.append(f"{name}: {display(instance.name)}.{pin} is not driven by scan_en")

    chains = {}
    owner = {}
    used_children = set()
    scan_inputs = [bit for port in module.ports if port == "scan_in" for bit in module.bits(port)]
    for start in sorted(scan_inputs, key=port_index):
        chain = Chain(port_index(start))
        chains[chain.index] = chain
        net = start
        last = start
        while True:
            sinks = graph.forward(net)
            if not sinks:
                errors.append(f"{name}: chain {start} ends after {display(last)} without reaching a scan_out")
                break
            if len(sinks) > 1:
                names = ", ".join(display(sink[1]) + (f".{sink[2]}" if sink[0] == "child" else "")
                                  for sink in sinks)
                errors.append(f"{name}: chain {start} forks after {display(last)} into {names}")
                break
            sink = sinks[0]
            chain.inversions += sink[-1]
            if sink[0] == "exit":
                chain.exit = sink[1]
                break
            if sink[0] == "flop":
                flop = sink[1]
                if flop in owner:
                    where = "loops back to" if owner[flop] == chain.index else \
                            f"joins chain scan_in[{owner[flop]}] at"
                    errors.append(f"{name}: chain {start} {where} {display(flop)}")
                    break
                if is_spare(flop):
                    errors.append(f"{name}: chain {start} holds the spare cell {display(flop)}")
                owner[flop] = chain.index
                chain.flops.append(display(flop))
                chain.own += 1
                chain.inversions += 1
                chain.clocks.add(clock_of[flop])
                last = flop
                net = graph.pin_net.get((flop, "QN"))
                if net is None:
                    errors.append(f"{name}: chain {start} ends at {display(flop)}, whose QN is open")
                    break
                continue
            instance, pin = sink[1], sink[2]
            child = summaries[graph.cell(instance)]
            if (instance, pin) in used_children:
                errors.append(f"{name}: chain {start} enters {display(instance)}.{pin} twice")
                break
            used_children.add((instance, pin))
            chain.children.append((display(instance), port_index(pin)))
            inner = child.get(port_index(pin))
            if inner is None or inner.exit is None:
                errors.append(f"{name}: chain {start} enters {display(instance)}.{pin}, which reaches no scan_out")
                break
            chain.flops += [f"{display(instance)}/{flop}" for flop in inner.flops]
            chain.inversions += inner.inversions
            chain.clocks |= {("child", display(instance), clock) for clock in inner.clocks}
            last = f"{instance}/{inner.exit}"
            net = graph.pin_net.get((instance, inner.exit))
            if net is None:
                errors.append(f"{name}: {display(instance)}.{inner.exit} is open")
                break

    # Every scan flop on exactly one chain
    stray = [flop for flop in flops if flop not in owner]
    if stray:
        loops = find_loops(graph, stray)
        errors.append(f"{name}: {len(stray)} scan flops on no chain, for example "
                      + ", ".join(display(flop) for flop in stray[:5]))
        for loop in loops:
            errors.append(f"{name}: loop of {len(loop)} scan flops through {display(loop[0])}")
    for instance in module.instances:
        if instance.cell in modules:
            for index in summaries[instance.cell]:
                if (instance.name, f"scan_in[{index}]") not in used_children:
                    errors.append(f"{name}: chain {display(instance.name)}.scan_in[{index}] is not "
                                  "reached from any scan_in")

    check_plan(name, chains, plans.get(name), clock_of, flops, errors)
    summaries[name] = chains
    return chains


def find_loops(graph, stray):
    """Closed rings among the flops that no chain reached."""
    stray_set = set(stray)
    done = set()
    loops = []
    for flop in stray:
        path = []
        current = flop
        while current in stray_set and current not in done and current not in path:
            path.append(current)
            source, _ = graph.backward(graph.pin_net.get((current, "SI"), ""))
            if source is None or source[0] != "pin" or source[2] != "QN":
                current = None
                break
            current = source[1]
        if current in path:
            loops.append(path[path.index(current):])
        done.update(path)
    return loops


def check_plan(name, chains, plan, clock_of, flops, errors):
    for chain in chains.values():
        if chain.exit is not None and port_index(chain.exit) != chain.index:
            errors.append(f"{name}: chain scan_in[{chain.index}] leaves at {chain.exit}")
        # Each SDFH inverts once; buffers may add pairs of inverters only
        if chain.exit is not None and (chain.inversions - len(chain.flops)) % 2:
            errors.append(f"{name}: chain scan_in[{chain.index}] has {chain.inversions} inversions over "
                          f"{len(chain.flops)} flops, an odd number besides the flops' own")
        own_clocks = {clock for clock in chain.clocks if not isinstance(clock, tuple)}
        if len(own_clocks) > 1:
            errors.append(f"{name}: chain scan_in[{chain.index}] mixes clocks {sorted(own_clocks)}")
    if plan is None:
        return
    planned = set()
    for clock, first, count in plan:
        total = sum(1 for flop in flops if clock_of[flop] == clock)
        for k in range(count):
            index = first + k
            planned.add(index)
            length = (k + 1) * total // count - k * total // count
            chain = chains.get(index)
            if chain is None:
                errors.append(f"{name}: no scan_in[{index}] for the {clock} chains")
                continue
            if chain.own != length:
                errors.append(f"{name}: chain scan_in[{index}] holds {chain.own} flops of this level, "
                              f"the stitch plan {length} ({total} on {clock} in {count} chains)")
            if chain.clocks - {clock}:
                errors.append(f"{name}: chain scan_in[{index}] holds flops off {clock}")
    for chain in chains.values():
        if chain.index not in planned and chain.own:
            errors.append(f"{name}: chain scan_in[{chain.index}] is not in the stitch plan but holds "
                          f"{chain.own} flops of this level")


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def clock_name(chain):
    names = {clock[2] if isinstance(clock, tuple) else clock for clock in chain.clocks}
    return names.pop() if len(names) == 1 else "mixed"


def write_reports(chains, report_path, expect_path):
    if report_path:
        with open(report_path, "w") as report:
            for chain in chains.values():
                report.write(f"chain scan_in[{chain.index}] -> {chain.exit}: {len(chain.flops)} flops, "
                             f"{chain.inversions} inversions, {clock_name(chain)}\n")
                for position, flop in enumerate(chain.flops, 1):
                    report.write(f"  {position:5d} {flop}\n")
    if expect_path:
        with open(expect_path, "w") as expect:
            for chain in chains.values():
                expect.write(f"{chain.index} {len(chain.flops)} {chain.inversions} {clock_name(chain)}\n")


def main():
    parser = argparse.ArgumentParser(description="Trace and check the scan chains of a netlist")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plan", action="append", default=[], metavar="MODULE=SCAN_TCL",
                        help="stitch plan of a module (its flow scan.tcl)")
    parser.add_argument("--through", action="append", default=[], metavar="INSTANCE=FIRST",
                        help="instance whose chains take the top's scan_in from FIRST on")
    parser.add_argument("--report", help="ordered flop list of every chain")
    parser.add_argument("--expect", help="index, length, inversions and clock of every chain")
    args = parser.parse_args()

    errors = []
    try:
        modules = read_modules(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        plans = {}
        for item in args.plan:
            module, path = item.split("=", 1)
            plans[module] = read_plan(path)
        chains = trace_module(args.top, modules, plans, {}, errors)
    except NetlistError as error:
        sys.exit(f"scan_chains: {error}")

    # Chains that pass through an instance alone
    children = {instance.name: instance.cell for instance in modules[args.top].instances}
    for item in args.through:
        instance, first = item.split("=", 1)
        cell = children.get(instance, children.get("\\" + instance))
        if cell not in modules:
            errors.append(f"{args.top}: no instance {instance} of a read module")
            continue
        for inner in range(len(modules[cell].bits("scan_in"))):
            chain = chains.get(int(first) + inner)
            if chain is None or chain.own or chain.children != [(instance, inner)]:
                errors.append(f"{args.top}: chain scan_in[{int(first) + inner}] does not run through "
                              f"{instance}.scan_in[{inner}] alone")

    write_reports(chains, args.report, args.expect)
    total = sum(len(chain.flops) for chain in chains.values())
    for chain in chains.values():
        print(f"scan_chains: {args.top} scan_in[{chain.index}] -> {chain.exit}: "
              f"{len(chain.flops)} flops, {chain.inversions} inversions, {clock_name(chain)}")
    print(f"scan_chains: {args.top} {len(chains)} chains, {total} scan flops")
    for error in errors:
        print(f"scan_chains: ERROR {error}")
    if errors:
        sys.exit(f"scan_chains: {args.top} FAILED with {len(errors)} errors")


if __name__ == "__main__":
    main()
