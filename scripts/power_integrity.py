#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_integrity.py : IR drop and supply electromigration record
# -----------------------------------------------------------------------------
import argparse
import csv
import hashlib
import json
import math
import os
import re
import struct
import sys

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?"
POINT = rf"\(({NUMBER}), ({NUMBER})\)"
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
NEAR_UM = 60.0
EDGE_UM = 15.0
RING_UM = 40.0
HOT_SHARE = 0.9


def fail(message):
    print(f"power_integrity.py: {message}", file=sys.stderr)
    sys.exit(1)


def literal(name):
    return f"``{name}``"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(title, mark):
    return [title, mark * len(title), ""]


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path, errors="replace") as source:
        return source.read().splitlines()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# =============================================================================
# Supply electromigration log
# =============================================================================
def supply_em(path):
    wire = re.compile(rf"({NUMBER}) mA/um of ({NUMBER}) in a ({NUMBER}) um (\w+) of (\S+) "
                      rf"from {POINT} to {POINT}$")
    via = re.compile(rf"({NUMBER}) mA per cut of ({NUMBER}) in ([0-9]+) cuts \(({NUMBER}) mA\) of (\S+) at {POINT}$")
    worst, outside, nets, verdict = {}, [], [], None
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        judged = re.match(rf"^(PASS|FAIL) (\S+)\s+ratio ({NUMBER}): (.*)$", line)
        skipped = re.match(rf"^\s+(\S+) (\S+): ([0-9]+) resistors outside the grid's straps, rails and vias "
                           rf"\(([^)]*)\), not judged, largest ({NUMBER}) mA$", line)
        counted = re.match(r"^(\S+): ([0-9]+) resistors in (\S+)$", line)
        final = re.match(r"^SUPPLY ELECTROMIGRATION CHECK (PASSED|FAILED)(?::\s*(.*))?$", line)
        if judged:
            state, layer, ratio, text = judged.groups()
            if layer not in STACK:
                fail(f"{path}:{number}: unknown layer {layer}")
            shape = wire.match(text)
            cut = via.match(text)
            if shape:
                density, allowed, width, kind, net, x0, y0, x1, y1 = shape.groups()
                worst[layer] = {"state": state, "ratio": float(ratio), "net": net,
                                "figure": f"{density} mA/um", "allowed": f"{allowed} mA/um",
                                "what": f"{width} um {kind}", "kind": kind,
                                "ends": [(float(x0), float(y0)), (float(x1), float(y1))],
                                "x": (float(x0) + float(x1)) / 2, "y": (float(y0) + float(y1)) / 2,
                                "where": f"({x0}, {y0}) to ({x1}, {y1})"}
            elif cut:
                per_cut, allowed, cuts, total, net, x, y = cut.groups()
                worst[layer] = {"state": state, "ratio": float(ratio), "net": net,
                                "figure": f"{per_cut} mA per cut", "allowed": f"{allowed} mA per cut",
                                "what": f"{cuts} cut{'' if cuts == '1' else 's'}, {total} mA",
                                "x": float(x), "y": float(y),
                                "where": f"({x}, {y})"}
            else:
                fail(f"{path}:{number}: unparsed shape '{text}'")
        elif skipped:
            net, layer, count, pins, largest = skipped.groups()
            outside.append([net, layer, count, largest])
        elif counted:
            nets.append((counted.group(1), int(counted.group(2))))
        elif final:
            if verdict is not None:
                fail(f"{path}:{number}: a second verdict line")
            verdict = (final.group(1), final.group(2) or "")
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if verdict is None:
        fail(f"{path}: no verdict line, so the check did not finish")
    if not worst:
        fail(f"{path}: no layer judged")
    return worst, outside, nets, verdict


# =============================================================================
# Clock trunk log
# =============================================================================
def clock_trunks(path):
    current = re.compile(rf"^(PASS|FAIL) (\S+) net (\S+) charging current ({NUMBER}) mA \(({NUMBER}) pF, "
                         rf"({NUMBER}) V, ({NUMBER}) MHz, x ({NUMBER})\) under ({NUMBER}) mA \((.*)\)$")
    width = re.compile(r"^(PASS|FAIL) (\S+) net (\S+) at double width: ([0-9]+) of ([0-9]+) segments narrower$")
    pad = re.compile(r"^(PASS|FAIL) (\S+) pad net (\S+) drives one pad buffer \(([0-9]+) loads\)$")
    trunk = re.compile(r"^(\S+) trunk: (.*); first level (.*)$")
    nets, widths, trunks, verdict = {}, {}, {}, None
    for number, line in enumerate(read_lines(path), 1):
        found = current.match(line)
        narrow = width.match(line)
        final = re.match(r"^CLOCK TRUNK CHECK (PASSED|FAILED)(?::\s*(.*))?$", line)
        if found:
            state, clock, net, milliamps, picofarads, volts, megahertz, scale, allowed, basis = found.groups()
            nets[net] = {"state": state, "clock": clock, "current": float(milliamps), "allowed": float(allowed),
                         "load": f"{picofarads} pF at {megahertz} MHz", "basis": basis}
        elif narrow:
            widths[narrow.group(3)] = (narrow.group(1), int(narrow.group(4)), int(narrow.group(5)))
        elif trunk.match(line):
            parsed = trunk.match(line)
            trunks[parsed.group(1)] = [name.strip() for name in parsed.group(2).split(",")]
        elif final:
            verdict = (final.group(1), final.group(2) or "")
        elif re.match(r"^(PASS|FAIL) ", line) and not pad.match(line):
            fail(f"{path}:{number}: unparsed line '{line}'")
    if verdict is None:
        fail(f"{path}: no verdict line, so the check did not finish")
    if not trunks:
        fail(f"{path}: no trunk listed")
    for clock, members in trunks.items():
        for net in members:
            if net not in nets:
                fail(f"{path}: trunk net {net} of {clock} has no charging current line")
    return nets, widths, trunks, verdict


# =============================================================================
# Sign-off report
# =============================================================================
def signoff_report(path):
    try:
        with open(path) as source:
            report = json.load(source)
        checks = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: not a sign-off report ({error})")
    drops = {}
    for item in checks.get("ir", {}).get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        parsed = re.match(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)$",
                          item.get("text", ""))
        if not parsed:
            fail(f"{path}: IR item {name} unparsed: '{item.get('text', '')}'")
        percent, limit, millivolts, node, x, y = parsed.groups()
        drops[name[len("drop/"):]] = {"percent": float(percent), "limit": float(limit), "mv": float(millivolts),
                                      "node": node, "x": float(x), "y": float(y), "status": item.get("status", "?")}
    if not drops:
        fail(f"{path}: no drop item in the IR check")
    power = checks.get("power", {})
    figures = {name: entry.get("value") for name, entry in power.get("figures", {}).items()}
    for name in ("power_mw", "pad_power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "leakage_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: no {name} figure in the power check")
    total = [item for item in power.get("items", []) if item.get("name") == "total"]
    setting = re.match(rf"{NUMBER} mW on the run (\S+), mode (\S+), corner (\S+)$", total[0].get("text", "")) if total else None
    if not setting:
        fail(f"{path}: the power check names no run, mode and corner")
    return report, drops, figures, setting.groups(), power.get("notes") or []


def ir_log(path):
    values = {}
    for line in read_lines(path):
        parsed = re.match(rf"^(Total power|Supply voltage|Average IR drop|Maximum current)\s*:\s*({NUMBER})", line)
        if parsed:
            values[parsed.group(1)] = float(parsed.group(2))
    for name in ("Total power", "Supply voltage", "Average IR drop", "Maximum current"):
        if name not in values:
            fail(f"{path}: no '{name}' line")
    return values


# A ground rail's log gives a supply of 0 V, and its drop is its rise above it.
def voltages(path, supply):
    nodes = []
    with open(path, newline="") as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                nodes.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed row {row}")
    if not nodes:
        fail(f"{path}: no node")
    return [(name, x, y, (volts - supply if supply == 0 else supply - volts) * 1e3) for name, x, y, volts in nodes]


# The IR maps carry the sha256 of their voltage file in a PNG text chunk.
def png_source(path):
    with open(path, "rb") as source:
        data = source.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path}: not a PNG file")
    position = 8
    while position + 8 <= len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"tEXt" and body.startswith(b"Source\x00"):
            found = re.search(r"sha256 ([0-9a-f]{64})", body.decode("latin-1"))
            return found.group(1) if found else None
        position += 12 + length
    return None


# =============================================================================
# Layout
# =============================================================================
def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read_lines(path):
            start = re.match(r"^\s*MACRO\s+(\S+)", line)
            size = re.match(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", line)
            if start:
                name = start.group(1)
            elif size and name:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no MACRO SIZE in {' '.join(paths)}")
    return sizes


def read_def(path, sizes, wanted):
    units, die, keep_out, macros, masters = None, None, None, [], {}
    rows_x, rows_y = [], []
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows_x += [x, x + count * step]
                rows_y.append(y)
            elif line.startswith(("COMPONENTS", "BLOCKAGES", "PINS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "BLOCKAGES" and "PLACEMENT" in line:
                keep_out = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif section == "COMPONENTS":
                parsed = component.match(line)
                if not parsed:
                    continue
                name, master, x, y, orient = parsed.groups()
                if name in wanted:
                    masters[name] = master
                if master in sizes:
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(x) / units, int(y) / units
                    macros.append((name, [x, y, x + width, y + height]))
    if units is None or die is None or len(set(rows_y)) < 2:
        fail(f"{path}: no units, die area or rows")
    if not macros:
        fail(f"{path}: no macro of {', '.join(sorted(sizes))}")

    # Row boxes carry no height, so the top row's height is taken from the row pitch.
    levels = sorted(set(rows_y))
    pitch = min(upper - lower for lower, upper in zip(levels, levels[1:]))
    core = [min(rows_x) / units, levels[0] / units, max(rows_x) / units, (levels[-1] + pitch) / units]
    return {"die": [value / units for value in die], "core": core, "macros": macros, "masters": masters,
            "keep_out": [value / units for value in keep_out] if keep_out else None}


def short(name):
    parts = name.split("/")
    return parts[-2] if parts[-1] == "macro" and len(parts) > 1 else parts[-1]


def side(box, x, y):
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=lambda key: abs(distances[key]))


def in_box(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


# A wire with one end in the core and one outside joins the core ring.
def wire_place(layout, entry):
    (x0, y0), (x1, y1) = entry["ends"]
    core = layout["core"]
    if in_box(core, x0, y0) != in_box(core, x1, y1):
        x, y = (x0, y0) if in_box(core, x0, y0) else (x1, y1)
        return f"at the core's {side(core, x, y)} edge, where the {entry['kind'].lower()} joins the core ring"
    return place(layout, entry["x"], entry["y"])


def place(layout, x, y):
    def inside(box, margin=0.0):
        return in_box(box, x, y, margin)

    core = layout["core"]
    if layout["keep_out"] and inside(layout["keep_out"]):
        return "in the process monitor keep-out"
    if not inside(core):
        ring = "core ring" if inside(core, RING_UM) else "pad ring"
        return f"in the {ring}, {side(core, x, y)} side"
    for name, box in layout["macros"]:
        if inside(box):
            return f"over {short(name)}"
    nearest = None
    for name, box in layout["macros"]:
        dx = x - min(max(x, box[0]), box[2])
        dy = y - min(max(y, box[1]), box[3])
        distance = math.hypot(dx, dy)
        if nearest is None or distance < nearest[0]:
            toward = ("east" if dx > 0 else "west") if abs(dx) >= abs(dy) else ("north" if dy > 0 else "south")
            nearest = (distance, toward, short(name))
    distance, toward, name = nearest
    text = (f"in the rows {distance:.0f} um {toward} of {name}" if distance <= NEAR_UM
            else f"in the rows, {distance:.0f} um from the nearest macro ({name})")
    edge = side(core, x, y)
    if min(x - core[0], core[2] - x, y - core[1], core[3] - y) <= EDGE_UM:
        text += f", at the core's {edge} edge"
    return text


# =============================================================================
# Main
# =============================================================================
parser = argparse.ArgumentParser(description="IR drop and supply electromigration record for runs/")
parser.add_argument("--run", required=True, help="name of the run in runs/")
parser.add_argument("--supply-em", required=True, help="log of make check-supply-em")
parser.add_argument("--clock-trunks", required=True, help="log of make check-clock-trunks")
parser.add_argument("--macro-lef", action="append", required=True, help="LEF of an SRAM macro, for its size")
parser.add_argument("--def", dest="def_file", help="final DEF, by default the sign-off folder's layout/final.def")
parser.add_argument("--images", default="doc/images", help="folder of ir_vdd.png and ir_vss.png")
parser.add_argument("signoff_out", help="sign-off output folder holding report.json and ir/")
parser.add_argument("output", help="reStructuredText file to write")
arguments = parser.parse_args()

# The check logs are read first, since a check that did not finish makes the record void.
em_worst, em_outside, em_nets, em_verdict = supply_em(arguments.supply_em)
trunk_nets, trunk_widths, trunks, trunk_verdict = clock_trunks(arguments.clock_trunks)

report_path = os.path.join(arguments.signoff_out, "report.json")
report, drops, power, (workload, mode, corner), power_notes = signoff_report(report_path)
ir_notes = report["checks"]["ir"].get("notes") or []
sizes = macro_sizes(arguments.macro_lef)
def_path = arguments.def_file or os.path.join(arguments.signoff_out, "layout", "final.def")
if not os.path.isfile(def_path):
    fail(f"{def_path}: no such file")
layout = read_def(def_path, sizes, {drop["node"] for drop in drops.values()})

# Worst node of each rail, from the voltage files
rails = []
for rail in sorted(drops, key=lambda name: (name != "VDD", name)):
    drop = drops[rail]
    csv_path = os.path.join(arguments.signoff_out, "ir", f"{rail}.voltage.csv")
    log = ir_log(os.path.join(arguments.signoff_out, "ir", f"{rail}.log"))
    if not os.path.isfile(csv_path):
        fail(f"{csv_path}: no such file")
    nodes = voltages(csv_path, log["Supply voltage"])
    worst_mv = max(node[3] for node in nodes)
    if abs(worst_mv - drop["mv"]) > 0.01:
        fail(f"{csv_path}: worst drop {worst_mv:.3f} mV, but the IR check gives {drop['mv']} mV")
    tied = [node for node in nodes if worst_mv - node[3] < 0.001]
    if not any(node[0] == drop["node"] for node in tied):
        fail(f"{csv_path}: {drop['node']} is not among the {len(tied)} nodes at the worst drop")
    hot = [node for node in nodes if node[3] >= HOT_SHARE * worst_mv]
    hot_box = (min(n[1] for n in hot), min(n[2] for n in hot), max(n[1] for n in hot), max(n[2] for n in hot))
    image = os.path.join(arguments.images, f"ir_{rail.lower()}.png")
    if not os.path.isfile(image):
        fail(f"{image}: no IR map, make report-images writes it")
    digest = sha256(csv_path)
    if png_source(image) != digest:
        fail(f"{image} was not made from {csv_path} (sha256 {digest[:16]}), remake it with make report-images")
    rails.append({"rail": rail, "drop": drop, "log": log, "nodes": len(nodes), "tied": len(tied),
                  "mean": sum(node[3] for node in nodes) / len(nodes), "hot": len(hot), "hot_box": hot_box,
                  "image": image, "digest": digest, "csv": csv_path})

# =============================================================================
# Record
# =============================================================================
report_digest = sha256(report_path)
out = [f".. Generated by scripts/power_integrity.py from {report_path} (sha256 {report_digest[:16]}), "
       f"its IR files and {def_path}, with {arguments.supply_em} and {arguments.clock_trunks}.",
       f"   Remake it with make report-power-integrity RUN={arguments.run} after make check-supply-em and "
       f"make check-clock-trunks, rather than editing it.", ""]
title = f"Power integrity of run {arguments.run}"
out += ["=" * len(title), title, "=" * len(title), ""]
out += [f"This record gives the static IR drop and the supply electromigration of {report.get('top', '?')} in "
        f"run {arguments.run}, at corner {corner} with the activity of the bench run {workload.split('=')[-1]} "
        f"in mode {mode}. Power and IR drop come from the sign-off (signoff {report.get('version', '?')}, "
        f"verdict {report.get('verdict', '?')}), the electromigration ratios from the project's own check "
        f"on the sign-off's currents, and the clock trunk currents from the project's clock trunk check.", ""]

# Power
out += heading("1 Workload power", "=")
out += [f"The table below gives the power of the {power['workload_ns'] / 1e3:.1f} us workload, from the sign-off "
        f"power check. The IR analysis takes the core's share, without the pads.", ""]
rows = [["total", f"{power['power_mw']:.2f}"],
        ["pads", f"{power['pad_power_mw']:.2f}"],
        ["SRAM macros", f"{power['macro_power_mw']:.2f}"],
        ["clock network", f"{power['clock_power_mw']:.2f}"],
        ["registers", f"{power['sequential_power_mw']:.2f}"],
        ["combinational logic", f"{power['combinational_power_mw']:.2f}"],
        ["leakage, included above", f"{power['leakage_power_mw']:.3f}"]]
for rail in rails:
    rows.append([f"analysed on {rail['rail']}", f"{rail['log']['Total power'] * 1e3:.1f}"])
out += table(["Part", "Power (mW)"], rows) + [""]
for note in power_notes:
    out += [f"The power check notes that {note}.", ""]

# IR drop
out += heading("2 Static IR drop", "=")
out += heading("2.1 Maps", "-")
out += ["The maps show the highest drop in each 20 um bin, north up. They are made by make report-images "
        "from the voltage files named in their captions.", ""]
for rail in rails:
    figure = os.path.relpath(rail["image"], os.path.dirname(os.path.abspath(arguments.output)))
    out += [f".. figure:: {figure}", "   :width: 70%", "",
            f"   {rail['rail']} static drop, from {rail['csv']} (sha256 {rail['digest'][:16]})", ""]
out += heading("2.2 Worst drop per rail", "-")
out += ["The table below gives the worst node of each rail against the limit of the IR check. Where several "
        "nodes share the worst drop, the node that the check names is given.", ""]
rows = []
for rail in rails:
    drop = rail["drop"]
    master = layout["masters"].get(drop["node"], "?")
    rows.append([rail["rail"], f"{drop['mv']:.2f}", f"{drop['percent']:.3f}", f"{drop['limit']}",
                 f"{rail['mean']:.2f}", f"{literal(drop['node'])} ({master})", f"{drop['x']:.2f}, {drop['y']:.2f}",
                 place(layout, drop["x"], drop["y"]), f"{rail['tied']} of {rail['nodes']:,}", drop["status"]])
out += table(["Rail", "Drop (mV)", "Drop (%)", "Limit (%)", "Mean (mV)", "Worst node", "Location (um)",
              "Place", "Nodes at worst", "Status"], rows) + [""]
for rail in rails:
    x0, y0, x1, y1 = rail["hot_box"]
    out += [f"On {rail['rail']}, {rail['hot']:,} nodes lie within {100 - 100 * HOT_SHARE:.0f}% of the worst drop, "
            f"from ({x0:.0f}, {y0:.0f}) to ({x1:.0f}, {y1:.0f}) um. The largest current in one resistor is "
            f"{rail['log']['Maximum current'] * 1e3:.2f} mA.", ""]
if ir_notes:
    out += ["The IR analysis has these limits, in the sign-off's words:", ""]
    out += [f"- {note}" for note in ir_notes] + [""]

# Supply electromigration
out += heading("3 Supply electromigration", "=")
limit_text = em_verdict[1] or "no limit given"
out += [f"The own check (make check-supply-em) ended with SUPPLY ELECTROMIGRATION CHECK {em_verdict[0]} "
        f"({limit_text}). It read the sign-off's currents in "
        + " and ".join(f"{count:,} resistors of {net}" for net, count in em_nets)
        + ". The table below gives the worst wire segment or via array of each layer and its ratio to the "
          "allowed current.", ""]
rows = []
for layer in STACK:
    if layer not in em_worst:
        continue
    entry = em_worst[layer]
    rows.append([layer, f"{entry['ratio']:.3f}", entry["figure"], entry["allowed"], entry["what"], entry["net"],
                 entry["where"], wire_place(layout, entry) if "ends" in entry else place(layout, entry["x"], entry["y"]),
                 entry["state"]])
out += table(["Layer", "Ratio", "Current", "Allowed", "Shape", "Net", "Location (um)", "Place", "Verdict"],
             rows) + [""]
missing = [layer for layer in STACK if layer not in em_worst]
if missing:
    names = ", ".join(missing[:-1]) + " and " + missing[-1] if len(missing) > 1 else missing[0]
    out += [f"No grid wire or via array on {names} carried a judged current.", ""]
out += ["The check gives one worst shape per layer over both rails, so the worst shape of the other rail is "
        "not shown. Via arrays are judged by their cut layer alone, so the arrays at the SRAM supply pins and "
        "those of the rail stacks are not given apart.", ""]
if em_outside:
    out += ["Resistors that lie outside the grid's shapes (pad, cell and macro pins) are not judged. The table "
            "below gives their count and largest current by rail and layer.", ""]
    out += table(["Net", "Layer", "Resistors", "Largest (mA)"], em_outside) + [""]

# Clock trunks
out += heading("4 Clock trunks", "=")
out += [f"The clock trunk check (make check-clock-trunks) ended with CLOCK TRUNK CHECK {trunk_verdict[0]}"
        + (f" ({trunk_verdict[1]})" if trunk_verdict[1] else "") + ". The table below gives the one-way "
        "charging current of each trunk net at 1.25 times the workload, against the allowed current of its "
        "narrowest segment, and the double-width result of the same net.", ""]
rows = []
for clock, members in trunks.items():
    for net in members:
        entry = trunk_nets[net]
        narrow = trunk_widths.get(net)
        width = f"{narrow[0]}, {narrow[1]} of {narrow[2]} narrower" if narrow else "not listed"
        rows.append([clock, literal(net), f"{entry['current']:.4f}", f"{entry['allowed']:.4f}",
                     f"{entry['current'] / entry['allowed']:.3f}", entry["load"], entry["basis"],
                     entry["state"], width])
out += table(["Clock", "Net", "Current (mA)", "Allowed (mA)", "Ratio", "Load", "Allowed from", "Current",
              "Double width"], rows) + [""]

partial = arguments.output + ".partial"
with open(partial, "w") as document:
    document.write("\n".join(out).rstrip() + "\n")
os.replace(partial, arguments.output)
print(f"{arguments.output}: {len(rails)} rails, {len(em_worst)} layers, "
      f"{sum(len(members) for members in trunks.values())} trunk nets")
