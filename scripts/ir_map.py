#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map.py : static IR drop heat map as a PNG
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
import zlib

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_NETS = {"VDD"}
GROUND_NETS = {"VSS"}

# 5x7 glyphs for ASCII 32 to 126, one byte per column, bit 0 on top
FONT = bytes.fromhex(
    "0000000000" "00005f0000" "0007000700" "147f147f14" "242a7f2a12" "2313086462"
    "3649552250" "0005030000" "001c224100" "0041221c00" "14083e0814" "08083e0808"
    "0050300000" "0808080808" "0060600000" "2010080402" "3e5149453e" "00427f4000"
    "4261514946" "2141454b31" "1814127f10" "2745454539" "3c4a494930" "0171090503"
    "3649494936" "064949291e" "0036360000" "0056360000" "0814224100" "1414141414"
    "0041221408" "0201510906" "324979413e" "7e1111117e" "7f49494936" "3e41414122"
    "7f4141221c" "7f49494941" "7f09090901" "3e4149497a" "7f0808087f" "00417f4100"
    "2040413f01" "7f08142241" "7f40404040" "7f020c027f" "7f0408107f" "3e4141413e"
    "7f09090906" "3e4151215e" "7f09192946" "4649494931" "01017f0101" "3f4040403f"
    "1f2040201f" "3f4038403f" "6314081463" "0708700807" "6151494543" "007f414100"
    "0204081020" "0041417f00" "0402010204" "4040404040" "0001020400" "2054545478"
    "7f48444438" "3844444420" "384444487f" "3854545418" "087e090102" "0c5252523e"
    "7f08040478" "00447d4000" "2040443d00" "7f10284400" "00417f4000" "7c04180478"
    "7c08040478" "3844444438" "7c14141408" "081414187c" "7c08040408" "4854545420"
    "043f444020" "3c4040207c" "1c2040201c" "3c4030403c" "4428102844" "0c5050503c"
    "4464544c44" "0008364100" "00007f0000" "0041360800" "0804081008")

# Letters with descenders replace their glyphs above, row by row
DESCENDERS = {
    "g": ["", "", ".####", "#...#", "#...#", "#...#", ".####", "....#", ".###."],
    "j": ["...#.", "", "..##.", "...#.", "...#.", "...#.", "...#.", "#..#.", ".##.."],
    "p": ["", "", "####.", "#...#", "#...#", "#...#", "####.", "#....", "#...."],
    "q": ["", "", ".####", "#...#", "#...#", "#...#", ".####", "....#", "....#"],
    "y": ["", "", "#...#", "#...#", "#...#", "#...#", ".####", "....#", ".###."],
}

# Colour scale stops, from no drop to the worst drop
STOPS = [(0.00, (48, 18, 59)), (0.25, (40, 130, 230)), (0.50, (60, 200, 120)),
         (0.75, (250, 200, 40)), (1.00, (200, 30, 20))]
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (230, 230, 230)


def fail(message):
    print(f"ir_map.py: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Inputs
# =============================================================================
def read_report(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    try:
        with open(path) as source:
            report = json.load(source)
        figures = report["figures"]
        items = report["checks"]["corners"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no corners check or figures ({error})")

    supply = None
    for item in items:
        found = re.match(r"([0-9.]+) V\b", item.get("text", ""))
        if item.get("name") == "supply" and found:
            supply = float(found.group(1))
    if supply is None:
        fail(f"{path}: no supply voltage in the corners check")
    if "die_width_um" not in figures or "die_height_um" not in figures:
        fail(f"{path}: no die size in the figures")
    return supply, float(figures["die_width_um"]), float(figures["die_height_um"])


def read_voltages(path, supply, ground):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    nodes = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None:
            fail(f"{path}: empty file")
        if header != COLUMNS:
            fail(f"{path}:1: header is not {','.join(COLUMNS)}")
        for row in reader:
            if len(row) != len(COLUMNS):
                fail(f"{path}:{reader.line_num}: {len(row)} fields instead of {len(COLUMNS)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{reader.line_num}: unparsed number in '{','.join(row)}'")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path}:{reader.line_num}: value not finite in '{','.join(row)}'")
            drop = volts if ground else supply - volts
            nodes.append((row[0], row[1], x, y, drop))
    if not nodes:
        fail(f"{path}: no voltage rows")
    return nodes


# =============================================================================
# Drawing
# =============================================================================
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(WHITE * width) for _ in range(height)]

    def fill(self, left, top, width, height, color):
        for y in range(max(top, 0), min(top + height, self.height)):
            row = self.rows[y]
            start, end = max(left, 0), min(left + width, self.width)
            if end > start:
                row[3 * start:3 * end] = bytes(color) * (end - start)

    def frame(self, left, top, width, height, color):
        self.fill(left - 1, top - 1, width + 2, 1, color)
        self.fill(left - 1, top + height, width + 2, 1, color)
        self.fill(left - 1, top - 1, 1, height + 2, color)
        self.fill(left + width, top - 1, 1, height + 2, color)

    def text(self, left, top, string, scale, color=BLACK):
        for index, char in enumerate(string):
            if char in DESCENDERS:
                for line, pattern in enumerate(DESCENDERS[char]):
                    for column, mark in enumerate(pattern):
                        if mark == "#":
                            self.fill(left + (6 * index + column) * scale, top + line * scale,
                                      scale, scale, color)
                continue
            code = ord(char) if 32 <= ord(char) <= 126 else ord("?")
            glyph = FONT[5 * (code - 32):5 * (code - 31)]
            for column, bits in enumerate(glyph):
                for line in range(7):
                    if bits >> line & 1:
                        self.fill(left + (6 * index + column) * scale, top + line * scale,
                                  scale, scale, color)

    def ring(self, cx, cy, radius, color):
        for y in range(cy - radius - 2, cy + radius + 3):
            for x in range(cx - radius - 2, cx + radius + 3):
                if abs(math.hypot(x - cx, y - cy) - radius) <= 1.0:
                    self.fill(x, y, 1, 1, color)


def text_width(string, scale):
    return 6 * len(string) * scale


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def write_png(path, canvas, text):
    raw = b"".join(b"\x00" + bytes(row) for row in canvas.rows)
    header = struct.pack(">IIBBBBB", canvas.width, canvas.height, 8, 2, 0, 0, 0)
    chunks = [png_chunk(b"IHDR", header)]
    for key, value in text:
        chunks.append(png_chunk(b"tEXt", key.encode("latin-1") + b"\x00"
                                + value.encode("latin-1", "replace")))
    chunks.append(png_chunk(b"IDAT", zlib.compress(raw, 9)))
    chunks.append(png_chunk(b"IEND", b""))
    partial = path + ".partial"
    with open(partial, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + b"".join(chunks))
    os.replace(partial, path)


# =============================================================================
# Map
# =============================================================================
def draw_map(csv_path, png_path, net, nodes, supply, supply_source, die, bin_um):
    die_width, die_height = die
    columns = math.ceil(die_width / bin_um)
    rows = math.ceil(die_height / bin_um)
    grid = [[None] * columns for _ in range(rows)]
    for name, terminal, x, y, drop in nodes:
        if not (0.0 <= x <= die_width and 0.0 <= y <= die_height):
            fail(f"{csv_path}: node {name} at ({x}, {y}) lies outside the "
                 f"{die_width:g} x {die_height:g} um die")
        column = min(int(x // bin_um), columns - 1)
        row = min(int(y // bin_um), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Worst node, first in file order on a tie
    worst = max(nodes, key=lambda node: node[4])
    ties = sum(1 for node in nodes if node[4] == worst[4])
    name, terminal, worst_x, worst_y, worst_drop = worst
    worst_mv = 1000.0 * worst_drop
    worst_pct = 100.0 * worst_drop / supply
    span = worst_drop if worst_drop > 0.0 else 1e-9

    with open(csv_path, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()

    # Layout
    cell = max(1, 600 // max(columns, rows))
    margin = 16
    title = [f"{net} static IR drop, {supply:.2f} V supply",
             f"worst {worst_mv:.2f} mV ({worst_pct:.3f}%) at ({worst_x:.1f}, {worst_y:.1f}) um"]
    detail = [f"{name} {terminal}" + (f" (first of {ties} nodes at this drop)" if ties > 1 else ""),
              f"{len(nodes)} nodes, highest drop in each {bin_um:g} um bin, north up, grey is no node"]
    caption = [f"made by scripts/ir_map.py from {csv_path}", f"sha256 {digest}"]
    labels = [f"{worst_mv * share:.2f} mV" for share in (1.0, 0.75, 0.5, 0.25, 0.0)]

    map_left = margin
    map_top = margin + 2 * 20 + 2 * 10 + 8
    map_width = columns * cell
    map_height = rows * cell
    bar_left = map_left + map_width + 16
    bar_width = 20
    label_left = bar_left + bar_width + 8
    width = max(label_left + max(text_width(label, 2) for label in labels),
                margin + max(text_width(line, 2) for line in title),
                margin + max(text_width(line, 1) for line in detail + caption)) + margin
    height = map_top + map_height + 12 + 2 * 10 + margin
    canvas = Canvas(width, height)

    # Titles
    for index, line in enumerate(title):
        canvas.text(margin, margin + 20 * index, line, 2)
    for index, line in enumerate(detail):
        canvas.text(margin, margin + 40 + 10 * index, line, 1)

    # Bins, north up
    for row in range(rows):
        for column in range(columns):
            drop = grid[row][column]
            shade = EMPTY if drop is None else colour(drop / span)
            canvas.fill(map_left + column * cell, map_top + (rows - 1 - row) * cell, cell, cell, shade)
    canvas.frame(map_left, map_top, map_width, map_height, BLACK)
    marker_x = map_left + round(worst_x / bin_um * cell)
    marker_y = map_top + map_height - round(worst_y / bin_um * cell)
    canvas.ring(marker_x, marker_y, 9, WHITE)
    canvas.ring(marker_x, marker_y, 7, BLACK)

    # Colour scale
    for y in range(map_height):
        canvas.fill(bar_left, map_top + y, bar_width, 1, colour(1.0 - y / max(map_height - 1, 1)))
    canvas.frame(bar_left, map_top, bar_width, map_height, BLACK)
    for index, label in enumerate(labels):
        tick_y = map_top + round(index * (map_height - 1) / (len(labels) - 1))
        canvas.fill(bar_left + bar_width, tick_y, 4, 1, BLACK)
        canvas.text(label_left, min(max(tick_y - 7, map_top), map_top + map_height - 14), label, 2)

    # Caption
    for index, line in enumerate(caption):
        canvas.text(margin, map_top + map_height + 12 + 10 * index, line, 1)

    description = (f"{net} static IR drop, worst {worst_mv:.3f} mV ({worst_pct:.4f}% of {supply:g} V) "
                   f"at {name} {terminal} ({worst_x:.3f}, {worst_y:.3f}) um; highest drop per "
                   f"{bin_um:g} um bin over a {die_width:g} x {die_height:g} um die; "
                   f"supply from {supply_source}")
    write_png(png_path, canvas, [("Title", f"{net} static IR drop"),
                                 ("Software", "scripts/ir_map.py"),
                                 ("Source", f"{csv_path} (sha256 {digest})"),
                                 ("Description", description)])
    print(f"{net}: worst drop {worst_mv:.3f} mV ({worst_pct:.4f}% of {supply:g} V) at {name} "
          f"({worst_x:.3f}, {worst_y:.3f}) um, {len(nodes)} nodes, written to {png_path}")


# =============================================================================
# Main
# =============================================================================
parser = argparse.ArgumentParser(description="Static IR drop heat map of VDD or VSS")
parser.add_argument("--report", help="sign-off report.json, for the supply and the die size")
parser.add_argument("--supply", type=float, help="nominal supply in V, instead of the report's")
parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                    help="die size in um, instead of the report's")
parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
parser.add_argument("maps", nargs="+", metavar="CSV PNG",
                    help="NET.voltage.csv of the IR analysis and the PNG to write, once or twice")
arguments = parser.parse_args()

if len(arguments.maps) % 2 or len(arguments.maps) > 4:
    fail("give one or two pairs of voltage CSV and PNG")
if arguments.bin <= 0.0:
    fail("bin size must be positive")

supply, die_width, die_height = None, None, None
if arguments.report:
    supply, die_width, die_height = read_report(arguments.report)
supply_source = f"{arguments.report} corners/supply" if arguments.report else None
if arguments.supply is not None:
    supply, supply_source = arguments.supply, "--supply"
if arguments.die:
    die_width, die_height = arguments.die
if supply is None or supply <= 0.0:
    fail("no supply voltage: give --report or --supply")
if die_width is None or die_width <= 0.0 or die_height <= 0.0:
    fail("no die size: give --report or --die")

for csv_path, png_path in zip(arguments.maps[0::2], arguments.maps[1::2]):
    net = os.path.basename(csv_path).split(".")[0]
    if net not in POWER_NETS | GROUND_NETS:
        fail(f"{csv_path}: net {net} from the file name is neither "
             f"{' nor '.join(sorted(POWER_NETS | GROUND_NETS))}")
    nodes = read_voltages(csv_path, supply, net in GROUND_NETS)
    draw_map(csv_path, png_path, net, nodes, supply, supply_source, (die_width, die_height), arguments.bin)
