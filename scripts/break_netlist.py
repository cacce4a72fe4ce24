#!/usr/bin/env python3
# ============================================================================
# break_netlist.py
# Copy of a routed netlist with one known fault
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

INSTANCE = re.compile(r"^[ \t]+(\S+)[ \t]+(\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)


def instance_blocks(text):
    blocks = {}
    for match in INSTANCE.finditer(text):
        blocks[scan_chains.display(match.group(2).strip())] = match
    return blocks


def chain_flops(paths, top):
    errors = []
    modules = scan_chains.read_modules(paths)
    chains = scan_chains.trace_module(top, modules, {}, {}, errors)
    if errors:
        sys.exit("break_netlist: the netlist to break is already faulty:\n  " + "\n  ".join(errors))
    return chains


def position(chains, spec):
    chain, place = (int(field) for field in spec.split(":"))
    flops = chains[chain].flops
    if not 1 <= place <= len(flops):
        sys.exit(f"break_netlist: chain {chain} has no flop {place}")
    return flops[place - 1]


def pin_text(block, pin):
    match = re.search(r"\.%s\(([^()]*)\)" % re.escape(pin), block.group(0))
    if match is None:
        sys.exit(f"break_netlist: {block.group(2).strip()} has no pin {pin}")
    return match


def set_pins(text, edits):
    """Apply (block, pin, new connection) edits, last in the file first."""
    for block, pin, value in sorted(edits, key=lambda edit: -edit[0].start()):
        match = pin_text(block, pin)
        start = block.start() + match.start(1)
        end = block.start() + match.end(1)
        text = text[:start] + value + text[end:]
    return text


def driver_of(text, net):
    """Instance block and pin that drive a net, by its connection text."""
    for match in INSTANCE.finditer(text):
        for pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
            connection = re.search(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(net)), match.group(0))
            if connection:
                return match, pin
    sys.exit(f"break_netlist: no cell output drives {net}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one fault")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--swap", nargs=2, metavar="CHAIN:FLOP",
                       help="swap the scan inputs of two flops (positions from 1)")
    fault.add_argument("--skip", metavar="CHAIN:FLOP",
                       help="feed the next flop from this flop's scan input, so the chain is one short")
    fault.add_argument("--invert", type=int, metavar="CHAIN",
                       help="put an inverter in front of scan_out[CHAIN]")
    fault.add_argument("--cut", metavar="PORT",
                       help="leave an output port undriven")
    fault.add_argument("--tie-low", nargs=2, metavar=("INSTANCE", "PIN"),
                       help="tie an input pin of an instance to 0")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    blocks = instance_blocks(text)

    if args.swap:
        chains = chain_flops([args.netlist], args.top)
        first, second = (position(chains, spec) for spec in args.swap)
        first_si = pin_text(blocks[first], "SI").group(1)
        second_si = pin_text(blocks[second], "SI").group(1)
        text = set_pins(text, [(blocks[first], "SI", second_si), (blocks[second], "SI", first_si)])
        print(f"break_netlist: SI of {first} and {second} swapped")

    elif args.skip:
        chains = chain_flops([args.netlist], args.top)
        chain, place = (int(field) for field in args.skip.split(":"))
        skipped = position(chains, args.skip)
        following = position(chains, f"{chain}:{place + 1}")
        value = pin_text(blocks[skipped], "SI").group(1)
        text = set_pins(text, [(blocks[following], "SI", value)])
        print(f"break_netlist: {following} takes the SI of {skipped}, which leaves the chain")

    elif args.invert is not None:
        port = f"scan_out[{args.invert}]"
        block, pin = driver_of(text, port)
        text = set_pins(text, [(block, pin, "scan_break_inverted")])
        cell = "INVx1_ASAP7_75t_L scan_break_inverter (.A(scan_break_inverted),\n    .Y(%s));\n" % port
        end = text.rindex("endmodule")
        text = text[:end] + " " + cell + text[end:]
        text = re.sub(r"^( wire [^\n]*\n)", r" wire scan_break_inverted;\n\1", text, count=1, flags=re.M)
        print(f"break_netlist: inverter in front of {port}")

    elif args.tie_low:
        instance, pin = args.tie_low
        if instance not in blocks:
            sys.exit(f"break_netlist: no instance {instance}")
        text = set_pins(text, [(blocks[instance], pin, "1'b0")])
        print(f"break_netlist: {instance}.{pin} tied to 0")

    else:
        block, pin = driver_of(text, args.cut)
        text = set_pins(text, [(block, pin, "")])
        print(f"break_netlist: {args.cut} cut from {block.group(2).strip()}.{pin}")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
