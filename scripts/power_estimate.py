#!/usr/bin/env python3
# ============================================================================
# power_estimate.py
# Gain of clock gating from the power split and duties
# ============================================================================

import argparse
import re
import sys

# ASAP7 areas (um2) of the cells that the estimate counts
GATE_AREA = 0.26244        # ICGx1
MUX_AREA = 0.08748         # one two-input AND-OR leg, AND2x2 size

# Flops that one gate drives at most
GATE_FLOPS = 64

# Share of the clock network's power per sink that sits below a leaf driver
# and stops with the gate. The rest (the trunk above the leaves) keeps
# running, so half is taken to stay on the safe side.
LEAF_SHARE = 0.5

WORDS = re.compile(r"\((\d+) words of (\d+)\)")
DUTY_LINE = re.compile(r"^DUTY (rtr_port|felis_rtr)\s+(.+?)\s{2,}(\d+)\s{2,}(.+?)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\S+\s+\S+\s+\S+\s*$")


class EstimateError(Exception):
    pass


def read_duties(path, level, instance):
    """{bank path: [bits, high, cycles]} of one level, high summed over the
    rows of one bank (a bank with two enables has two rows)."""
    banks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith("DUTY ") or line.startswith("DUTY level") or line.startswith("DUTY end") \
               or line.startswith("DUTY hold"):
                continue
            match = DUTY_LINE.match(line.rstrip("\n"))
            if not match:
                raise EstimateError(f"{path}:{number}: duty line not understood: {line.strip()}")
            row_level, bank, bits, _, high, cycles, _ = match.groups()
            if row_level != level:
                continue
            if instance:
                if not bank.startswith(instance + "."):
                    continue
                bank = bank[len(instance) + 1:]
            entry = banks.setdefault(bank, [int(bits), 0, int(cycles)])
            entry[1] = min(entry[1] + int(high), entry[2])
    if not banks:
        raise EstimateError(f"{path} holds no duty row of {level} {instance}")
    return banks


def register_names(bank):
    """Register name prefixes of a bank row: 'scope.a, b, c' names scope.a,
    scope.b and scope.c; an annotation in parentheses is dropped."""
    bank = re.sub(r"\s*\(.*\)$", "", bank)
    names = [name.strip() for name in bank.split(",")]
    scope = names[0].rsplit(".", 1)[0] + "." if "." in names[0] else ""
    return [names[0]] + [scope + name for name in names[1:]]


INDEXED = re.compile(r"^(.+?)((?:\[\d+\])+)$")
REGISTER_BIT = re.compile(r"^(.+?)\[(\d+)\]")


def flattened_flops(bank, bits, duties, registers, claimed):
    """Synthesis flattens some arrays of words into one vector, so word
    [i][j] of a bank is the slice at its row-major index. The array's
    sizes are taken from every row of the same name, and each bit of the
    slice must be a register."""
    match = INDEXED.match(bank)
    if not match:
        return []
    base = match.group(1)
    indexes = [int(index) for index in re.findall(r"\d+", match.group(2))]
    sizes = [0] * len(indexes)
    for other in duties:
        other_match = INDEXED.match(other)
        if other_match and other_match.group(1) == base:
            other_indexes = [int(index) for index in re.findall(r"\d+", other_match.group(2))]
            if len(other_indexes) == len(indexes):
                sizes = [max(size, index + 1) for size, index in zip(sizes, other_indexes)]
    word = 0
    for index, size in zip(indexes, sizes):
        word = word * size + index
    wanted = set(range(word * bits, (word + 1) * bits))
    flops = []
    for name, pin in registers:
        bit = REGISTER_BIT.match(name)
        if bit and bit.group(1) == base and int(bit.group(2)) in wanted and name not in claimed:
            flops.append((name, pin))
    if len(flops) != bits:
        raise EstimateError(f"bank {bank}: {len(flops)} registers of {bits} at the flattened index {word}")
    return flops


def read_roles(path):
    """[(instance, role, total_w, clock_pin_w)] of the power split's table."""
    rows = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "role", "total_w", "clock_pin_internal_w"]:
            raise EstimateError(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise EstimateError(f"{path}:{number}: {len(fields)} fields, 5 expected")
            rows.append((fields[0], fields[2], float(fields[3]), float(fields[4])))
    return rows


def read_split(path):
    """{part: (cells, mW)} of the power split's summary."""
    parts = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or line.startswith("part\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4 and fields[2]:
                parts[fields[0]] = (int(fields[1]) if fields[1] else 0, float(fields[2]))
    for part in ("Clock network", "Registers, clock pins", "Sign-off power_mw"):
        if part not in parts:
            raise EstimateError(f"{path} has no row '{part}'")
    return parts


def main():
    parser = argparse.ArgumentParser(description="Estimated gain of clock gating")
    parser.add_argument("--level", required=True, choices=["rtr_port", "felis_rtr"])
    parser.add_argument("--instance", default="", help="instance whose duties the level takes (a partition's)")
    parser.add_argument("--duty", required=True, help="duty table of the workload run")
    parser.add_argument("--roles", required=True, help="power_roles.tsv of the power split")
    parser.add_argument("--split", required=True, help="power_split.tsv of the power split")
    parser.add_argument("--min-bits", type=int, default=32)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        duties = read_duties(args.duty, args.level, args.instance)
        roles = read_roles(args.roles)
        split = read_split(args.split)
    except (OSError, ValueError, EstimateError) as error:
        print(f"power estimate: FAIL {error}")
        return 1

    registers = [(name, pin) for name, role, _, pin in roles if role == "register"]
    network_mw = split["Clock network"][1]
    per_sink_mw = network_mw / max(len(registers), 1)

    lines = []
    total = {"flops": 0, "pin": 0.0, "net": 0.0, "cost": 0.0, "gates": 0, "area": 0.0}
    claimed = set()
    skipped = []
    for bank, (bits, high, cycles) in sorted(duties.items()):
        if bits < args.min_bits:
            continue

        # A register file loads one word at a time, so its word is the bank
        words = WORDS.search(bank)
        if words and int(words.group(2)) < args.min_bits:
            skipped.append(bank)
            continue
        prefixes = [name + "[" for name in register_names(bank)]
        flops = [(name, pin) for name, pin in registers
                 if name not in claimed and any(name.startswith(prefix) for prefix in prefixes)]
        if not flops:
            flops = flattened_flops(bank, bits, duties, registers, claimed)
        if not flops:
            print(f"power estimate: FAIL bank {bank} matches no register of {args.roles}")
            return 1
        claimed.update(name for name, _ in flops)
        duty = high / cycles if cycles else 1.0
        idle = 1.0 - duty
        pin_mw = 1000.0 * sum(pin for _, pin in flops)
        gates = -(-len(flops) // GATE_FLOPS)
        # A gate's own power at the workload is that of the SRAM gates in
        # the same table, taken as 0.45 uW
        cost_mw = gates * 0.00045
        saved_pin = pin_mw * idle
        saved_net = per_sink_mw * LEAF_SHARE * len(flops) * idle
        area = len(flops) * MUX_AREA - gates * GATE_AREA
        lines.append((bank, len(flops), duty, pin_mw, saved_pin, saved_net, gates, cost_mw, area))
        total["flops"] += len(flops)
        total["pin"] += saved_pin
        total["net"] += saved_net
        total["cost"] += cost_mw
        total["gates"] += gates
        total["area"] += area

    if not lines:
        print(f"power estimate: FAIL no bank of {args.min_bits} bits or more in {args.duty}")
        return 1

    gain = total["pin"] + total["net"] - total["cost"]
    with open(args.out, "w") as report:
        report.write(f"# clock gating estimate of {args.level} {args.instance}\n")
        report.write(f"# duties {args.duty}; power {args.roles}, {args.split}\n")
        report.write(f"# clock network {network_mw:.3f} mW over {len(registers)} registers, "
                     f"{LEAF_SHARE} of it below the leaves\n")
        report.write("bank\tflops\tduty\tclock_pins_mw\tsaved_pins_mw\tsaved_network_mw\tgates\tgate_mw\tarea_saved_um2\n")
        for bank, flops, duty, pin_mw, saved_pin, saved_net, gates, cost_mw, area in lines:
            report.write(f"{bank}\t{flops}\t{duty:.4f}\t{pin_mw:.4f}\t{saved_pin:.4f}\t{saved_net:.4f}\t"
                         f"{gates}\t{cost_mw:.4f}\t{area:.2f}\n")
        report.write(f"total\t{total['flops']}\t\t\t{total['pin']:.4f}\t{total['net']:.4f}\t{total['gates']}\t"
                     f"{total['cost']:.4f}\t{total['area']:.2f}\n")
    print(f"power estimate: {args.level} {len(lines)} banks, {total['flops']} flops, {total['gates']} gates")
    print(f"power estimate: {args.level} clock pins {total['pin']:.3f} mW, network {total['net']:.3f} mW, "
          f"gates -{total['cost']:.3f} mW, gain {gain:.3f} mW of {split['Sign-off power_mw'][1]:.3f} mW")
    for bank in skipped:
        print(f"power estimate: {args.level} {bank} left out, its words are under {args.min_bits} bits")
    print(f"power estimate: {args.level} area {total['area']:.1f} um2 (multiplexer legs less gates)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EstimateError as error:
        print(f"power estimate: FAIL {error}")
        sys.exit(1)
