#!/usr/bin/env python3
# ============================================================================
# check_restitch.py
# Chains stitched along the tree against the placed stitch
# ============================================================================

import argparse
import os
import re
import sys

from check_floorplan import read_def, read_lef
from scan_chains import NetlistError, read_plan
from spare_cells import is_spare, spare_cells

SCAN_FLOP = re.compile(r"^SDFH")
PASSING = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")
FIRST_STAGE = re.compile(r"_sync\.first_stage")


class Design:
    """Connectivity of one DEF: the driver and loads of every net."""

    def __init__(self, path, macros):
        self.path = path
        data = read_def(path)
        self.components = data["components"]
        self.pins = data["pins"]
        inputs = input_ports(path)
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, connections in data["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    output = pin in inputs
                else:
                    master = self.components.get(inst, {}).get("master")
                    if master not in macros:
                        raise NetlistError(f"{path}: no LEF cell {master} for {inst}")
                    output = pin in macros[master]["outputs"]
                if output:
                    if net in self.driver:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.flops = {name for name, part in self.components.items() if SCAN_FLOP.match(part["master"])}

    def master(self, inst):
        return self.components[inst]["master"]

    def chain(self, index):
        """Flops of the chain from scan_in[index], and the port it leaves at."""
        net = self.pins.get(f"scan_in[{index}]", {}).get("net")
        if net is None:
            raise ChainFault("ports", f"chain {index} has no scan_in[{index}] or it is open")
        flops = []
        seen = set()
        while True:
            ends = self.reach(net)
            if len(ends) != 1:
                raise ChainFault("chains", f"chain {index} forks or breaks after {len(flops)} flops "
                                 f"({len(ends)} ends)")
            kind, name = ends[0]
            if kind == "port":
                return flops, name
            if name in seen:
                raise ChainFault("chains", f"chain {index} loops at {name}")
            seen.add(name)
            flops.append(name)
            net = self.net_of.get((name, "QN"))
            if net is None:
                raise ChainFault("chains", f"chain {index} ends at {name}, whose QN is open")

    def reach(self, net):
        """Chain ends from a net through buffers, delay cells and inverters."""
        ends = []
        stack = [net]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                raise NetlistError(f"{self.path}: buffer loop at {net}")
            visited.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        ends.append(("port", pin))
                elif SCAN_FLOP.match(self.master(inst)) and pin == "SI":
                    ends.append(("flop", inst))
                elif PASSING.match(self.master(inst)) and pin == "A":
                    output = self.net_of.get((inst, "Y"))
                    if output is not None:
                        stack.append(output)
        return ends

    def leaf(self, flop):
        """Cell that drives a flop's clock pin: a leaf buffer or a clock gate."""
        driver = self.driver.get(self.net_of.get((flop, "CLK")))
        return driver[0] if driver else None

    def clock(self, flop):
        """Port at the root of a flop's clock, through buffers and clock gates."""
        net = self.net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN":
                return pin
            master = self.master(inst)
            if PASSING.match(master):
                net = self.net_of.get((inst, "A"))
            elif CLOCK_GATE.match(master):
                net = self.net_of.get((inst, "CLK"))
            else:
                return None
        return None


def input_ports(path):
    with open(path) as source:
        text = source.read()
    match = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if match is None:
        raise NetlistError(f"{path}: no PINS section")
    return {name.replace("\\", "") for name in re.findall(r"-\s+(\S+)[^;]*?\+\s+DIRECTION\s+INPUT", match.group(1))}


class ChainFault(Exception):
    def __init__(self, kind, text):
        super().__init__(text)
        self.kind = kind


def scan_ports(design):
    return {name: design.pins[name] for name in design.pins if re.match(r"scan_(in|out)\[\d+\]$", name)}


def read_lengths(path):
    """{chain index: length} of a reference stitch, one 'index length' a line."""
    lengths = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or not all(word.isdigit() for word in words):
                raise NetlistError(f"{path}:{number}: not an index and a length: {line.strip()}")
            lengths[int(words[0])] = int(words[1])
    if not lengths:
        raise NetlistError(f"{path}: no chain lengths")
    return lengths


def check(plan, stitched, restitched, faults, reference=None):
    # Ports stay where they were, and no chain is added or lost
    before = scan_ports(stitched)
    after = scan_ports(restitched)
    if set(before) != set(after):
        faults.append(("ports", f"scan ports differ: {sorted(set(before) ^ set(after))[:6]}"))
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        if (old["x"], old["y"], old["layer"]) != (new["x"], new["y"], new["layer"]):
            faults.append(("ports", f"{name} moved from ({old['x']}, {old['y']}) {old['layer']} to "
                                    f"({new['x']}, {new['y']}) {new['layer']}"))

    on_chains = set()
    lines = []
    for clock, first, count in plan:
        old_flops = set()
        new_flops = set()
        lengths = []
        for index in range(first, first + count):
            try:
                old, _ = stitched.chain(index)
            except ChainFault as fault:
                faults.append((fault.kind, f"placed stitch: {fault}"))
                old = []
            old_flops.update(old)
            try:
                new, exit_port = restitched.chain(index)
            except ChainFault as fault:
                faults.append((fault.kind, str(fault)))
                continue
            new_flops.update(new)
            lengths.append(len(new))
            lines.append(f"chain {index}: {len(new)} flops on {clock}")

            if exit_port != f"scan_out[{index}]":
                faults.append(("ports", f"chain {index} leaves at {exit_port}"))
            if len(new) != len(old):
                faults.append(("lengths", f"chain {index} holds {len(new)} flops, {len(old)} as placed"))
            if reference is not None and len(new) != reference.get(index):
                faults.append(("release", f"chain {index} holds {len(new)} flops, the reference stitch "
                                          f"{reference.get(index)}"))
            for design, flops in (("placed stitch", old), ("restitched", new)):
                spares = [flop for flop in flops if is_spare(flop)]
                if spares:
                    faults.append(("spares", f"{design}: chain {index} holds {len(spares)} spare cells, "
                                             f"such as {spares[0]}"))
            clocks = {restitched.clock(flop) for flop in new}
            if clocks != {clock}:
                faults.append(("clocks", f"chain {index} runs on {sorted(str(name) for name in clocks)}, "
                                         f"the plan on {clock}"))
            runs = [leaf for position, leaf in enumerate(map(restitched.leaf, new))
                    if position == 0 or leaf != restitched.leaf(new[position - 1])]
            if len(runs) != len(set(runs)):
                faults.append(("leaves", f"chain {index} enters {len(runs)} times into {len(set(runs))} clock leaves"))
            for end in new[:1] + new[-1:]:
                if FIRST_STAGE.search(end):
                    faults.append(("synchronizer", f"chain {index} ends on the first stage {end}"))
            shared = set(new) & on_chains
            if shared:
                faults.append(("chains", f"chain {index} shares {sorted(shared)[0]} with another chain"))
            on_chains.update(new)

        if new_flops != old_flops:
            moved = sorted(old_flops ^ new_flops)
            faults.append(("flops", f"{len(moved)} flops joined or left the {clock} chains, such as {moved[0]}"))
        if lengths and max(lengths) - min(lengths) > 1:
            faults.append(("lengths", f"the {clock} chains hold {min(lengths)} to {max(lengths)} flops"))

    spares, misnamed = spare_cells((name, part["master"]) for name, part in restitched.components.items())
    faults += [("spares", text) for text in misnamed]
    spare_flops = sum(1 for kind in spares.values() if kind == "dff")
    lines.append(f"spare cells {len(spares)}, of them {spare_flops} flops, none on a chain")

    stray = {flop for flop in restitched.flops - on_chains if not is_spare(flop)}
    if stray:
        faults.append(("flops", f"{len(stray)} scan flops on no chain, such as {sorted(stray)[0]}"))
    planned = sum(count for _, _, count in plan)
    ports = len([name for name in before if name.startswith("scan_in[")])
    lines.append(f"{planned} chains planned, {ports} scan_in ports")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Chains stitched along the tree against the placed stitch")
    parser.add_argument("--plan", required=True, help="the level's scan.tcl")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as a block's")
    parser.add_argument("--expect-fail", metavar="KINDS",
                        help="pass only if the check fails with each of these fault kinds, comma separated")
    parser.add_argument("--lengths", help="chain lengths of the reference release, 'index length' a line")
    parser.add_argument("stitched", help="DEF of the placed stitch")
    parser.add_argument("restitched", help="DEF after the chains were stitched along the tree")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef")]
    faults = []
    try:
        macros = read_lef(lefs + args.lef)
        plan = read_plan(args.plan)
        stitched = Design(args.stitched, macros)
        restitched = Design(args.restitched, macros)
        reference = read_lengths(args.lengths) if args.lengths else None
        lines = check(plan, stitched, restitched, faults, reference)
    except (NetlistError, OSError) as error:
        print(f"restitch: cannot check: {error}")
        return 1

    name = os.path.basename(args.restitched)
    for line in lines:
        print(f"restitch {name}: {line}")
    for kind, text in faults:
        print(f"restitch {name}: FAIL {kind}: {text}")
    kinds = {kind for kind, _ in faults}
    if args.expect_fail is not None:
        wanted = set(args.expect_fail.split(","))
        missed = wanted - kinds
        if missed:
            print(f"restitch {name}: the bad input was not caught for {', '.join(sorted(missed))}")
            return 1
        print(f"restitch {name}: bad input caught ({', '.join(sorted(wanted))})")
        return 0
    if faults:
        print(f"restitch {name}: {len(faults)} faults")
        return 1
    print(f"restitch {name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
