#!/usr/bin/env python3
# ============================================================================
# check_flat_clock.py
# Flat clock figures against the clocking targets
# ============================================================================

import argparse
import math
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Felis-RTR block implementation specification, section Targets, and
# Felis-RTR plan, section 9 (clock budget). Times in ps. The published
# latency may be off on either side, so its limit bounds the magnitude.
LIMITS = {
    "insertion_delay":    600.0,
    "skew_partition":      80.0,
    "skew_flat":          100.0,
    "arrival_difference":  40.0,
    "latency_error":       20.0,
}

CORNERS    = ("slow", "fast")
MODE       = "func"
CLOCKS     = ("clk_core", "clk_fabric")
PARTITIONS = ("u_port_xm", "u_port_xp", "u_port_ym", "u_port_yp")
COLUMNS    = ["figure", "corner", "mode", "clock", "scope", "value_ps", "note"]


def expected_figures():
    """Every line the report must hold, keyed by (figure, corner, mode, clock, scope), with its limit name."""
    figures = {}
    for corner in CORNERS:
        for clock in CLOCKS:
            figures[("insertion_delay", corner, MODE, clock, "flat")] = "insertion_delay"
            figures[("skew", corner, MODE, clock, "flat")] = "skew_flat"
        for partition in PARTITIONS:
            figures[("skew", corner, MODE, "clk_core", partition)] = "skew_partition"
            figures[("arrival_difference", corner, MODE, "clk_core", partition)] = "arrival_difference"
            figures[("latency_error", corner, MODE, "clk_core", partition)] = "latency_error"
    return figures


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_report(path, faults):
    """Values by key; malformed, repeated or unknown lines become faults."""
    values = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        faults.append(f"{path}: the first line is not the header {' '.join(COLUMNS)}")
        return values
    known = expected_figures()
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            faults.append(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            continue
        key = tuple(fields[:5])
        if key not in known:
            faults.append(f"{path}:{number}: unexpected figure {' '.join(key)}")
            continue
        if key in values:
            faults.append(f"{path}:{number}: {' '.join(key)} is given twice")
            continue
        try:
            value = float(fields[5])
        except ValueError:
            faults.append(f"{path}:{number}: value {fields[5]!r} is not a number")
            continue
        if not math.isfinite(value):
            faults.append(f"{path}:{number}: value {fields[5]} is not finite")
            continue
        values[key] = value
    return values


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flat clock figures against the clocking targets")
    parser.add_argument("report", help="tab-separated clock report of the flat timing run")
    args = parser.parse_args()

    faults = []
    try:
        values = read_report(args.report, faults)
    except OSError as error:
        print(f"flat clock: FAIL cannot read the report: {error}")
        return 1

    failed = 0
    for key, limit_name in expected_figures().items():
        figure, corner, mode, clock, scope = key
        limit = LIMITS[limit_name]
        label = f"{figure:<18} {corner:<4} {mode:<5} {clock:<10} {scope:<9}"
        if key not in values:
            print(f"FAIL  {label}  missing           limit {limit:6.1f} ps")
            failed += 1
            continue
        value = values[key]
        measured = abs(value) if figure == "latency_error" else value
        verdict = "PASS" if measured <= limit else "FAIL"
        if verdict == "FAIL":
            failed += 1
        print(f"{verdict}  {label}  {value:8.1f} ps       limit {limit:6.1f} ps")

    for fault in faults:
        print(f"flat clock: FAIL {fault}")
    if failed or faults:
        print(f"flat clock: {failed} figures missed or missing, {len(faults)} faults in the report")
        return 1
    print(f"flat clock: PASS, {len(expected_figures())} figures within their targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
