#!/usr/bin/env python3
# ============================================================================
# leakage_estimate.py
# Cell leakage of routed layouts from typical Liberty
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

from spare_cells import is_spare, spare_cells

CELL = re.compile(r"^\s*cell\s*\(\s*(\S+?)\s*\)")
VALUE = re.compile(r"^\s*value\s*:\s*([-0-9.eE+]+)\s*;")
PIN = re.compile(r"^\s*related_pg_pin\s*:\s*(\S+?)\s*;")
UNIT = re.compile(r'^\s*leakage_power_unit\s*:\s*"1(pW|nW|uW)"')
SCALE = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3}


def read_liberty(path):
    """{cell: mean leakage over its states toward the supply, in mW}"""
    opener = gzip.open if path.suffix == ".gz" else open
    leakage = {}
    scale = None
    cell = None
    in_group = False
    values = []
    value = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            match = UNIT.match(line)
            if match:
                scale = SCALE[match.group(1)]
                continue
            match = CELL.match(line)
            if match:
                if cell is not None and values:
                    leakage[cell] = sum(values) / len(values)
                cell = match.group(1)
                values = []
                continue
            if "leakage_power ()" in line:
                in_group = True
                value = None
                continue
            if in_group:
                match = VALUE.match(line)
                if match:
                    value = float(match.group(1))
                match = PIN.match(line)
                if match:
                    if match.group(1) == "VDD" and value is not None:
                        values.append(value)
                    in_group = False
    if cell is not None and values:
        leakage[cell] = sum(values) / len(values)
    if scale is None:
        sys.exit(f"leakage_estimate: {path} states no leakage_power_unit")
    return {name: power * scale for name, power in leakage.items()}


def read_def(path):
    """[(instance, master)] of every placed component"""
    masters = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters.append((match.group(1), match.group(2)))
    if not masters:
        sys.exit(f"leakage_estimate: {path} has no components")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True, type=Path)
    parser.add_argument("layouts", nargs="+", help="LABEL=DEF")
    arguments = parser.parse_args()

    leakage = {}
    for path in arguments.liberty:
        leakage.update(read_liberty(path))

    # Spare cells are left out of the other columns and summed on their own
    print(f"{'Layout':24} {'Cells':>7} {'SLVT':>6} {'Leakage mW':>11} {'SLVT part mW':>13} {'Mean SLVT uW':>13} "
          f"{'Mean LVT uW':>12} {'Spares':>7} {'Spare uW':>9}")
    for item in arguments.layouts:
        label, _, path = item.partition("=")
        cells = [(name, m) for name, m in read_def(path)
                 if m.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")) and not m.startswith(("FILLER", "TAPCELL", "DECAP"))]
        spares, misnamed = spare_cells(cells)
        if misnamed:
            sys.exit(f"leakage_estimate: {misnamed[0]}")
        masters = [m for name, m in cells if not is_spare(name)]
        spare_masters = [m for name, m in cells if is_spare(name)]
        missing = sorted({m for m in masters + spare_masters if m not in leakage})
        if missing:
            sys.exit(f"leakage_estimate: no typical leakage for {', '.join(missing[:5])}")
        slvt = [leakage[m] for m in masters if m.endswith("_SL")]
        lvt = [leakage[m] for m in masters if m.endswith("_L")]
        spare = sum(leakage[m] for m in spare_masters)
        print(f"{label:24} {len(masters):7d} {len(slvt):6d} {sum(slvt) + sum(lvt):11.4f} {sum(slvt):13.4f}"
              f" {1000 * sum(slvt) / max(len(slvt), 1):13.4f} {1000 * sum(lvt) / max(len(lvt), 1):12.4f}"
              f" {len(spare_masters):7d} {1000 * spare:9.4f}")


if __name__ == "__main__":
    main()
