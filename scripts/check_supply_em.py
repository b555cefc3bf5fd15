#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_supply_em.py : supply current density against the derated limit
# -----------------------------------------------------------------------------
import argparse
import collections
import csv
import os
import re
import sys

# 70% of a limit derated to 60%, at 1.25 times the workload's current
TARGET = 0.7 * 0.6 / 1.25
BIN_UM = 20.0
LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
          "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"FAIL {message}")
    print("SUPPLY ELECTROMIGRATION CHECK FAILED")
    sys.exit(1)


# DCCURRENTDENSITY AVERAGE by layer: mA per um of width, or mA per cut
def current_limits(lef_path):
    limits = {}
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            start = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            end = re.match(r"\s*END\s+(\S+)", line)
            limit = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if start:
                layer = start.group(1)
            elif end and end.group(1) == layer:
                layer = None
            elif limit and layer:
                limits[layer] = float(limit.group(1))
    return limits


# Grid shapes by net, binned by layer and position
def read_shapes(path):
    shapes = collections.defaultdict(list)
    bins = collections.defaultdict(list)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            box = tuple(float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max"))
            shape = {"net": row["net"], "kind": row["kind"], "layer": row["layer"], "box": box,
                     "metals": {row["below"], row["above"]}, "cuts": int(row["cuts"]),
                     "type": row["shape"], "current": 0.0}
            shapes[row["net"]].append(shape)
            for x in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
                for y in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                    bins[(row["net"], x, y)].append(shape)
    return shapes, bins


# Shapes that meet the rectangle spanned by two points
def touching(bins, net, x0, y0, x1, y1):
    margin = 0.005
    left, right, bottom, top = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
    found = []
    for x, y in ((x0, y0), (x1, y1)):
        for shape in bins.get((net, int(x // BIN_UM), int(y // BIN_UM)), []):
            box = shape["box"]
            if (box[0] - margin <= right and left <= box[2] + margin and box[1] - margin <= top
                    and bottom <= box[3] + margin and shape not in found):
                found.append(shape)
    return found


def inside(shape, x, y):
    margin = 0.005
    box = shape["box"]
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("ir_dir")
    args = parser.parse_args()

    for path in (args.lef, args.shapes):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    limits = current_limits(args.lef)
    for layer in LAYERS:
        if layer not in limits:
            fail(f"no DCCURRENTDENSITY for {layer} in {args.lef}")
    shapes, bins = read_shapes(args.shapes)
    if not shapes:
        fail(f"no supply shapes in {args.shapes}")

    # Worst wire segment and via array of each layer, as (ratio, text)
    worst = {}
    outside = collections.Counter()
    outside_max = collections.defaultdict(float)

    def judge(layer, ratio, text):
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, text)

    for net in sorted(shapes):
        path = os.path.join(args.ir_dir, f"{net}.current.csv")
        if not os.path.isfile(path):
            fail(f"missing input {path}")
        rows = 0
        with open(path, newline="") as table:
            reader = csv.reader(table)
            if next(reader, None) != COLUMNS:
                fail(f"{path}: unexpected header")
            for number, row in enumerate(reader, start=2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row
                    x0, y0, x1, y1, amperes = map(float, (x0, y0, x1, y1, amperes))
                except ValueError:
                    fail(f"{path} line {number} not parsed: {','.join(row)}")
                rows += 1
                milliamps = abs(amperes) * 1e3

                # A wire segment takes the narrow side of the widest grid shape that holds
                # it, or else holds one of its ends (a pad or pin joined to the grid).
                nearby = touching(bins, net, x0, y0, x1, y1)
                if layer0 == layer1:
                    wires = [shape for shape in nearby if shape["kind"] == "wire" and shape["layer"] == layer0]
                    held = [shape for shape in wires if inside(shape, x0, y0) and inside(shape, x1, y1)]
                    held = held or [shape for shape in wires if inside(shape, x0, y0) or inside(shape, x1, y1)]
                    if not held:
                        outside[(net, layer0)] += 1
                        outside_max[(net, layer0)] = max(outside_max[(net, layer0)], milliamps)
                        continue
                    shape = max(held, key=lambda item: min(item["box"][2] - item["box"][0], item["box"][3] - item["box"][1]))
                    width = min(shape["box"][2] - shape["box"][0], shape["box"][3] - shape["box"][1])
                    allowed = TARGET * limits[layer0]
                    judge(layer0, milliamps / width / allowed,
                          f"{milliamps / width:.3f} mA/um of {allowed:.3f} in a {width:.2f} um {shape['type'].lower()} "
                          f"of {net} from ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
                    continue

                # A via resistor adds its current to the nearest via array between its nodes.
                held = [shape for shape in nearby if shape["kind"] == "via" and shape["metals"] == {layer0, layer1}]
                held.sort(key=lambda item: abs((item["box"][0] + item["box"][2] - x0 - x1) / 2)
                          + abs((item["box"][1] + item["box"][3] - y0 - y1) / 2))
                if not held:
                    outside[(net, f"{layer0}-{layer1}")] += 1
                    outside_max[(net, f"{layer0}-{layer1}")] = max(outside_max[(net, f"{layer0}-{layer1}")], milliamps)
                    continue
                held[0]["current"] += milliamps
        print(f"{net}: {rows} resistors in {path}")

    for net in sorted(shapes):
        for shape in shapes[net]:
            if shape["kind"] != "via" or not shape["current"]:
                continue
            per_cut = shape["current"] / shape["cuts"]
            allowed = TARGET * limits[shape["layer"]]
            x = (shape["box"][0] + shape["box"][2]) / 2
            y = (shape["box"][1] + shape["box"][3]) / 2
            judge(shape["layer"], per_cut / allowed,
                  f"{per_cut:.4f} mA per cut of {allowed:.4f} in {shape['cuts']} cuts "
                  f"({shape['current']:.3f} mA) of {net} at ({x:.2f}, {y:.2f})")

    for (net, layer), count in sorted(outside.items()):
        print(f"  {net} {layer}: {count} resistors outside the grid's straps, rails and vias "
              f"(pad, cell and macro pins), not judged, largest {outside_max[(net, layer)]:.4f} mA")

    missed = 0
    for layer in sorted(worst, key=lambda name: LAYERS.index(name)):
        ratio, text = worst[layer]
        verdict = "PASS" if ratio < 1.0 else "FAIL"
        missed += verdict == "FAIL"
        print(f"{verdict} {layer:<10} ratio {ratio:.3f}: {text}")
    if missed:
        print(f"SUPPLY ELECTROMIGRATION CHECK FAILED: {missed} layers over {TARGET:.3f} x DCCURRENTDENSITY")
        sys.exit(1)
    print(f"SUPPLY ELECTROMIGRATION CHECK PASSED: every layer under {TARGET:.3f} x DCCURRENTDENSITY")


if __name__ == "__main__":
    main()
