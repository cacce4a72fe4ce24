#!/usr/bin/env python3
# ============================================================================
# design_files.py
# Lists from a design JSON, or a copy for another instance
# ============================================================================

import argparse
import json
import math
import sys

parser = argparse.ArgumentParser(description="Lists from a design JSON")
parser.add_argument("design")
parser.add_argument("--bench", action="store_true", help="the bench's files")
parser.add_argument("--runs", action="store_true", help="the bench's runs, one a line")
parser.add_argument("--period", action="store_true", help="the first clock's period_ns, which the bench runs take")
parser.add_argument("--instance", help="the whole design JSON with this bench instance")
arguments = parser.parse_args()

try:
    with open(arguments.design) as source:
        design = json.load(source)
except FileNotFoundError:
    sys.exit(f"design_files: {arguments.design} is missing")


def first_period(design):
    """The first clock's period_ns, as sign-off adds it to every bench run."""
    clocks = design.get("clocks") or []
    if not clocks:
        sys.exit(f"design_files: {arguments.design} lists no clock")
    period = clocks[0].get("period_ns")
    if isinstance(period, bool) or not isinstance(period, (int, float)):
        sys.exit(f"design_files: the first clock of {arguments.design} has no numeric period_ns ({period!r})")
    if not math.isfinite(period) or period <= 0:
        sys.exit(f"design_files: the first clock of {arguments.design} has period_ns {period}")
    return float(period)


if arguments.instance:
    if "instance" not in design["bench"]:
        sys.exit(f"design_files: {arguments.design} has no bench instance to replace")
    design["bench"]["instance"] = arguments.instance
    print(json.dumps(design, indent=2))
elif arguments.period:
    print(first_period(design))
elif arguments.runs:
    print("\n".join(design["bench"]["plusargs"]))
elif arguments.bench:
    print(" ".join(design["bench"]["files"]))
else:
    print(" ".join(design["files"]))
