#!/usr/bin/env python3
# ============================================================================
# eco_drc_delta.py
# DRC markers of a change's region, before and after
# ============================================================================

"""Runs the flow's KLayout DRC deck on the same windows of two GDS files,
the released top and the changed one, and fails on any rule that has more
markers after the change than before in a window. The windows are tiles of
the given region, each cut with a margin; the top's wires count inside the
tile alone."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db


class DeltaError(Exception):
    pass


def clip(gds, box, path):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DeltaError(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    clipped = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
    layout.cell(clipped).name = top.name + "_window"
    keep = layout.cell(clipped)
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    layout.write(path, options)
    return keep.name


def markers(report, tile, top):
    """Markers of each category in a window. The deck reports a marker in
    the coordinates of the cell that holds it: one of the top's wires
    counts only inside the tile, since the cut at the window's edge makes
    pieces under the minimum width and area there, and a marker inside a
    cell counts wherever it stands, since both windows hold the same
    cells."""
    if not os.path.isfile(report):
        raise DeltaError(f"the deck wrote no report {report}")
    tree = ElementTree.parse(report)
    counts = {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        if item.findtext("cell", "") == top:
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", item.findtext("values/value", ""))]
            if len(numbers) < 2:
                raise DeltaError(f"marker of {category} in {report} has no place")
            x = sum(numbers[0::2]) / len(numbers[0::2])
            y = sum(numbers[1::2]) / len(numbers[1::2])
            if not (tile.left <= x < tile.right and tile.bottom <= y < tile.top):
                continue
        counts[category] = counts.get(category, 0) + int(item.findtext("multiplicity", "1") or 1)
    return counts


def run_deck(deck, gds, report, log):
    command = ["klayout", "-b", "-r", os.path.abspath(deck), "-rd", f"in_gds={os.path.abspath(gds)}",
               "-rd", f"report_file={os.path.abspath(report)}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise DeltaError(f"the deck failed on {gds} (see {log})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--before", required=True, help="GDS before the change")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--region", required=True, help="x1,y1,x2,y2 in um")
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    parser.add_argument("--margin", type=float, default=2.0, help="margin around a tile in um")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True, help="folder for windows and reports")
    parser.add_argument("--passed", help="markers of a sign-off run that passed on the released top; an increase "
                                         "in one of its rules is noted, since sign-off does not judge that rule")
    args = parser.parse_args()

    try:
        x1, y1, x2, y2 = (float(value) for value in args.region.split(","))
        os.makedirs(args.out, exist_ok=True)
        tiles = []
        y = y1
        while y < y2:
            x = x1
            while x < x2:
                tiles.append(db.DBox(x, y, min(x + args.tile, x2), min(y + args.tile, y2)))
                x += args.tile
            y += args.tile

        jobs = []
        for number, tile in enumerate(tiles):
            window = tile.enlarged(args.margin, args.margin)
            for side, gds in (("before", args.before), ("after", args.after)):
                path = os.path.join(args.out, f"{side}{number}.gds")
                top = clip(gds, window, path)
                jobs.append((number, side, path))

        with ThreadPoolExecutor(args.jobs) as pool:
            list(pool.map(lambda job: run_deck(args.deck, job[2], job[2][:-4] + ".lyrdb", job[2][:-4] + ".log"), jobs))

        passed_rules = set()
        if args.passed:
            with open(args.passed) as handle:
                passed_rules = {line.split()[0] for line in handle if line.strip()}
            if not passed_rules:
                raise DeltaError(f"{args.passed} lists no marker")

        failed = 0
        noted = 0
        totals = {"before": 0, "after": 0}
        for number, tile in enumerate(tiles):
            before = markers(os.path.join(args.out, f"before{number}.lyrdb"), tile, top)
            after = markers(os.path.join(args.out, f"after{number}.lyrdb"), tile, top)
            totals["before"] += sum(before.values())
            totals["after"] += sum(after.values())
            for category in sorted(set(before) | set(after)):
                if after.get(category, 0) > before.get(category, 0):
                    rule = category.split(" : ")[0].strip()
                    verdict = "note, a rule that sign-off passed with markers" if rule in passed_rules else "FAIL"
                    print(f"eco drc delta: {verdict} tile {number} {tile}: {category} {before.get(category, 0)} -> "
                          f"{after.get(category, 0)}")
                    if rule in passed_rules:
                        noted += 1
                    else:
                        failed += 1
        print(f"eco drc delta: {len(tiles)} tiles of {args.tile:g} um over ({x1:g}, {y1:g}) - ({x2:g}, {y2:g}) um, "
              f"markers {totals['before']} before and {totals['after']} after, {failed} rules with more, "
              f"{noted} more in rules that sign-off passed with markers")
        return 1 if failed else 0
    except (DeltaError, OSError, ValueError) as error:
        print(f"eco drc delta: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
