#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views_readback_gds.py : layout view opened in KLayout
# -----------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db

# SG13G2 GDS layers: EdgeSeal drawing, and the filled layers with their
# filler datatype
SEAL_RING = (39, 0)
FILLER_DATATYPE = 22
FILLED = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
          "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

failures = []


def check(condition, message):
    print(f"{'PASS' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def lef_size(path):
    with open(path) as lef:
        found = re.search(r"\n\s*MACRO\s+(\S+).*?\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read(), re.S)
    if not found:
        print(f"FAIL no MACRO with a SIZE in {path}")
        sys.exit(1)
    return found.group(1), float(found.group(2)), float(found.group(3))


def has_shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index is not None and not cell.begin_shapes_rec(index).at_end()


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract whose outline the layout must have")
parser.add_argument("gds")
args = parser.parse_args()

design, width, height = lef_size(args.lef)
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"FAIL KLayout cannot read {args.gds}: {error}")
    sys.exit(1)

# =============================================================================
# Top cell and outline
# =============================================================================
tops = [cell.name for cell in layout.top_cells()]
check(tops == [design], f"one top cell {design} ({len(tops)}: {', '.join(tops[:5])})")
top = layout.cell(design)
if top is None:
    print("GDS READ-BACK FAILED: no top cell to judge")
    sys.exit(1)
box = top.dbbox()
check(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3
      and abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3,
      f"outline {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
      f"abstract {width:.3f} by {height:.3f} um")

# =============================================================================
# Seal ring and fill
# =============================================================================
children = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
check("sealring" in children and has_shapes(layout, top, *SEAL_RING),
      f"seal ring cell placed, EdgeSeal {SEAL_RING[0]}/{SEAL_RING[1]} drawn")
empty = [name for name, layer in FILLED.items() if not has_shapes(layout, top, layer, FILLER_DATATYPE)]
check(not empty, f"fill on {len(FILLED) - len(empty)} of {len(FILLED)} layers"
      + (f" (none on {', '.join(empty)})" if empty else ""))

if failures:
    print(f"GDS READ-BACK FAILED: {len(failures)} targets missed")
    sys.exit(1)
print("GDS READ-BACK PASSED")
