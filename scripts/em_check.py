#!/usr/bin/env python3
"""Supply current density against the technology's DC limits"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.002
BIN = 20.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def lef_blocks(text, kind):
    """Name and body of each LEF block of a kind (LAYER, VIA, MACRO)."""
    for match in re.finditer(rf"^[ \t]*(?i:{kind})[ \t]+(\S++)(?![^\n]*;)(.*?)^[ \t]*(?i:END)[ \t]+\1[ \t]*$", text, re.M | re.S):
        yield match.group(1), match.group(2)


def read_technology(path):
    """Layers in order with their type and DC limit, and the cut count of each LEF via."""
    text = read_text(path)
    layers = []
    limits = {}
    for name, body in lef_blocks(text, "LAYER"):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        density = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if len(density) > 1 or (density and not re.fullmatch(r"\s*[\d.eE+-]+\s*", density[0])):
            raise Failure(f"layer {name}: DCCURRENTDENSITY is not one average value")
        if density:
            limits[name] = float(density[0])
    cut_layers = {name for name, kind in layers if kind == "CUT"}
    vias = {}
    for name, body in lef_blocks(text, "VIA"):
        cuts = 0
        layer = None
        cut_layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line, re.I)
            if found:
                layer = found.group(1)
                if layer in cut_layers:
                    cut_layer = layer
            elif re.match(r"\s*RECT\b", line, re.I) and layer in cut_layers:
                cuts += 1
        if cut_layer:
            vias[name] = (cut_layer, cuts)
    if not limits:
        raise Failure(f"{path} gives no DCCURRENTDENSITY")
    return layers, limits, vias


def read_macros(paths, units):
    """Supply pin rectangles of each cell and macro, in database units of its own frame."""
    macros = {}
    for path in paths:
        for name, body in lef_blocks(read_text(path), "MACRO"):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if not size:
                raise Failure(f"macro {name} in {path} has no SIZE")
            pins = {}
            for pin, pin_body in lef_blocks(body, "PIN"):
                if not re.search(r"\bUSE\s+(POWER|GROUND)\s*;", pin_body):
                    continue
                shapes = []
                layer = None
                for statement in pin_body.split(";"):
                    words = [word for word in statement.split() if word not in ("PORT", "END")]
                    if not words:
                        continue
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        values = [float(value) for value in words[1:5]]
                        shapes.append((layer, [round(value * units) for value in values]))
                    elif words[0] == "POLYGON":
                        raise Failure(f"macro {name} pin {pin} has a polygon")
                pins[pin] = shapes
            macros[name] = ((round(float(size.group(1)) * units), round(float(size.group(2)) * units)), pins)
    return macros


def place(rect, origin, orient, size):
    """A macro rectangle in the die's frame."""
    x1, y1, x2, y2 = rect
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            raise Failure(f"unknown orientation {orient}")
        corners.append((origin[0] + point[0], origin[1] + point[1]))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def def_section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\s*$", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path, nets, layers, lef_vias, macros):
    """Wire rectangles by net and layer, and vias by net and cut layer."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{path} has no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    names = [name for name, _ in layers]
    cut_layers = {name for name, kind in layers if kind == "CUT"}

    # Via definitions of the DEF
    vias = dict(lef_vias)
    for statement in def_section(text, "VIAS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Failure(f"unparsed via definition in {path}: {statement.strip()[:100]}")
        name = words[1]
        body = " ".join(words[2:])
        if "+ PATTERN" in body or "+ POLYGON" in body:
            raise Failure(f"via {name} in {path} uses a pattern or polygon")
        layers_found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if layers_found:
            rows_columns = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
            cuts = int(rows_columns.group(1)) * int(rows_columns.group(2)) if rows_columns else 1
            vias[name] = (layers_found.group(2), cuts)
        else:
            rects = re.findall(r"\+\s*RECT\s+(\S+)", body)
            cut = {layer for layer in rects if layer in cut_layers}
            if len(cut) != 1:
                raise Failure(f"via {name} in {path} has no single cut layer")
            vias[name] = (cut.pop(), sum(layer in cut_layers for layer in rects))

    wires = {net: defaultdict(list) for net in nets}
    placed_vias = {net: defaultdict(list) for net in nets}
    connected = {net: [] for net in nets}

    # Special wiring of the supply nets
    for statement in def_section(text, "SPECIALNETS").split(";"):
        statement = statement.strip()
        if not statement:
            continue
        header = re.match(r"-\s+(\S+)", statement)
        if not header:
            raise Failure(f"unparsed special net in {path}: {statement[:100]}")
        net = header.group(1)
        if net not in nets:
            continue
        first = re.search(r"\+\s*(ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|USE|VIA)\b", statement)
        head = statement[:first.start()] if first else statement
        connected[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if re.search(r"\+\s*POLYGON\b", statement):
            raise Failure(f"special net {net} has a polygon")
        for rect in re.finditer(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x1, y1, x2, y2 = (int(value) for value in rect.groups()[1:])
            wires[net][rect.group(1)].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        for segment in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD)\b", statement)[1:]:
            segment = re.sub(r"\+\s*RECT\s+\S+\s+\([^)]*\)\s*\([^)]*\)", "", segment)
            segment = re.sub(r"\+\s*USE\s+\w+", "", segment)
            words = re.match(r"\s*(\S+)\s+(\d+)(.*)$", segment, re.S)
            if not words:
                raise Failure(f"unparsed wiring of {net} in {path}: {segment.strip()[:100]}")
            layer, width, rest = words.group(1), int(words.group(2)), words.group(3)
            if layer not in names:
                raise Failure(f"wiring of {net} on unknown layer {layer}")
            rest = re.sub(r"\+\s*(SHAPE|MASK|STYLE)\s+\S+", "", rest)
            points = []
            via_names = []
            for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|(\S+)", rest):
                if token.group(4) is not None:
                    if token.group(4) not in vias:
                        raise Failure(f"unknown via or word {token.group(4)} in wiring of {net}")
                    via_names.append((token.group(4), points[-1] if points else None))
                    continue
                previous = points[-1] if points else (None, None)
                x = previous[0] if token.group(1) == "*" else int(token.group(1))
                y = previous[1] if token.group(2) == "*" else int(token.group(2))
                if x is None or y is None:
                    raise Failure(f"a '*' point starts the wiring of {net}")
                points.append((x, y))
            for name, point in via_names:
                if point is None:
                    raise Failure(f"via {name} of {net} has no point")
                cut_layer, cuts = vias[name]
                placed_vias[net][cut_layer].append((point[0], point[1], cuts, name))
            if width > 0:
                half = width / 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    if x1 != x2 and y1 != y2:
                        raise Failure(f"diagonal wire of {net} at ({x1} {y1})")
                    wires[net][layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

    # Supply pins of the macros on each net
    components = def_section(text, "COMPONENTS")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", components):
        instance, master, rest = match.groups()
        if master not in macros:
            continue
        location = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not location:
            raise Failure(f"macro {instance} is not placed")
        origin = (int(location.group(1)), int(location.group(2)))
        size, pins = macros[master]
        for net in nets:
            for component, pin in connected[net]:
                if component in ("*", instance.replace("\\", ""), instance) and pin in pins:
                    for layer, rect in pins[pin]:
                        wires[net][layer].append(place(rect, origin, location.group(3), size))
    return units, wires, placed_vias


class Shapes:
    """Rectangles of one layer, binned for point look-up."""

    def __init__(self, rects, units):
        self.rects = [tuple(value / units for value in rect) for rect in rects]
        self.bins = defaultdict(list)
        for index, (x1, y1, x2, y2) in enumerate(self.rects):
            for column in range(int(x1 // BIN), int(x2 // BIN) + 1):
                for row in range(int(y1 // BIN), int(y2 // BIN) + 1):
                    self.bins[(column, row)].append(index)

    def holding(self, x, y):
        found = []
        for index in self.bins.get((int(x // BIN), int(y // BIN)), []):
            x1, y1, x2, y2 = self.rects[index]
            if x1 - TOLERANCE <= x <= x2 + TOLERANCE and y1 - TOLERANCE <= y <= y2 + TOLERANCE:
                found.append(self.rects[index])
        return found


def across(rect, dx, dy):
    """Width of a rectangle across a current running along (dx, dy)."""
    width, height = rect[2] - rect[0], rect[3] - rect[1]
    if abs(dy) < TOLERANCE and abs(dx) >= TOLERANCE:
        return height
    if abs(dx) < TOLERANCE and abs(dy) >= TOLERANCE:
        return width
    return min(width, height)


def check_net(path, net, layers, limits, shapes, vias, units):
    routing = [name for name, kind in layers if kind == "ROUTING"]
    order = [name for name, _ in layers]
    worst = {}
    counts = defaultdict(int)
    via_current = defaultdict(float)
    via_sites = {}

    def judge(layer, ratio, text):
        counts[layer] += 1
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, text)

    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise Failure(f"{path}: unexpected header {header}")
        rows = 0
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise Failure(f"{path}:{number}: {len(row)} fields, expected 7")
            try:
                layer0, layer1 = row[0].strip(), row[3].strip()
                x0, y0, x1, y1 = (float(row[index]) for index in (1, 2, 4, 5))
                current = abs(float(row[6]))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {','.join(row)}")
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                raise Failure(f"{path}:{number}: value not finite")
            rows += 1
            milliamps = current * 1e3

            # Wire segment
            if layer0 == layer1:
                if layer0 not in routing:
                    raise Failure(f"{path}:{number}: unknown routing layer {layer0}")
                if layer0 not in limits:
                    raise Failure(f"{path}:{number}: layer {layer0} has no DC limit")
                start = shapes[layer0].holding(x0, y0) if layer0 in shapes else []
                end = shapes[layer0].holding(x1, y1) if layer0 in shapes else []
                both = [rect for rect in start if rect in end]
                if both:
                    width = max(across(rect, x1 - x0, y1 - y0) for rect in both)
                elif start and end:
                    width = min(max(across(rect, x1 - x0, y1 - y0) for rect in start),
                                max(across(rect, x1 - x0, y1 - y0) for rect in end))
                else:
                    raise Failure(f"{path}:{number}: {layer0} segment ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) "
                                  f"lies on no wire or pin of {net}")
                ratio = milliamps / width / limits[layer0]
                judge(layer0, ratio, f"{milliamps:.4g} mA over {width:g} um at ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue

            # Via between neighbouring metal layers
            if layer0 not in order or layer1 not in order or abs(order.index(layer0) - order.index(layer1)) != 2:
                raise Failure(f"{path}:{number}: no single cut layer between {layer0} and {layer1}")
            cut = order[(order.index(layer0) + order.index(layer1)) // 2]
            if cut not in limits:
                raise Failure(f"{path}:{number}: cut layer {cut} has no DC limit")
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            reach = math.dist((x0, y0), (x1, y1)) / 2 + 2.0
            best = None
            for site in vias.get(cut, []):
                distance = math.dist(middle, (site[0] / units, site[1] / units))
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, site)
            if best is None:
                raise Failure(f"{path}:{number}: no {cut} via of {net} near ({middle[0]:g}, {middle[1]:g})")
            site = best[1]
            via_current[(cut, site)] += milliamps
            via_sites[(cut, site)] = site

    if rows == 0:
        raise Failure(f"{path} holds no segment")

    # Share each via's current among its cuts
    for (cut, site), milliamps in via_current.items():
        x, y, cuts, name = site
        ratio = milliamps / cuts / limits[cut]
        judge(cut, ratio, f"{milliamps:.4g} mA over {cuts} cuts of {name} at ({x / units:g}, {y / units:g})")
    return rows, counts, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("currents", nargs="+", help="NET.current.csv files")
    args = parser.parse_args()

    try:
        layers, limits, lef_vias = read_technology(args.tech_lef)
        nets = [Path(path).name.removesuffix(".current.csv") for path in args.currents]
        for path, net in zip(args.currents, nets):
            if not path.endswith(".current.csv"):
                raise Failure(f"{path} is not a NET.current.csv file")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", read_text(args.layout), re.M)
        if not units:
            raise Failure(f"{args.layout} has no UNITS DISTANCE MICRONS")
        macros = read_macros(args.cell_lef, int(units.group(1)))
        units, wires, vias = read_def(args.layout, nets, layers, lef_vias, macros)
        print(f"em-check: limits from {Path(args.tech_lef).name}: "
              + ", ".join(f"{layer} {value:g}" for layer, value in limits.items()))

        failed = 0
        for path, net in zip(args.currents, nets):
            if not wires[net] and not vias[net]:
                raise Failure(f"net {net} has no special wiring in {args.layout}")
            shapes = {layer: Shapes(rects, units) for layer, rects in wires[net].items()}
            rows, counts, worst = check_net(path, net, layers, limits, shapes, vias[net], units)
            print(f"em-check: {net}: {rows} segments and vias read from {path}")
            for layer, _ in layers:
                if layer not in worst:
                    continue
                ratio, text = worst[layer]
                unit = "mA per cut" if dict(layers)[layer] == "CUT" else "mA/um"
                verdict = "pass" if ratio <= 1.0 else "FAIL"
                print(f"em-check: {net} {layer:<9} {verdict} worst {ratio:.3f} times the limit of "
                      f"{limits[layer]:g} {unit} over {counts[layer]} items, {text}")
                failed += ratio > 1.0
        if failed:
            print(f"em-check: FAIL {failed} net and layer pairs over their DC limit")
            return 1
        print("em-check: pass")
        return 0
    except Failure as error:
        print(f"em-check: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
