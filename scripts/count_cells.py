#!/usr/bin/env python3
# ============================================================================
# count_cells.py
# Placed standard cells of a DEF, taps, fill and decap aside
# ============================================================================

import argparse
import re
import sys

# Cell masters that the sizing rule leaves out
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.I)

parser = argparse.ArgumentParser(description="Count placed standard cells in a DEF")
parser.add_argument("def_file")
parser.add_argument("--macros", default="fakeregfile_64x64,rtr_port",
                    help="masters counted as macros, not cells")
arguments = parser.parse_args()
macros = set(arguments.macros.split(","))

cells = 0
macro_count = 0
left_out = 0
in_components = False
seen_components = False

with open(arguments.def_file) as source:
    for line in source:
        if line.startswith("COMPONENTS"):
            in_components = True
            seen_components = True
            continue
        if line.startswith("END COMPONENTS"):
            in_components = False
            continue
        if not in_components:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if not match:
            continue
        master = match.group(2)
        if master in macros:
            macro_count += 1
        elif LEFT_OUT.match(master):
            left_out += 1
        else:
            cells += 1

if not seen_components:
    sys.exit(f"count_cells: no COMPONENTS section in {arguments.def_file}")

print(f"placed_cells {cells}")
print(f"macros       {macro_count}")
print(f"left_out     {left_out}")
