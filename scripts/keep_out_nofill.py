# -----------------------------------------------------------------------------
# keep_out_nofill.py : no-fill marks over the process monitor keep-out
# -----------------------------------------------------------------------------
# klayout -zz -r scripts/keep_out_nofill.py -rd def_file=FILE -rd input=GDS -rd output=GDS
import re
import pya
import sys

# KLayout ends a script that raises SystemExit with a text quietly and with
# status 0, so a refusal prints its reason and exits with status 1.
def fail(message):
    print(f"keep_out_nofill: {message}", file=sys.stderr, flush=True)
    sys.exit(1)

# Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, datatype 23
NOFILL_LAYERS = [1, 5, 8, 10, 30, 50, 67, 126, 134]

text = open(def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
if not blockages:
    fail("the DEF has no BLOCKAGES section")
placement = re.search(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1))
if not placement:
    fail("the DEF has no placement blockage")
x0, y0, x1, y1 = (int(value) / units for value in placement.groups())

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
box = pya.DBox(x0, y0, x1, y1)
for number in NOFILL_LAYERS:
    top.shapes(layout.layer(number, 23)).insert(box)
layout.write(output)
print(f"keep_out_nofill: {len(NOFILL_LAYERS)} layers marked over ({x0:.2f}, {y0:.2f}) ({x1:.2f}, {y1:.2f}) um")
