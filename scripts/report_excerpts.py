#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# report_excerpts.py : sign-off report excerpts for a run record
# -----------------------------------------------------------------------------
import argparse
import hashlib
import json
import os
import re
import sys

SETUP_KINDS = ["setup", "output_setup"]
HOLD_KINDS = ["hold", "output_hold"]
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?"


def fail(message):
    print(f"report_excerpts.py: {message}", file=sys.stderr)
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


def block(lines):
    return ["::", ""] + [("    " + line).rstrip() for line in lines] + [""]


def heading(title, mark):
    return [title, mark * len(title), ""]


def check_items(report, name, path):
    try:
        check = report["checks"][name]
        items = check["items"]
    except (KeyError, TypeError):
        fail(f"{path}: no {name} check")
    if not items:
        fail(f"{path}: the {name} check has no items")
    return check, items


# =============================================================================
# Worst slack
# =============================================================================
def slack_table(report, path):
    check, items = check_items(report, "slack", path)
    found = {}
    modes, corners = [], []
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) != 3 or parts[0] not in SETUP_KINDS + HOLD_KINDS:
            continue
        kind, mode, corner = parts
        text = item.get("text", "")
        parsed = re.match(rf"({NUMBER}) ns \(at least [^)]*\), (\S+) to (\S+?)(?:;.*)?$", text)
        if not parsed:
            fail(f"{path}: slack item {item.get('name')} unparsed: '{text}'")
        found[(kind, mode, corner)] = (float(parsed.group(1)), parsed.group(2), parsed.group(3),
                                       item.get("status", "?"), kind)
        if mode not in modes:
            modes.append(mode)
        if corner not in corners:
            corners.append(corner)
    if not modes:
        fail(f"{path}: no setup or hold item in the slack check")

    rows = []
    for mode in modes:
        for corner in corners:
            for check_name, kinds in (("setup", SETUP_KINDS), ("hold", HOLD_KINDS)):
                if (check_name, mode, corner) not in found:
                    fail(f"{path}: no {check_name}/{mode}/{corner} item in the slack check")
                worst = min((found[(kind, mode, corner)] for kind in kinds if (kind, mode, corner) in found),
                            key=lambda entry: entry[0])
                slack, start, end, status, kind = worst
                rows.append([mode, corner, kind, f"{slack:.4f}", status, literal(start), literal(end)])
    return check.get("status", "?"), modes, rows


# =============================================================================
# Worst paths
# =============================================================================
def corner_roles(report, path):
    _, items = check_items(report, "corners", path)
    roles = {}
    for item in items:
        name = item.get("name", "")
        role = re.search(r"suit an? (slow|typical|fast) corner", item.get("text", ""))
        if name.startswith("files/") and role:
            roles.setdefault(role.group(1), []).append(name[len("files/"):])
    for role in ("slow", "fast"):
        if role not in roles:
            fail(f"{path}: the corners check names no {role} corner")
    return roles


def read_paths(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path) as report:
        lines = report.read().splitlines()
    paths, current = [], None
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            if current is not None:
                fail(f"{path}:{number}: path starts before the one above has a slack line")
            current = {"lines": [], "group": None}
        if current is None:
            continue
        current["lines"].append(line)
        if line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        ending = re.match(rf"\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$", line)
        if "slack (" in line and not ending:
            fail(f"{path}:{number}: unparsed slack line '{line.strip()}'")
        if ending:
            current["slack"] = float(ending.group(1))
            current["state"] = ending.group(2)
            paths.append(current)
            current = None
    if current is not None:
        fail(f"{path}: the last path has no slack line")
    if not paths:
        fail(f"{path}: no timing path")
    return paths


# =============================================================================
# Congestion
# =============================================================================
def congestion_table(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path) as log:
        lines = log.read().splitlines()
    header = re.compile(r"^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total Overflow\s*$")
    starts = [index for index, line in enumerate(lines) if header.match(line)]
    if not starts:
        fail(f"{path}: no global route congestion table (Layer Resource Demand Usage ... Total Overflow)")
    start = starts[-1]
    row = re.compile(r"^(\S+)\s+([0-9]+)\s+([0-9]+)\s+([0-9.]+)%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)\s*$")
    layers = []
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if re.match(r"^-+$", line):
            continue
        parsed = row.match(line)
        if not parsed:
            fail(f"{path}:{index + 1}: unparsed congestion line '{line}'")
        if parsed.group(1) == "Total":
            return lines[start:index + 1], layers, parsed.groups()
        layers.append(parsed.groups())
    fail(f"{path}: the congestion table at line {start + 1} has no Total line")


# =============================================================================
# IR drop
# =============================================================================
def ir_rows(report, path):
    check, items = check_items(report, "ir", path)
    rows, others = [], []
    for item in items:
        name = item.get("name", "")
        text = item.get("text", "")
        if not name.startswith("drop/"):
            others.append(item)
            continue
        parsed = re.match(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) "
                          rf"\(({NUMBER}), ({NUMBER})\)$", text)
        if not parsed:
            fail(f"{path}: IR item {name} unparsed: '{text}'")
        drop_pct, limit_pct, drop_mv, node, x, y = parsed.groups()
        rows.append([name[len("drop/"):], drop_pct, limit_pct, drop_mv, literal(node),
                     f"{x}, {y}", item.get("status", "?")])
    if not rows:
        fail(f"{path}: no drop item in the IR check")
    return check, rows, others


def supply_volts(report, path):
    _, items = check_items(report, "corners", path)
    for item in items:
        found = re.match(rf"({NUMBER}) V\b", item.get("text", ""))
        if item.get("name") == "supply" and found:
            return found.group(1)
    fail(f"{path}: no supply voltage in the corners check")


# =============================================================================
# Main
# =============================================================================
parser = argparse.ArgumentParser(description="Short excerpts of a sign-off run for runs/")
parser.add_argument("--run", required=True, help="name of the run in runs/")
parser.add_argument("--congestion", help="flow log or report holding the global route congestion table")
parser.add_argument("signoff_out", help="sign-off output folder holding report.json and timing/")
parser.add_argument("output", help="reStructuredText file to write")
arguments = parser.parse_args()

report_path = os.path.join(arguments.signoff_out, "report.json")
if not os.path.isfile(report_path):
    fail(f"{report_path}: no such file")
with open(report_path, "rb") as source:
    report_bytes = source.read()
try:
    report = json.loads(report_bytes)
except ValueError as error:
    fail(f"{report_path}: not JSON ({error})")
if not isinstance(report, dict):
    fail(f"{report_path}: not a sign-off report")
digest = hashlib.sha256(report_bytes).hexdigest()

slack_status, modes, slack_rows = slack_table(report, report_path)
roles = corner_roles(report, report_path)
ir_check, ir_table, ir_others = ir_rows(report, report_path)
supply = supply_volts(report, report_path)
congestion = congestion_table(arguments.congestion) if arguments.congestion else None

sources = f"{report_path} (sha256 {digest[:16]}), its timing reports"
if arguments.congestion:
    sources += f" and {arguments.congestion}"
out = [f".. Generated by scripts/report_excerpts.py from {sources}.",
       "   Remake it with make report-excerpts rather than editing it.", ""]
title = f"Sign-off excerpts of run {arguments.run}"
out += ["=" * len(title), title, "=" * len(title), ""]
not_run = report.get("not_run") or []
out += [f"These excerpts come from the sign-off of {report.get('top', '?')} (signoff "
        f"{report.get('version', '?')}), whose verdict was {report.get('verdict', '?')}."
        + (f" Checks not run: {', '.join(not_run)}." if not_run else ""), ""]

# Worst slack
out += heading("1 Worst slack", "=")
out += [f"The table below gives the worst setup and hold slack of each mode and corner, from the "
        f"slack check (status {slack_status}). Setup includes output setup, and hold includes "
        f"output hold.", ""]
out += table(["Mode", "Corner", "Check", "Slack (ns)", "Status", "Startpoint", "Endpoint"], slack_rows)
out += [""]

# Worst paths
out += heading("2 Worst paths", "=")
out += ["Each path below has the least slack of its report file, setup at the slow corner and hold "
        "at the fast corner. The files list their paths by path group, so the least slack is "
        "searched over all of them.", ""]
section = 0
for mode in modes:
    for check_name, role in (("setup", "slow"), ("hold", "fast")):
        for corner in roles[role]:
            section += 1
            relative = os.path.join("timing", mode, corner, f"{check_name}.rpt")
            paths = read_paths(os.path.join(arguments.signoff_out, relative))
            worst = min(paths, key=lambda entry: entry["slack"])
            out += heading(f"2.{section} {mode} {check_name} at {corner}", "-")
            out += [f"The worst of the {len(paths)} paths in {relative} is in path group "
                    f"{worst['group'] or 'unnamed'}, with a slack of {worst['slack']:.4f} ns "
                    f"({worst['state']}).", ""]
            out += block(worst["lines"])

# Congestion
out += heading("3 Global route congestion", "=")
if congestion is None:
    out += ["No global route log was given, so the congestion is not shown.", ""]
else:
    lines, layers, total = congestion
    worst_layer = max(layers, key=lambda layer: float(layer[3])) if layers else None
    out += [f"The last congestion table of {arguments.congestion} follows. The route uses "
            f"{total[3]}% of its resources with a total overflow of {total[6]}"
            + (f", and {worst_layer[0]} is the busiest layer at {worst_layer[3]}%." if worst_layer else "."), ""]
    out += block(lines)

# IR drop
out += heading("4 Static IR drop", "=")
out += [f"The table below gives the worst static drop of each rail against the {supply} V supply, "
        f"from the IR check (status {ir_check.get('status', '?')}).", ""]
out += table(["Rail", "Drop (%)", "Limit (%)", "Drop (mV)", "Worst node", "Location (um)", "Status"], ir_table)
out += [""]
for item in ir_others:
    out += [f"The IR check also has the item {literal(item.get('name', '?'))} with status "
            f"{item.get('status', '?')} and the text \"{item.get('text', '')}\".", ""]
notes = ir_check.get("notes") or []
if notes:
    out += ["The analysis has these limits, in the sign-off's words:", ""]
    out += [f"- {note}" for note in notes] + [""]

partial = arguments.output + ".partial"
with open(partial, "w") as document:
    document.write("\n".join(out).rstrip() + "\n")
os.replace(partial, arguments.output)
print(f"{arguments.output}: {len(slack_rows)} slack rows, {section} paths, "
      f"{'congestion table' if congestion else 'no congestion table'}, {len(ir_table)} rails")
