#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lyrdb_places.py : centres of one rule's markers in a KLayout report database
# -----------------------------------------------------------------------------
# Prints "(x, y)" in um for each item of the category, one per line. A file
# that cannot be read, or a marker value that is not an edge pair or a box,
# stops it with an error.
import re
import sys
import xml.etree.ElementTree as tree

rule, path = sys.argv[1:3]
try:
    root = tree.parse(path).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f"lyrdb_places: cannot read {path}: {error}")
for item in root.iter("item"):
    if item.findtext("category", "").strip("'") != rule:
        continue
    for value in item.iter("value"):
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
        if not (value.text or "").startswith(("edge-pair:", "box:")) or len(numbers) < 4:
            sys.exit(f"lyrdb_places: {path}: marker value not read: {value.text}")
        xs, ys = numbers[0::2], numbers[1::2]
        print(f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})")
