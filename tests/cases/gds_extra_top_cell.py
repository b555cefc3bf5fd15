#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_extra_top_cell.py : final GDS with a second, unplaced top cell
# -----------------------------------------------------------------------------
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
stray = layout.create_cell("vtsar_chip_old")
stray.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(target)
