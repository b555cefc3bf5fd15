#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# topmetal2_wide_space.py : TopMetal2 lines at and around rule TM2.bR
# -----------------------------------------------------------------------------
# Five pairs of TopMetal2 lines (x, y, width and length in um), of which two
# break TM2.bR: a 10 um line pair 2 um apart over 200 um, and a 10 um line
# 4 um from a 3 um line over 100 um. The other three keep it: 10 um lines
# 5 um apart, 4 um lines 2 um apart, and 10 um lines 2 um apart over a run of
# only 40 um. The expected marker centres are printed one per line.
import sys

import klayout.db as db

PAIRS = [
    # x, y, first width, gap, second width, length, breaks TM2.bR
    (0.0, 0.0, 10.0, 2.0, 10.0, 200.0, True),
    (0.0, 100.0, 10.0, 5.0, 10.0, 200.0, False),
    (0.0, 200.0, 4.0, 2.0, 4.0, 200.0, False),
    (300.0, 0.0, 10.0, 2.0, 10.0, 40.0, False),
    (300.0, 100.0, 10.0, 4.0, 3.0, 100.0, True),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[2])
metal = layout.layer(134, 0)
for x, y, first, gap, second, length, breaks in PAIRS:
    top.shapes(metal).insert(db.DBox(x, y, x + length, y + first))
    top.shapes(metal).insert(db.DBox(x, y + first + gap, x + length, y + first + gap + second))
    if breaks:
        print(f"({x + length / 2:.2f}, {y + first + gap / 2:.2f})")
layout.write(sys.argv[1])
