#!/usr/bin/env python3
"""Cell area by unit and floorplan region"""

import argparse
import sys
from collections import defaultdict

import floorplan_picture as picture

PROGRAM = "region_areas"
REGIONS = ["west", "middle", "east", "north block", "south block"]


def say(message):
    print(f"{PROGRAM}: {message}", flush=True)


def macro_boxes(design, masters, macros):
    dbu = design["dbu"]
    boxes = []
    for name in macros.values():
        master, x, y, orient = design["components"][name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height))
    return boxes


def regions_of(boxes, die, halo):
    """Region boxes from the macro blocks: west, east, the middle band and the two blocks."""
    west = min(box[0] for box in boxes) - halo
    east = max(box[2] for box in boxes) + halo
    middle_y = (die[1] + die[3]) / 2
    south_top = max(box[3] for box in boxes if box[3] < middle_y) + halo
    north_bottom = min(box[1] for box in boxes if box[1] > middle_y) - halo
    return {
        "west": (die[0], die[1], west, die[3]),
        "east": (east, die[1], die[2], die[3]),
        "middle": (west, south_top, east, north_bottom),
        "north block": (west, north_bottom, east, die[3]),
        "south block": (west, die[1], east, south_top),
    }


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True, help="core box in um")
    parser.add_argument("--halo", type=float, default=4.0)
    parser.add_argument("--bin", type=float, default=100.0, help="density map bin in um")
    parser.add_argument("--fanout-limit", type=int, default=24)
    arguments = parser.parse_args()

    masters = picture.read_lefs(arguments.lef)
    design = picture.read_def(arguments.def_path)
    dbu = design["dbu"]
    say(f"read {len(design['components']):,} components from {arguments.def_path}")

    # Label every cell with its unit
    units = picture.unit_table(design["components"])
    classes, macros = picture.classify(design["components"], masters, units)
    label, _, _ = picture.trace(classes, macros, design, masters, units, arguments.fanout_limit)
    core = tuple(arguments.core)
    boxes = macro_boxes(design, masters, macros)
    regions = regions_of(boxes, core, arguments.halo)

    # Sum the standard cell area of each unit in each region
    area = defaultdict(float)
    unplaced = []
    for name, (master, x, y, orient) in design["components"].items():
        key = classes.get(name)
        if name in macros.values() or key == "physical":
            continue
        unit = label.get(name, key if key in ("clock", "repair") else "unlabelled")
        width, height = masters[master]["size"]
        centre = (x / dbu + width / 2, y / dbu + height / 2)
        for region, box in regions.items():
            if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]:
                area[(unit, region)] += width * height
                break
        else:
            unplaced.append(name)
    if unplaced:
        say(f"FAIL {len(unplaced)} cells lie in no region, for example {', '.join(unplaced[:3])}")
        return 1

    # Free area of each region, without macros and halos
    free = {}
    for region, box in regions.items():
        covered = sum(overlap(box, (b[0] - arguments.halo, b[1] - arguments.halo,
                                    b[2] + arguments.halo, b[3] + arguments.halo)) for b in boxes)
        free[region] = overlap(box, core) - covered

    # Print the table
    keys = [key for key, *_ in units] + ["clock", "repair", "unlabelled"]
    say("standard cell area in um2 by unit and region (region boxes in um: "
        + "; ".join(f"{region} {box[0]:.0f}-{box[2]:.0f} x {box[1]:.0f}-{box[3]:.0f}"
                    for region, box in regions.items()) + ")")
    print(f"{'unit':<14}" + "".join(f"{region:>13}" for region in REGIONS) + f"{'total':>13}")
    for key in keys:
        row = [area[(key, region)] for region in REGIONS]
        if sum(row) == 0:
            continue
        print(f"{key:<14}" + "".join(f"{value:>13,.0f}" for value in row) + f"{sum(row):>13,.0f}")
    totals = [sum(area[(key, region)] for key in keys) for region in REGIONS]
    print(f"{'total':<14}" + "".join(f"{value:>13,.0f}" for value in totals) + f"{sum(totals):>13,.0f}")
    print(f"{'free':<14}" + "".join(f"{free[region]:>13,.0f}" for region in REGIONS) + f"{sum(free.values()):>13,.0f}")
    print(f"{'utilization':<14}" + "".join(f"{100 * total / free[region]:>12.1f}%" if free[region] else f"{'-':>13}"
                                         for region, total in zip(REGIONS, totals)))

    # Density map of the cells outside the macros
    step = arguments.bin
    columns = int((core[2] - core[0]) // step) + 1
    rows = int((core[3] - core[1]) // step) + 1
    cells = defaultdict(float)
    for name, (master, x, y, orient) in design["components"].items():
        if name in macros.values() or classes.get(name) == "physical":
            continue
        width, height = masters[master]["size"]
        column = int((x / dbu + width / 2 - core[0]) // step)
        row = int((y / dbu + height / 2 - core[1]) // step)
        cells[(column, row)] += width * height
    say(f"density map: cell area over free area in {step:.0f} um bins, in tenths (# is 100%, . is empty, "
        "M is under a macro), north up, west left")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            bin_box = (core[0] + column * step, core[1] + row * step,
                       min(core[0] + (column + 1) * step, core[2]), min(core[1] + (row + 1) * step, core[3]))
            covered = sum(overlap(bin_box, (b[0] - arguments.halo, b[1] - arguments.halo,
                                            b[2] + arguments.halo, b[3] + arguments.halo)) for b in boxes)
            open_area = overlap(bin_box, core) - covered
            if open_area < 0.2 * step * step:
                line += "M"
                continue
            density = cells[(column, row)] / open_area
            line += "#" if density >= 0.95 else "." if density < 0.05 else str(int(density * 10 + 0.5))
        print(f"{core[1] + row * step:7.0f} {line}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except picture.Failure as failure:
        say(f"FAIL {failure}")
        sys.exit(1)
