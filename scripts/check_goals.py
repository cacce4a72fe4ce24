#!/usr/bin/env python3
# ============================================================================
# check_goals.py
# Release goals that the project's own scripts measure
# ============================================================================

import argparse
import re
import sys

SUMMARY = re.compile(r"^flat (slow|fast)\s+(func|shift)\s+setup wns\s+(-?[\d.]+) tns\s+(-?[\d.]+)\s+"
                     r"hold wns\s+(-?[\d.]+) tns\s+(-?[\d.]+)\s*$")
HOLD_ROW = re.compile(r"^(\S+)\t(hold|delay cell not named hold\*)\tshift\t(\d+)\t")


class GoalError(Exception):
    pass


def read_pending(path):
    """Keys of signoff/pending rows without a colon: the project's own."""
    keys = set()
    with open(path) as source:
        for line in source:
            words = line.split()
            if words and not line.startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys


def read_summary(path):
    with open(path) as source:
        lines = source.read().splitlines()
    found = [SUMMARY.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        raise GoalError(f"{path}: {len(found)} summary lines, one expected")
    corner, mode, setup, _, hold, _ = found[0].groups()
    return corner, mode, float(setup), float(hold)


def read_shift_holds(path):
    """Hold buffers and delay cells that hold repair left on shift paths."""
    groups = {}
    with open(path) as source:
        for line in source:
            match = HOLD_ROW.match(line)
            if match:
                groups[match.group(2)] = int(match.group(3))
    if "hold" not in groups:
        raise GoalError(f"{path} has no row of hold buffers on shift paths")
    return sum(groups.values())


def main():
    parser = argparse.ArgumentParser(description="Release goals of the project's own figures")
    parser.add_argument("--flat", action="append", default=[], help="flat timing summary, repeated")
    parser.add_argument("--holds", action="append", default=[], metavar="TSV:COPIES",
                        help="hold_classes.tsv of a level and how many times it is placed")
    parser.add_argument("--flat-setup-min-ps", type=float, required=True)
    parser.add_argument("--flat-hold-min-ps", type=float, required=True)
    parser.add_argument("--shift-holds-max", type=int, required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        if not args.flat or not args.holds:
            raise GoalError("both flat summaries and hold classes are needed")
        pending = read_pending(args.pending)
        results = []

        setups = []
        holds = []
        for path in args.flat:
            corner, mode, setup, hold = read_summary(path)
            if corner == "slow":
                setups.append((setup, f"{corner} {mode}"))
            holds.append((hold, f"{corner} {mode}"))
        if not setups:
            raise GoalError("no flat summary at the slow corner")
        setup, where = min(setups)
        results.append(("flat_setup", setup >= args.flat_setup_min_ps,
                        f"flat setup {setup:+.1f} ps ({where}), goal at least {args.flat_setup_min_ps:+.1f} ps"))
        hold, where = min(holds)
        results.append(("flat_hold", hold >= args.flat_hold_min_ps,
                        f"flat hold {hold:+.1f} ps ({where}), goal at least {args.flat_hold_min_ps:+.1f} ps"))

        total = 0
        parts = []
        for item in args.holds:
            path, _, copies = item.rpartition(":")
            if not path or not copies.isdigit():
                raise GoalError(f"--holds {item}: TSV:COPIES expected")
            count = read_shift_holds(path)
            total += count * int(copies)
            parts.append(f"{int(copies)} x {count}")
        results.append(("hold_buffers_shift", total <= args.shift_holds_max,
                        f"hold buffers on shift paths {total} ({' + '.join(parts)}), goal at most "
                        f"{args.shift_holds_max}"))
    except (OSError, ValueError, GoalError) as error:
        print(f"goals: FAIL {error}")
        return 1

    failed = 0
    for key, met, text in results:
        if met and key in pending:
            print(f"FAIL  {key}: {text}, met, so its row must leave signoff/pending")
            failed += 1
        elif met:
            print(f"PASS  {key}: {text}")
        elif key in pending:
            print(f"OPEN  {key}: {text}, listed in signoff/pending")
        else:
            print(f"FAIL  {key}: {text}")
            failed += 1
    print("goals: FAIL" if failed else "goals: PASS, open items as listed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
