#!/usr/bin/env python3
# ============================================================================
# handoff_list.py
# Listing of the hand-off set
# ============================================================================

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

LEVELS  = ("rtr_port", "felis_rtr")
CORNERS = ("slow", "typical", "fast")
MODES   = ("func", "shift")

# Paths whose commit the layout was built from; the hand-off's own rules
# are left out, since they only copy and check
LAYOUT_INPUTS = ["rtl", "constraints", "flow", "tools", "designs", "design.json", "Makefile", "eco",
                 "scripts/eco_def.py",
                 ":(exclude)flow/handoff_check.tcl", ":(exclude)flow/handoff.mk"]

SRAM_NOTE = "fakeregfile_64x64 has a typical Liberty only, timed at every corner with a 10% derate"


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    return result.stdout.strip()


def layout_commit():
    commit = git("log", "-1", "--format=%h", "--", *LAYOUT_INPUTS)
    changed = git("status", "--porcelain", "--", *LAYOUT_INPUTS)
    return commit + ("-dirty" if changed else "")


def describe(name):
    """Level, kind, corner and mode of a file of the set, from its name."""
    stem, suffix = os.path.splitext(name)
    for level in LEVELS:
        if stem == level:
            kind = {".gds": "gds", ".lef": "lef", ".v": "netlist", ".spef": "spef"}.get(suffix)
            if kind:
                return level, kind, "all" if kind == "spef" else "-", "-"
        for kind in ("pins", "spares"):
            if stem == f"{level}_{kind}" and suffix == ".csv":
                return level, kind, "-", "-"
        for corner in CORNERS:
            if stem == f"{level}_{corner}" and suffix == ".lib":
                return level, "liberty", corner, "-"
            if level == "rtr_port" and stem == f"{level}_latency_{corner}" and suffix == ".tsv":
                return level, "latency", corner, "-"
            for mode in MODES:
                if stem == f"{level}_{mode}_{corner}" and suffix == ".sdc":
                    return level, "sdc", corner, mode
    return None


NOTES = {
    "gds":       "routed layout; the SRAM has no layout and stays empty",
    "top gds":   "assembled top with rtr_port's GDS in all four placements; the SRAM stays empty",
    "lef":       "abstract of the routed level",
    "netlist":   "routed netlist without taps and fill",
    "spef":      "extracted once; ASAP7 has one RC rule set, so it serves every corner",
    "liberty":   "timing view of the routed level; " + SRAM_NOTE,
    "latency":   "published clock latency, the mean arrival at the registers from the clock pin, and the spread of all, port and SRAM clock pins",
    "pins":      "frozen pin table of the level (port, edge, layer, center and size in um), the reference of every later release",
    "spares":    "spare cells of the level (instance, master, origin in um, orientation), fixed, inputs tied and outputs open unless marked as taken by a metal-only change",
    "sdc":       "written by sta from the routed netlist and SPEF; port delays against the register clock pin nearest the mean clock arrival at its corner",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the hand-off set")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--release", required=True, help="release that the set delivers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", action="append", default=[], metavar="NAME:PATH",
                        help="file of the set and the built file it came from")
    options = parser.parse_args()

    run = git("describe", "--always", "--dirty")
    commit = layout_commit()
    rows = []
    faults = []
    for pair in options.source:
        name, _, source = pair.partition(":")
        path = os.path.join(options.folder, name)
        kind = describe(name)
        if kind is None:
            faults.append(f"{name}: not a file of the hand-off set")
            continue
        if not os.path.isfile(path):
            faults.append(f"{name}: missing from {options.folder}")
            continue
        level, what, corner, mode = kind
        note = "top gds" if (level, what) == ("felis_rtr", "gds") else what
        built = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
        rows.append([name, level, what, corner, mode, str(os.path.getsize(path)), sha256(path), source,
                     built.strftime("%Y-%m-%dT%H:%M:%SZ"), commit, NOTES[note]])

    expected = {f"{level}{suffix}" for level in LEVELS for suffix in (".gds", ".lef", ".v", ".spef")}
    expected |= {f"{level}_{corner}.lib" for level in LEVELS for corner in CORNERS}
    expected |= {f"{level}_{mode}_{corner}.sdc" for level in LEVELS for mode in MODES for corner in CORNERS}
    expected |= {f"rtr_port_latency_{corner}.tsv" for corner in CORNERS}
    expected |= {f"{level}_{kind}.csv" for level in LEVELS for kind in ("pins", "spares")}
    for name in sorted(expected - {row[0] for row in rows}):
        faults.append(f"{name}: not listed")
    if faults:
        for fault in faults:
            print(f"handoff_list: {fault}", file=sys.stderr)
        return 1

    columns = ["file", "level", "kind", "corner", "mode", "bytes", "sha256", "source", "built_utc",
               "layout_commit", "note"]
    with open(options.out, "w") as listing:
        listing.write(f"# Felis-RTR release {options.release} hand-off set, listed at {run}; layout_commit is the last commit of the\n")
        listing.write("# layout inputs, marked dirty where they had changes when the set was listed. The SDC\n")
        listing.write("# check, sta with each SDC against sta with the project's, is in timing_check.tsv beside this file\n")
        listing.write("\t".join(columns) + "\n")
        for row in rows:
            listing.write("\t".join(row) + "\n")
    print(f"handoff_list: {len(rows)} files listed in {options.out} at layout commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
