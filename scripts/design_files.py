#!/usr/bin/env python3
# ============================================================================
# design_files.py
# Lists from a design JSON, or a copy for another instance
# ============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Lists from a design JSON")
parser.add_argument("design")
parser.add_argument("--bench", action="store_true", help="the bench's files")
parser.add_argument("--runs", action="store_true", help="the bench's runs, one a line")
parser.add_argument("--instance", help="the whole design JSON with this bench instance")
arguments = parser.parse_args()

try:
    with open(arguments.design) as source:
        design = json.load(source)
except FileNotFoundError:
    sys.exit(f"design_files: {arguments.design} is missing")

if arguments.instance:
    if "instance" not in design["bench"]:
        sys.exit(f"design_files: {arguments.design} has no bench instance to replace")
    design["bench"]["instance"] = arguments.instance
    print(json.dumps(design, indent=2))
elif arguments.runs:
    print("\n".join(design["bench"]["plusargs"]))
elif arguments.bench:
    print(" ".join(design["bench"]["files"]))
else:
    print(" ".join(design["files"]))
