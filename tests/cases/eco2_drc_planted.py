#!/usr/bin/env python3
# ============================================================================
# eco2_drc_planted.py
# A top GDS with one M3 square under the minimum area
# ============================================================================

"""Writes a copy of a GDS with a 20 x 20 nm square of M3 in the top cell,
under M3's minimum area, at the first point of a 0.5 um grid in the given
box that has no M3 within 0.2 um."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
x1, y1, x2, y2 = (float(value) for value in sys.argv[3].split(","))
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
metal3 = layout.layer(30, 0)
shapes = db.Region(top.begin_shapes_rec(metal3))
step = round(0.5 / layout.dbu)
side = round(0.02 / layout.dbu)
clear = round(0.2 / layout.dbu)
box = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
for x in range(box.left, box.right, step):
    for y in range(box.bottom, box.top, step):
        square = db.Box(x, y, x + side, y + side)
        if shapes.interacting(db.Region(square.enlarged(clear, clear))).is_empty():
            top.shapes(metal3).insert(square)
            layout.write(target)
            print(f"eco2_drc_planted: M3 square at {square.to_dtype(layout.dbu)}")
            sys.exit(0)
sys.exit(f"eco2_drc_planted: no free M3 place in {box.to_dtype(layout.dbu)}")
