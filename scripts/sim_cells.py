#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sim_cells.py : kit cell models prepared for Icarus
# -----------------------------------------------------------------------------
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="the kit's sg13g2_stdcell.v")
parser.add_argument("output")
parser.add_argument("--q-delay", default="0.1", help="flop and latch output delay in ns")
args = parser.parse_args()

text = open(args.source).read()

# Timing checks and their delayed copies of the inputs are dropped, because
# the netlist runs without delays and they only slow Icarus down.
text, specify_count = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$\n", "", text, flags=re.M)
text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

# A zero-delay flop output races the clock tree in Icarus, so a flop behind
# more buffers would take the new value of the one before it. Q and Q_N get
# a small delay instead.
text, q_count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(%s) (\2, " % args.q_delay, text, flags=re.M)

if specify_count < 50 or q_count < 20:
    sys.exit(f"sim_cells: unexpected kit model ({specify_count} specify blocks, {q_count} outputs)")

open(args.output, "w").write(text)
print(f"sim_cells: {specify_count} specify blocks dropped, {q_count} flop and latch outputs delayed by {args.q_delay} ns")
