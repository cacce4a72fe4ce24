#!/usr/bin/env python3
# ============================================================================
# eco2_moved_cell.py
# A routed DEF with one component moved one site
# ============================================================================

"""Writes a copy of a DEF in which one named component stands one site
(54 nm) to the right, as a rebuild that moved one cell would have it."""

import re
import sys

source, target, name = sys.argv[1:4]
moved = 0
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        words = line.split()
        if moved == 0 and words[:2] == ["-", name]:
            line, moved = re.subn(r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {int(m.group(1)) + 54} {m.group(2)} )", line, count=1)
        out.write(line)
if moved != 1:
    sys.exit(f"eco2_moved_cell: component {name} not found in {source}")
