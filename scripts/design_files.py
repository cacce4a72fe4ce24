#!/usr/bin/env python3
# ============================================================================
# design_files.py
# Print the RTL files, bench files or bench runs of a design JSON
# ============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Lists from a design JSON")
parser.add_argument("design")
parser.add_argument("--bench", action="store_true", help="the bench's files")
parser.add_argument("--runs", action="store_true", help="the bench's runs, one a line")
arguments = parser.parse_args()

try:
    with open(arguments.design) as source:
        design = json.load(source)
except FileNotFoundError:
    sys.exit(f"design_files: {arguments.design} is missing")

if arguments.runs:
    print("\n".join(design["bench"]["plusargs"]))
elif arguments.bench:
    print(" ".join(design["bench"]["files"]))
else:
    print(" ".join(design["files"]))
