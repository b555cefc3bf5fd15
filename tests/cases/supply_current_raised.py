#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# supply_current_raised.py : one rail segment's current raised tenfold
# -----------------------------------------------------------------------------
# Copies a sign-off IR folder's current tables and multiplies the largest
# Metal1 rail segment of VDD by ten, then prints where it lies in the form
# that check_supply_em.py reports.
import csv
import os
import shutil
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    if name.endswith(".current.csv") and name != "VDD.current.csv":
        shutil.copy(os.path.join(source, name), target)

with open(os.path.join(source, "VDD.current.csv"), newline="") as table:
    rows = list(csv.reader(table))
rails = [index for index, row in enumerate(rows[1:], start=1)
         if row[0] == row[3] == "Metal1" and row[2] == row[5]]
index = max(rails, key=lambda number: abs(float(rows[number][6])))
rows[index][6] = f"{10 * float(rows[index][6]):.4e}"
with open(os.path.join(target, "VDD.current.csv"), "w", newline="") as table:
    csv.writer(table, lineterminator="\n").writerows(rows)

x0, y0, x1, y1 = (float(rows[index][column]) for column in (1, 2, 4, 5))
print(f"from ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
