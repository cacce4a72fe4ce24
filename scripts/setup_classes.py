#!/usr/bin/env python3
# ============================================================================
# setup_classes.py
# Failing setup endpoints sorted into the plan's classes
# ============================================================================

import argparse
import re
import sys

# First match wins. Each rule is (class, field, pattern), where field is
# "start", "end" or "either", and a class may have several rules.
PORT_RULES = [
    ("clock-gate enables",  "end",    r"u_icg/ENA$"),
    ("SRAM read and refill", "either", r"u_sram[./]"),
    ("grant fan-out",       "start",  r"^gnt_"),
    ("allocation",          "end",    r"^(req_|cred_count)"),
    ("traversal",           "either", r"^(st_|xb_)"),
    ("link inputs and outputs", "either", r"^(in_|out_)"),
    ("other partition paths", "either", r""),
]

TOP_RULES = [
    ("clock-gate enables",  "end",    r"u_icg/ENA$"),
    ("SRAM read and refill", "either", r"u_sram[./]"),
    ("grant fan-out",       "end",    r"^u_port_\w+/gnt_"),
    ("traversal",           "end",    r"^u_port_\w+/xb_"),
    ("allocation",          "either", r"^(u_port_\w+/(req_|cred_count)|u_alloc[./])"),
    ("traversal",           "either", r"^(u_port_\w+/st_|u_xbar[./])"),
    ("link inputs and outputs", "either", r"^[xy][mp]_"),
    ("local port",          "either", r"^(loc_|u_inject[./]|u_eject[./])"),
    ("other partition paths", "either", r"^u_port_"),
    ("other top paths",     "either", r""),
]

COLUMNS = ["slack", "startpoint", "endpoint", "start_clock", "launch", "logic", "wire", "arrival", "end_clock", "cells"]


def classify(rules, start, end):
    for name, field, pattern in rules:
        names = {"start": [start], "end": [end], "either": [start, end]}[field]
        if any(re.search(pattern, text) for text in names):
            return name
    raise ValueError(f"no class for {start} -> {end}")


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"setup_classes: {path} has columns {header}, not {COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"setup_classes: {path} line {number} has {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in ("slack", "launch", "logic", "wire", "arrival"):
                    row[key] = float(row[key])
            except ValueError:
                sys.exit(f"setup_classes: {path} line {number} does not parse: {line.strip()}")
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rtr_port", "felis_rtr"])
    parser.add_argument("table")
    parser.add_argument("--goal", type=float, default=10.0, help="also count endpoints below this slack (ps)")
    arguments = parser.parse_args()

    rules = PORT_RULES if arguments.level == "rtr_port" else TOP_RULES
    classes = {name: [] for name, _, _ in rules}
    for row in read_table(arguments.table):
        classes[classify(rules, row["startpoint"], row["endpoint"])].append(row)

    goal = f"Below {arguments.goal:g}"
    print(f"{'Class':26} {'Failing':>8} {'WNS ps':>8} {'TNS ps':>10} {goal:>9}")
    for name, rows in classes.items():
        failing = [r for r in rows if r["slack"] < 0]
        below = [r for r in rows if r["slack"] < arguments.goal]
        worst = f"{min(r['slack'] for r in rows):8.1f}" if rows else f"{'':>8}"
        print(f"{name:26} {len(failing):8d} {worst} {sum(r['slack'] for r in failing):10.1f} {len(below):9d}")
    print()
    print("Worst path of each class (ps)")
    for name, rows in classes.items():
        if not rows:
            continue
        worst = min(rows, key=lambda r: r["slack"])
        print(f"{name}: {worst['startpoint']} -> {worst['endpoint']}")
        print(f"  slack {worst['slack']:.1f}  start clock {worst['start_clock'] or '-'}  launch {worst['launch']:.1f}"
              f"  logic {worst['logic']:.1f} in {worst['cells']} cells  wire {worst['wire']:.1f}"
              f"  arrival {worst['arrival']:.1f}  end clock {worst['end_clock'] or '-'}")


if __name__ == "__main__":
    main()
