#!/usr/bin/env python3
"""Outline from the synthesized netlist"""

import argparse
import math
import re
import sys

UTILIZATION = 0.52
ASPECT = 1.5
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        cell = None
        with open(path) as text:
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_scan_map(path):
    twins = {}
    with open(path) as text:
        for line in text:
            words = line.split("#")[0].split()
            if len(words) == 2:
                twins[words[0]] = words[1]
    return twins


def count_cells(netlist):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if found and found.group(1) not in KEYWORDS:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="masters counted as macros")
    parser.add_argument("--scan-cells", required=True)
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="starting utilization")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    twins = read_scan_map(args.scan_cells)
    counts = count_cells(args.netlist)

    # Sum cell and macro areas, each flop at its scan twin's area
    std_area = 0.0
    macro_area = 0.0
    macro_count = 0
    flops = 0
    for cell, count in sorted(counts.items()):
        if cell not in areas:
            sys.exit(f"outline: no Liberty area for {cell}")
        if cell in args.macros:
            macro_area += count * areas[cell]
            macro_count += count
        elif cell in twins:
            std_area += count * areas[twins[cell]]
            flops += count
        else:
            std_area += count * areas[cell]
    cells = sum(count for cell, count in counts.items() if cell not in args.macros)

    # Size the core for the starting utilization
    core_area = (std_area + macro_area) / args.utilization
    height = snap(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
    width = snap(ASPECT * height, SITE_WIDTH)
    die_width = width + 2 * MARGIN_X
    die_height = height + 2 * MARGIN_Y

    synthesized = sum(count * areas[cell] for cell, count in counts.items() if cell not in args.macros)
    print(f"outline: {cells} cells ({flops} flops), {macro_count} macros")
    print(f"outline: standard cells {synthesized:.0f} um2 as synthesized, "
          f"{(synthesized + macro_area) / 1e6:.2f} mm2 with the macros")
    print(f"outline: standard cells {std_area:.0f} um2 with scan flops, macros {macro_area:.0f} um2")
    print(f"outline: core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, "
          f"utilization {100 * (std_area + macro_area) / (width * height):.1f}%")
    print(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {MARGIN_X + width:.2f} {MARGIN_Y + height:.2f}")
    print(f"SBT_STD_AREA = {std_area:.0f}")
    print(f"SBT_MACRO_AREA = {macro_area:.0f}")


if __name__ == "__main__":
    main()
