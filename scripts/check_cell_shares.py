#!/usr/bin/env python3
# ============================================================================
# check_cell_shares.py
# Hold-buffer area share and SLVT cell share of a layout
# ============================================================================

import argparse
import re
import sys

from spare_cells import is_spare, spare_cells

# Specification targets
HOLD_AREA_LIMIT_PCT = 10.0
SLVT_CELL_LIMIT_PCT = 32.0

# Cells that are not logic: taps, fill and decap
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)", re.I)

# Repair names the buffers it adds for hold after this prefix
HOLD_PREFIX = "hold"


def lef_sizes(paths):
    """Width times height of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def components(def_path):
    """(instance, master) of every component of a DEF."""
    found = []
    inside = False
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found.append((match.group(1), match.group(2)))
    return found


parser = argparse.ArgumentParser(description="Hold-buffer area share and SLVT cell share")
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeated")
parser.add_argument("--macros", default="fakeregfile_64x64,rtr_port")
arguments = parser.parse_args()

sizes = lef_sizes(arguments.lef)
macros = set(arguments.macros.split(","))
cells = components(arguments.def_file)
if not cells:
    sys.exit(f"cell shares: no components in {arguments.def_file}")

# Spare cells are left out of both shares and reported apart
spares, misnamed = spare_cells(cells)
for text in misnamed:
    print(f"cell shares: {text}")
spare_area = 0.0
spare_slvt = 0

logic_area = 0.0
hold_area = 0.0
logic_cells = 0
slvt_cells = 0
for instance, master in cells:
    if master in macros or NOT_LOGIC.match(master):
        continue
    if master not in sizes:
        sys.exit(f"cell shares: no LEF size for {master} ({instance})")
    if is_spare(instance):
        spare_area += sizes[master]
        spare_slvt += master.endswith("_SL")
        continue
    logic_cells += 1
    logic_area += sizes[master]
    if master.endswith("_SL"):
        slvt_cells += 1
    if instance.startswith(HOLD_PREFIX):
        hold_area += sizes[master]

hold_pct = 100.0 * hold_area / logic_area
slvt_pct = 100.0 * slvt_cells / logic_cells
print(f"cell shares: {logic_cells} cells, {logic_area:.1f} um2")
print(f"cell shares: hold buffers {hold_area:.1f} um2, {hold_pct:.2f}% of cell area (limit under {HOLD_AREA_LIMIT_PCT}%)")
print(f"cell shares: SLVT {slvt_cells} cells, {slvt_pct:.2f}% (limit {SLVT_CELL_LIMIT_PCT}%)")
print(f"cell shares: spare cells {len(spares)}, {spare_area:.1f} um2, {spare_slvt} of them SLVT, "
      f"counted in neither share; cell area with spares {logic_area + spare_area:.1f} um2")

failed = []
if misnamed:
    failed.append("spare names")
if hold_pct >= HOLD_AREA_LIMIT_PCT:
    failed.append("hold buffers")
if slvt_pct > SLVT_CELL_LIMIT_PCT:
    failed.append("SLVT")
if failed:
    print(f"cell shares: FAIL ({', '.join(failed)})")
    sys.exit(1)
print("cell shares: PASS")
