#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# count_cells.py : cell counts from the Yosys synthesis report
# -----------------------------------------------------------------------------
import re
import sys


def main(path):
    counts = {}
    areas = {}
    in_hierarchy = False
    for line in open(path):
        if "=== design hierarchy ===" in line:
            in_hierarchy = True
            continue
        match = re.match(r"\s+(\d+)\s+([\d.E+]+)\s+(\w+)\s*$", line)
        if in_hierarchy and match:
            counts[match.group(3)] = int(match.group(1))
            areas[match.group(3)] = float(match.group(2))
    if not counts:
        sys.exit(f"{path}: no design hierarchy section")

    groups = {"pads": 0, "macros": 0, "buffers": 0, "flops": 0, "clock gates": 0, "ties": 0, "logic": 0}
    logic_area = 0.0
    for cell, count in counts.items():
        if cell.startswith("sg13g2_IOPad"):
            groups["pads"] += count
        elif cell.startswith("RM_IHPSG13"):
            groups["macros"] += count
        elif not cell.startswith("sg13g2_"):
            continue
        elif re.match(r"sg13g2_buf_\d+$", cell):
            groups["buffers"] += count
        elif cell.startswith("sg13g2_tie"):
            groups["ties"] += count
        else:
            if re.match(r"sg13g2_s?df", cell):
                groups["flops"] += count
            elif cell.startswith("sg13g2_slgcp"):
                groups["clock gates"] += count
            groups["logic"] += count
            logic_area += areas[cell]

    print(f"{'logic cells (no buffers)':<26}{groups['logic']:>8}")
    print(f"{'  of which flops':<26}{groups['flops']:>8}")
    print(f"{'  of which clock gates':<26}{groups['clock gates']:>8}")
    print(f"{'logic cell area (um2)':<26}{logic_area:>8.0f}")
    print(f"{'buffers':<26}{groups['buffers']:>8}")
    print(f"{'tie cells':<26}{groups['ties']:>8}")
    print(f"{'SRAM macros':<26}{groups['macros']:>8}")
    print(f"{'pads':<26}{groups['pads']:>8}")


if __name__ == "__main__":
    main(sys.argv[1])
