#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_topmetal2.py : the kit's TopMetal2 spacing beside wide lines (TM2.bR)
# -----------------------------------------------------------------------------
# Rule TM2.bR of the kit's design rules: the space between TopMetal2 lines is
# at least TM2_bR where one of them is wider than TM2_bR_w and their parallel
# run is longer than TM2_bR_cr, except within IND regions. The three figures
# are read from the kit's DRC rule values at run time.
#
# The kit's KLayout deck states the rule as a separation between TopMetal2
# and its own wide part. On the case layout of make case-topmetal2 the deck
# marks a 10 um line 4 um from a 3 um line, but not two 10 um lines 2 um apart
# over 200 um, where both lines belong to the wide part. This check therefore
# measures the rule as a one-layer spacing:
#   1. the parts wider than TM2_bR_w are what remains of TopMetal2 after it
#      is sized down and up again by half that width;
#   2. every pair of TopMetal2 edges less than TM2_bR apart whose projection
#      on each other is longer than TM2_bR_cr is a candidate;
#   3. a candidate breaks the rule where more than TM2_bR_cr of one of its
#      edges lies on the outline of a wide part.
# Every shape of TopMetal2 drawing in the top cell and below is read, the
# kit's I/O cells and bond pads among them.
import argparse
import json
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)
RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="top cell of the layout")
parser.add_argument("--rules", default=os.path.join(os.environ.get("PDK_ROOT", ""), RULES),
                    help="the kit's DRC rule values (JSON)")
parser.add_argument("gds")
args = parser.parse_args()

try:
    with open(args.rules) as handle:
        values = json.load(handle)
    rule = values["drc_rules"] if "drc_rules" in values else values
    space, width, run = (float(rule[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
except (OSError, ValueError, KeyError) as error:
    fail(f"the kit's TM2.bR values cannot be read from {args.rules}: {error!r}")

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"KLayout cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")
layer = layout.find_layer(*TOPMETAL2)
if layer is None or top.begin_shapes_rec(layer).at_end():
    fail(f"no TopMetal2 drawing shape under {args.top} in {args.gds}")

dbu = layout.dbu
metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
ind_layer = layout.find_layer(*IND)
if ind_layer is not None:
    metal -= db.Region(top.begin_shapes_rec(ind_layer))
half = round(width / 2 / dbu)
wide = metal.sized(-half).sized(half) & metal
wide_outline = wide.edges()

candidates = metal.space_check(round(space / dbu), False, db.Metrics.Euclidian, None,
                               round(run / dbu) + 1, None)
found = []
for pair in candidates.each():
    on_wide = [(db.Edges([edge]) & wide_outline).length() for edge in (pair.first, pair.second)]
    if max(on_wide) > run / dbu:
        box = pair.bbox()
        gap = pair.distance() * dbu
        found.append((box.center().x * dbu, box.center().y * dbu, gap, max(on_wide) * dbu))

text = (f"'Min. space beside a line wider than {width:.1f} um, over a run of more than "
        f"{run:.1f} um, is {space:.1f} um'")
print(f"TopMetal2 of {args.top}: {metal.count()} merged shapes, {wide.count()} parts wider than "
      f"{width:.1f} um, {candidates.count()} edge pairs under {space:.1f} um over more than {run:.1f} um")
for x, y, gap, length in sorted(found):
    print(f"  at ({x:.2f}, {y:.2f}): {gap:.2f} um apart over {length:.2f} um")
if found:
    places = ", ".join(f"({x:.2f}, {y:.2f})" for x, y, _, _ in sorted(found))
    fail(f"TM2.bR: {len(found)} of {text} at {places}")
print(f"PASS TM2.bR: 0 of {text}")
