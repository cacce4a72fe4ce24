#!/usr/bin/env python3
# ============================================================================
# low_load_power.py
# Router power at low load from both levels' reports
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

COUNTED_NOTE = re.compile(r"^each (\S+) counts with the (\S+) mW of its own run$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# A streaming pin may drop for a cycle now and then and still count as one
# flit a cycle
STREAMING_MIN_HIGH = 0.99


class LowLoadError(Exception):
    pass


def read_selection(path):
    with open(path, "rb") as source:
        power = tomllib.load(source).get("power", {})
    missing = [key for key in ("workload", "from_ns", "to_ns") if key not in power]
    if missing:
        raise LowLoadError(f"{path}: [power] lacks {', '.join(missing)}")
    return power["workload"], float(power["from_ns"]), float(power["to_ns"])


def read_report(path, selection, what):
    """The power check of one sign-off report, which must have run on the low-load window."""
    workload, start, end = selection
    try:
        report = json.loads(Path(path).read_text())
        power = report["checks"]["power"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise LowLoadError(f"{what}: {path} holds no power check ({error})") from None
    if power.get("status") != "pass":
        failed = [item.get("text", "") for item in power.get("items", []) if item.get("status") != "pass"]
        raise LowLoadError(f"{what}: the power check of {path} says {power.get('status')}: {'; '.join(failed)}")
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)) or figure <= 0:
        raise LowLoadError(f"{what}: {path} gives no figure power_mw")
    total = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
    if f" on the run {workload}," not in total:
        raise LowLoadError(f"{what}: {path} was not run on {workload}: {total}")
    window = f"activity is counted from {start:g} to {end:g} ns"
    if not any(note.startswith(window) for note in power.get("notes", [])):
        raise LowLoadError(f"{what}: {path} does not count from {start:g} to {end:g} ns")
    return report, figure


def counted_power(top, top_path, counted_path, counted_figure):
    """The partition power that the top counts, which must be that of the counted copy's own report."""
    notes = [COUNTED_NOTE.match(note) for note in top["checks"]["power"].get("notes", [])]
    notes = [match for match in notes if match]
    if not notes:
        raise LowLoadError(f"{top_path} counts no partition with a run of its own, so its partitions hold only what "
                           f"their Liberty states")
    block, milliwatts = notes[0].groups()
    if milliwatts != f"{counted_figure:.4g}":
        raise LowLoadError(f"{top_path} counts each {block} with {milliwatts} mW, not the {counted_figure:.4g} mW of "
                           f"{counted_path}")
    digest = hashlib.sha256(Path(counted_path).read_bytes()).hexdigest()
    wanted = Path(counted_path).resolve()
    read = [name for name, value in top.get("inputs", {}).items() if Path(name).resolve() == wanted and value == digest]
    if not read:
        raise LowLoadError(f"{top_path} did not read {counted_path} as it stands now")
    return block


def pin_activity(path, pins):
    """Transitions a second and share of time high of each named pin."""
    wanted, found = set(pins), {}
    try:
        with open(path) as source:
            for line in source:
                match = ACTIVITY_LINE.match(line.strip())
                if match and match.group(1) in wanted:
                    found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        raise LowLoadError(f"cannot read {path}: {error}") from None
    if missing := sorted(wanted - found.keys()):
        raise LowLoadError(f"{path} gives no activity for {', '.join(missing)}")
    return found


def check_window(path, streaming, idle):
    activity = pin_activity(path, streaming + idle)
    for pin in streaming:
        toggles, high = activity[pin]
        if high < STREAMING_MIN_HIGH:
            raise LowLoadError(f"{pin} is high {100 * high:.2f}% of the window, so the window is not in steady streaming")
    for pin in idle:
        toggles, high = activity[pin]
        if toggles > 0 or high > 0:
            raise LowLoadError(f"{pin} toggles {toggles:.4g} times a second and is high {100 * high:.2f}% of the "
                               f"window, so its port is not idle")
    return activity


def write_table(path, run, selection, copies, top_figure, counted, own, router):
    workload, start, end = selection
    rows = [(f"Partition ``u_port_{name}``", figure) for name, figure in copies.items()]
    rows += [("Top's own logic", own),
             (f"Top's sign-off figure (each partition at ``u_port_{counted}``)", top_figure),
             ("Router (top's own logic and the four partitions)", router)]
    width = max(len(label) for label, _ in rows)
    rule = f"{'=' * width}  {'=' * 9}"
    lines = [f".. table:: Power at low load, typical corner (run {run}, {workload}, {start:g} to {end:g} ns)", "",
             f"   {rule}", f"   {'Item':<{width}}  {'Power':>9}", f"   {rule}"]
    lines += [f"   {label:<{width}}  {figure:>6.2f} mW" for label, figure in rows]
    lines += [f"   {rule}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Router power at low load from the partition and top reports")
    parser.add_argument("--selection", required=True, help="the [power] file of the low-load runs")
    parser.add_argument("--copy", action="append", default=[], metavar="NAME=REPORT",
                        help="the partition's low-load report with NAME's activity, once for each placement")
    parser.add_argument("--counted", required=True, help="the placement whose report the top counts")
    parser.add_argument("--top", required=True, help="the top's low-load report")
    parser.add_argument("--top-activity", required=True, help="the top's activity.tcl")
    parser.add_argument("--streaming", action="append", default=[], help="a top pin that must stream, repeated")
    parser.add_argument("--idle", action="append", default=[], help="a top pin that must stay idle, repeated")
    parser.add_argument("--run", required=True, help="the name of the run, for the table")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    args = parser.parse_args()

    try:
        selection = read_selection(args.selection)
        reports = dict(entry.split("=", 1) for entry in args.copy)
        if len(reports) != 4 or args.counted not in reports:
            raise LowLoadError(f"four placements are needed, {args.counted} among them; given {', '.join(reports)}")
        if not args.streaming or not args.idle:
            raise LowLoadError("the window needs streaming and idle pins to be judged")
        copies = {name: read_report(path, selection, f"u_port_{name}")[1] for name, path in reports.items()}
        top, top_figure = read_report(args.top, selection, "top")
        block = counted_power(top, args.top, reports[args.counted], copies[args.counted])
        check_window(args.top_activity, args.streaming, args.idle)
    except LowLoadError as error:
        print(f"low-load power: FAIL {error}")
        return 1

    own = top_figure - len(copies) * copies[args.counted]
    router = own + sum(copies.values())
    for name, figure in copies.items():
        print(f"low-load power: {block} u_port_{name} {figure:.2f} mW")
    print(f"low-load power: top's own logic {own:.2f} mW, top's figure {top_figure:.2f} mW "
          f"(each {block} at u_port_{args.counted}'s {copies[args.counted]:.2f} mW)")
    print(f"low-load power: router {router:.2f} mW = {own:.2f} + " + " + ".join(f"{figure:.2f}" for figure in copies.values()))
    write_table(args.out, args.run, selection, copies, top_figure, args.counted, own, router)
    print("low-load power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
