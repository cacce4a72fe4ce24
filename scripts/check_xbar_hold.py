#!/usr/bin/env python3
# ============================================================================
# check_xbar_hold.py
# Crossbar hold cells and shortest paths against the budget
# ============================================================================

import argparse
import csv
import re
import sys

PARTITIONS = ("u_port_xm", "u_port_xp", "u_port_ym", "u_port_yp")
GROUPS     = ("xb_valid", "xb_vc", "xb_flit", "xb_side")

# Felis-RTR plan, section 9: two spreads and two errors of 10 ps between
# two partitions' port registers
CLOCK_DIFFERENCE_PS = 40.0

# Delay cells are barred everywhere but in hold repair, which also names
# the buffers it adds with this prefix
HOLD_PREFIX = "hold"
HOLD_MASTER = re.compile(r"^HB\d")
BUFFER      = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
REGISTER    = re.compile(r"(DFF|SDF|DHL|DLL|ICG|^TIE)")
MACROS      = ("fakeregfile_64x64", "rtr_port")

PIN_PATTERN = re.compile(r"^(xb_valid|xb_vc|xb_flit|xb_side)(\[\d+\])?$")


def fail(message):
    print(f"xbar hold: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def lef_outputs(paths):
    """Output pins of every macro in the LEF files."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    if words[1] in ("OUTPUT", "INOUT"):
                        outputs[macro].add(pin)
                elif len(words) >= 2 and words[0] == "END":
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return outputs


class Layout:
    """Components and net connections of a DEF."""

    def __init__(self, path, outputs):
        self.master = {}
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        self.outputs = outputs
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")

        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        if not components or not nets:
            fail(f"{path} has no COMPONENTS or NETS section")
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
            self.master[match.group(1)] = match.group(2)

        for block in nets.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)(.*)", block, re.S)
            if not head:
                continue
            net = head.group(1)
            connections = head.group(2).split("+", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                if instance == "PIN":
                    self.pin_net[pin] = net
                    continue
                if instance not in self.master:
                    fail(f"{path}: net {net} names the unknown component {instance}")
                self.pin_net[(instance, pin)] = net
                master = self.master[instance]
                if master not in outputs:
                    fail(f"{path}: no LEF for {master} ({instance})")
                if pin in outputs[master]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def kind(self, instance):
        master = self.master[instance]
        if master in MACROS or REGISTER.search(master):
            return "register"
        if BUFFER.match(master):
            return "buffer"
        return "logic"

    def is_hold(self, instance):
        return instance.startswith(HOLD_PREFIX) or bool(HOLD_MASTER.match(self.master[instance]))

    def output_net(self, instance):
        for pin in self.outputs[self.master[instance]]:
            net = self.pin_net.get((instance, pin))
            if net:
                return net
        return None

    def index_inputs(self):
        self.inputs_of = {}
        for net, loads in self.loads.items():
            for instance, pin in loads:
                self.inputs_of.setdefault(instance, []).append((instance, pin))


# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

def partition_cells(layout, count):
    """Hold cells behind each crossbar input of the partition: in the chain
    of buffers from the pin, and further on in the logic up to the
    registers."""
    pins = [name for name in layout.pin_net if isinstance(name, str) and PIN_PATTERN.match(name)]
    if len(pins) != count:
        fail(f"the partition has {len(pins)} crossbar input pins, not {count}")
    chain = {}
    cone = {}
    for pin in pins:
        seen = set()
        todo = [(layout.pin_net[pin], True)]
        while todo:
            net, in_chain = todo.pop()
            for instance, _ in layout.loads.get(net, []):
                if instance in seen:
                    continue
                seen.add(instance)
                kind = layout.kind(instance)
                if kind == "register":
                    continue
                buffered = in_chain and kind == "buffer"
                if layout.is_hold(instance):
                    (chain if buffered else cone).setdefault(instance, set()).add(pin)
                following = layout.output_net(instance)
                if following:
                    todo.append((following, buffered))
    return pins, chain, cone


def source_net(layout, net, memo):
    """True when the net's driver is a register, a macro or a port, seen
    through buffers and delay cells only."""
    if net in memo:
        return memo[net]
    memo[net] = True
    driver = layout.driver.get(net)
    if driver is None:
        return True
    instance = driver[0]
    kind = layout.kind(instance)
    if kind == "register":
        result = True
    elif kind == "buffer":
        inputs = layout.inputs_of.get(instance, [])
        result = len(inputs) == 1 and source_net(layout, layout.pin_net[inputs[0]], memo)
    else:
        result = False
    memo[net] = result
    return result


def top_cells(layout, count):
    """Hold cells in the crossbar, from its sources to each partition's
    crossbar input, split by the net that each drives: a net of one source
    before the crossbar, or a crossbar net."""
    layout.index_inputs()
    memo = {}
    pins = []
    for partition in PARTITIONS:
        if partition not in layout.master:
            fail(f"the top has no instance {partition}")
        for key in layout.pin_net:
            if isinstance(key, tuple) and key[0] == partition and PIN_PATTERN.match(key[1]):
                pins.append(key)
    if len(pins) != len(PARTITIONS) * count:
        fail(f"the top connects {len(pins)} partition crossbar input pins, not {len(PARTITIONS) * count}")

    crossbar = {}
    before = {}
    for key in pins:
        seen = set()
        todo = [layout.pin_net[key]]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = layout.driver.get(net)
            if driver is None:
                continue
            instance = driver[0]
            if layout.kind(instance) == "register":
                continue
            if layout.is_hold(instance):
                side = before if source_net(layout, net, memo) else crossbar
                side.setdefault(instance, set()).add(f"{key[0]}/{key[1]}")
            for input_key in layout.inputs_of.get(instance, []):
                todo.append(layout.pin_net[input_key])
    return pins, crossbar, before


# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

def sdc_budget(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^\s*set\s+xbar_hold_budget\s+([0-9.]+)\s*$", text, re.M)
    if not match:
        fail(f"{path} sets no xbar_hold_budget")
    if not re.search(r"set_input_delay\s.*-min\s+\$xbar_hold_budget\s+\$xbar_inputs", text):
        fail(f"{path} does not apply xbar_hold_budget to the crossbar inputs")
    return float(match.group(1))


def read_summary(path, faults):
    """Rows of a flat report over every source, by (partition, group)."""
    rows = {}
    corners = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["corner", "partition", "group", "source", "path_ps",
                                             "after_capture_ps", "pin", "startpoint"]:
        fail(f"{path}: the first line is not the report's header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] == "FAULT":
            faults.append(f"{path}: {' '.join(fields[1:])}")
            continue
        if len(fields) != 8:
            faults.append(f"{path}, line {number}: {len(fields)} fields")
            continue
        corner, partition, group, source, path_ps, after, pin, start = fields
        try:
            values = (float(path_ps), float(after))
        except ValueError:
            faults.append(f"{path}, line {number}: no number in {path_ps} or {after}")
            continue
        corners.add(corner)
        if source == "all":
            rows[(partition, group)] = (values[0], values[1], pin, start)
    if len(corners) != 1:
        faults.append(f"{path}: {len(corners)} corners in one report")
    for partition in PARTITIONS:
        for group in GROUPS:
            if (partition, group) not in rows:
                faults.append(f"{path}: no shortest path to {partition} {group}")
    return corners.pop() if len(corners) == 1 else "?", rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Crossbar hold cells and shortest paths against the budget")
parser.add_argument("--port-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lef", action="append", required=True, help="cell and partition LEF, repeated")
parser.add_argument("--sdc", required=True, help="partition constraints that hold the budget")
parser.add_argument("--report", action="append", required=True, help="flat report over every source, repeated")
parser.add_argument("--pins", type=int, default=267, help="crossbar input pins of one partition")
arguments = parser.parse_args()

outputs = lef_outputs(arguments.lef)
budget = sdc_budget(arguments.sdc)
faults = []

port = Layout(arguments.port_def, outputs)
port.index_inputs()
pins, chain, cone = partition_cells(port, arguments.pins)
print(f"xbar hold: partition {len(pins)} crossbar inputs, {len(chain)} hold cells in their input chains "
      f"at {len(set().union(*chain.values())) if chain else 0} pins, {len(cone)} further on before the registers")
for instance in sorted(chain):
    print(f"  input chain  {instance} ({port.master[instance]}): {', '.join(sorted(chain[instance]))}")
for instance in sorted(cone):
    print(f"  further on   {instance} ({port.master[instance]}): {len(cone[instance])} pins")
if chain or cone:
    faults.append(f"{len(chain) + len(cone)} hold cells behind the partition's crossbar inputs")

top = Layout(arguments.top_def, outputs)
top_pins, crossbar, before = top_cells(top, arguments.pins)
print(f"xbar hold: top {len(top_pins)} crossbar input pins, {len(crossbar)} hold cells on crossbar nets, "
      f"{len(before)} on the sources' own nets before the crossbar")
for instance in sorted(crossbar):
    print(f"  crossbar     {instance} ({top.master[instance]}): {len(crossbar[instance])} pins")
if crossbar:
    faults.append(f"{len(crossbar)} hold cells on the top's crossbar nets")

for report in arguments.report:
    corner, rows = read_summary(report, faults)
    if not rows:
        continue
    (partition, group), (path, after, pin, start) = min(rows.items(), key=lambda item: item[1][0])
    least_after = min(value[1] for value in rows.values())
    print(f"xbar hold: {corner} shortest path {path:.1f} ps to {partition}/{pin} from {start}, "
          f"{least_after:.1f} ps least after the capturing partition's mean clock; "
          f"budget {budget:.1f} ps needs {budget + CLOCK_DIFFERENCE_PS:.1f} ps")
    for (partition, group), (path, after, pin, start) in sorted(rows.items()):
        if path < budget + CLOCK_DIFFERENCE_PS:
            faults.append(f"{corner} {partition}/{pin}: shortest path {path:.1f} ps from {start}, "
                          f"under the budget {budget:.1f} ps and {CLOCK_DIFFERENCE_PS:.0f} ps of clock difference")
        if after < budget:
            faults.append(f"{corner} {partition}/{pin}: arrives {after:.1f} ps after the mean clock, "
                          f"under the budget {budget:.1f} ps")

for fault in faults:
    print(f"xbar hold: FAIL {fault}")
if faults:
    sys.exit(1)
print("xbar hold: PASS")
