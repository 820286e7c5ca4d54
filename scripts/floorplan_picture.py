#!/usr/bin/env python3
"""Floorplan picture by unit"""

import argparse
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

PROGRAM = "floorplan_picture"

# Units named after the RTL hierarchy, the channels in their place
UNITS = [
    ("sample", "sample input", "#e69f00", r"u_sample_in\."),
    ("mixer", "mixers", "#cc79a7", r"g_mixer\[\d+\]\."),
    ("channel", None, None, None),
    ("voter", "voter and history mux", "#8c564b", r"u_(voter|history)\."),
    ("records", "records", "#d4b000", r"u_records\."),
    ("apb", "APB and crossings", "#7b3fa0", r"(u_(apb|cdc)\.|eco1_)"),
]
CHANNEL_COLORS = ["#0072b2", "#009e73", "#d55e00", "#56b4e9", "#117733"]

# Cells that the flow added
NEUTRAL = [
    ("clock", "clock tree buffers", "#3a3a3a", r"(clkbuf_|clock_align\d|clock_trunk\d)"),
    ("gates", "inferred clock gates, ties", "#6a6a00", r"clockgate\$_\d+(_\d+)?$"),
    ("repair", "repair buffers", "#a0a0a0",
     r"(rebuffer|fanout|hold|load_slew|input|output|port_buffer|max_cap|split|repeater|wire)\d+$"),
    ("physical", "fill and antenna cells", "#e6e6e6", r"(FILLER_|ANTENNA_|TAP_|PHY_)"),
]

# Synthesized logic without a hierarchical name
ANONYMOUS = r"(_\d+_|remap\d+)$"

NOTES = ["Unit counts include the unnamed synthesized cells,", "each given the unit of most of the cells it drives."]

CLOCK_COLORS = {"clk": "#000000", "pclk": "#e41a1c"}
BACKGROUND = "#ffffff"
TEXT = "#202020"
FONT = "DejaVu-Sans"
FONT_BOLD = "DejaVu-Sans-Bold"


class Failure(Exception):
    pass


def say(message):
    print(f"{PROGRAM}: {message}", flush=True)


def read_lefs(paths):
    """Size, class and output pins of every LEF macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"size": None, "class": "", "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
    missing = [name for name, master in masters.items() if master["size"] is None]
    if missing:
        raise Failure(f"no SIZE for {', '.join(missing)}")
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, components, block pins and the connections of every net."""
    design = {"components": {}, "pins": {}, "nets": []}
    section = None
    pin = None
    net = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)"
                           r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(int(word) for word in words if word.lstrip("-").isdigit())
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                found = component.match(line)
                if words[0] == "-" and not found:
                    raise Failure(f"unplaced or unread component: {line.strip()}")
                if found:
                    name, master, x, y, orient = found.groups()
                    design["components"][unescape(name)] = (master, int(x), int(y), orient)
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": unescape(words[1]), "layer": None, "special": "SPECIAL" in words}
                    design["pins"][pin["name"]] = pin
                if "LAYER" in words and pin["layer"] is None:
                    pin["layer"] = words[words.index("LAYER") + 1]
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words and "at" not in pin:
                        index = words.index(keyword)
                        pin["at"] = (int(words[index + 2]), int(words[index + 3]))
            elif section == "NETS":
                if words[0] == "-":
                    net = {"name": unescape(words[1]), "clock": False, "connections": [], "open": True}
                    design["nets"].append(net)
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net is None:
                    continue
                if net["open"]:
                    head = line.split("+", 1)[0]
                    for instance, terminal in connection.findall(head):
                        net["connections"].append((unescape(instance), terminal))
                    if "+" in line or ";" in line:
                        net["open"] = False
                if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                    net["clock"] = True
    for key in ("dbu", "die"):
        if key not in design:
            raise Failure(f"no {key} in {path}")
    return design


def unit_table(components):
    """Units with one row for each channel found."""
    channels = sorted({int(found.group(1)) for name in components
                       for found in [re.match(r"g_channel\[(\d+)\]\.", name)] if found})
    if channels != list(range(len(channels))) or len(channels) > len(CHANNEL_COLORS):
        raise Failure(f"channels found: {channels}")
    units = []
    for row in UNITS:
        if row[0] != "channel":
            units.append(row)
            continue
        for channel in channels:
            units.append((f"channel {channel}", f"channel {channel}", CHANNEL_COLORS[channel],
                          rf"g_channel\[{channel}\]\."))
    return units


def unit_of(name, units):
    for key, _, _, pattern in units:
        if re.match(pattern, name):
            return key
    raise Failure(f"{name} belongs to no unit")


def classify(components, masters, units):
    """Unit or flow class of every component, by name."""
    rules = [(key, re.compile(pattern)) for key, _, _, pattern in units + NEUTRAL]
    anonymous = re.compile(ANONYMOUS)
    classes = {}
    macros = {}
    unknown = []
    for name, (master, *_) in components.items():
        if master not in masters:
            raise Failure(f"no LEF macro {master} for {name}")
        if masters[master]["class"] == "BLOCK":
            bank = re.search(r"g_bank\[(\d+)\]", name)
            if not bank:
                raise Failure(f"macro {name} has no bank index")
            macros[int(bank.group(1))] = name
            continue
        for key, rule in rules:
            if rule.match(name):
                classes[name] = key
                break
        else:
            if anonymous.match(name):
                classes[name] = None
            else:
                unknown.append(name)
    if unknown:
        raise Failure(f"{len(unknown)} cells match no unit, for example {', '.join(unknown[:5])}")
    return classes, macros


def spread(label, open_cells, looks_at, units):
    """Give open cells the unit of most of the labelled cells they look at, nearest first."""
    watchers = defaultdict(set)
    for cell, others in looks_at.items():
        for other in others:
            watchers[other].add(cell)
    order = {key: index for index, (key, *_) in enumerate(units)}
    frontier = set(label)
    steps = 0
    while frontier:
        candidates = {cell for other in frontier for cell in watchers[other] if cell in open_cells}
        if not candidates:
            break
        steps += 1
        found = {}
        for cell in candidates:
            votes = Counter(label[other] for other in looks_at[cell] if other in label)
            found[cell] = min(votes, key=lambda key: (-votes[key], order[key]))
        label.update(found)
        open_cells.difference_update(found)
        frontier = set(found)
    return steps


def trace(classes, macros, design, masters, units, fanout_limit):
    """Unit of every unnamed cell, from the netlist.

    A cell first takes the unit of the registers and cells that it drives, since the logic
    of a unit mostly computes its own registers. Cells that drive no traced cell, such as
    output logic, then take the unit of their neighbours on nets of at most fanout_limit
    pins. Clock nets are left out. Repair buffers carry a unit through but keep their own
    colour.
    """
    components = design["components"]
    traced = set(classes) | set(macros.values())
    loads = defaultdict(list)
    neighbours = defaultdict(list)
    for net in design["nets"]:
        if net["clock"]:
            continue
        cells = [(instance, terminal) for instance, terminal in net["connections"] if instance in traced]
        drivers = [instance for instance, terminal in cells if terminal in masters[components[instance][0]]["outputs"]]
        sinks = [instance for instance, terminal in cells if instance not in drivers]
        for driver in drivers:
            loads[driver].extend(sinks)
        if 2 <= len(cells) <= fanout_limit:
            for instance, _ in cells:
                neighbours[instance].extend(other for other, _ in cells if other != instance)
    keys = {key for key, *_ in units}
    label = {name: key for name, key in classes.items() if key in keys}
    label.update((name, unit_of(name, units)) for name in macros.values())
    open_cells = {name for name, key in classes.items() if key is None or key == "repair"}
    forward = spread(label, open_cells, loads, units)
    by_load = sum(1 for name, key in classes.items() if key is None and name in label)
    sideways = spread(label, open_cells, neighbours, units)
    return label, (forward, by_load, sideways), open_cells


def clock_tree(components, masters, nets):
    """Driver of every clock tree node, and the clock that reaches it."""
    driver = {}
    drives = defaultdict(list)
    for net in nets:
        if not net["clock"]:
            continue
        sources = [(instance, terminal) for instance, terminal in net["connections"]
                   if instance == "PIN" or terminal in masters[components[instance][0]]["outputs"]]
        if len(sources) != 1:
            raise Failure(f"clock net {net['name']} has {len(sources)} drivers")
        source = sources[0][1] if sources[0][0] == "PIN" else sources[0][0]
        for instance, terminal in net["connections"]:
            if (instance, terminal) != sources[0] and instance != "PIN":
                driver[instance] = source
                drives[source].append(instance)
    nodes = {instance for instance in driver if instance in drives}
    domain = {}
    for root in CLOCK_COLORS:
        stack = [root]
        while stack:
            node = stack.pop()
            for sink in drives[node]:
                if sink in nodes and sink not in domain:
                    domain[sink] = root
                    stack.append(sink)
    lost = nodes - set(domain)
    if lost:
        raise Failure(f"{len(lost)} clock tree nodes reach no clock port, for example {sorted(lost)[:3]}")
    return {node: (driver[node], domain[node]) for node in nodes}


def tint(color, amount):
    red, green, blue = (int(color[index:index + 2], 16) for index in (1, 3, 5))
    mix = [round(value + (255 - value) * amount) for value in (red, green, blue)]
    return "#" + "".join(f"{value:02x}" for value in mix)


def pin_groups(pins, die):
    """Signal pins by die edge, with their names folded by prefix."""
    edges = defaultdict(list)
    for pin in pins.values():
        if pin["special"] or "at" not in pin:
            continue
        x, y = pin["at"]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edges[min(distance, key=distance.get)].append(pin)
    labels = {}
    for edge, members in edges.items():
        bases = sorted({re.sub(r"\[\d+\]$", "", pin["name"]) for pin in members})
        prefixes = Counter(base.split("_")[0] for base in bases if "_" in base)
        names = []
        for base in bases:
            prefix = base.split("_")[0]
            if "_" in base and prefixes[prefix] >= 3:
                base = f"{prefix}_*"
            if base not in names:
                names.append(base)
        labels[edge] = f"{len(members)} pins: {', '.join(names)}"
    return edges, labels


def quote(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


def draw(arguments, design, masters, units, classes, label, macros, tree, counts):
    dbu = design["dbu"]
    die = design["die"]
    width_um = (die[2] - die[0]) / dbu
    height_um = (die[3] - die[1]) / dbu
    scale = arguments.width / width_um
    margin = 34
    panel = 330
    die_width = round(width_um * scale)
    die_height = round(height_um * scale)
    image_width = margin + die_width + margin + panel
    image_height = max(margin + die_height + 56, 640)
    colors = {key: color for key, _, color, _ in units + NEUTRAL}
    channels = {int(key.split()[1]): color for key, _, color, _ in units if key.startswith("channel")}

    def point(x, y):
        return (margin + (x - die[0]) / dbu * scale, margin + (die[3] - y) / dbu * scale)

    def box(name):
        master, x, y, orient = design["components"][name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, top = point(x, y + height * dbu)
        return left, top, left + width * scale, top + height * scale

    def centre(name):
        left, top, right, bottom = box(name)
        return (left + right) / 2, (top + bottom) / 2

    out = [f"viewbox 0 0 {image_width} {image_height}", f"fill {BACKGROUND}",
           f"rectangle 0,0 {image_width},{image_height}", "stroke-antialias 0", "stroke none"]

    # Cells, fill first
    # Cells are snapped to whole pixels, because a row is under two pixels high and rows drawn
    # at fractions of a pixel leave white lines between them.
    layers = defaultdict(list)
    for name, key in classes.items():
        color = colors[key] if key in ("clock", "gates", "repair", "physical") else colors[label[name]]
        layers[0 if key == "physical" else 2 if key in ("clock", "gates") else 1].append((color, box(name)))
    for layer in sorted(layers):
        current = None
        for color, (left, top, right, bottom) in sorted(layers[layer], key=lambda item: item[0]):
            if color != current:
                out.append(f"fill {color}")
                current = color
            left, top = round(left), round(top)
            right, bottom = max(round(right) - 1, left), max(round(bottom) - 1, top)
            out.append(f"rectangle {left},{top} {right},{bottom}")

    # Macros with bank and channel
    out.append("stroke-antialias 1")
    for bank, name in sorted(macros.items()):
        left, top, right, bottom = box(name)
        channel = bank // 2
        out += [f"fill {tint(channels[channel], 0.72)}", f"stroke {channels[channel]}", "stroke-width 2",
                f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}", "stroke none", f"fill {TEXT}",
                f"font {FONT_BOLD}", "font-size 15", "text-align center",
                f"text {(left + right) / 2:.1f},{(top + bottom) / 2 - 3:.1f} {quote(f'bank {bank}')}",
                f"font {FONT}", "font-size 13",
                f"text {(left + right) / 2:.1f},{(top + bottom) / 2 + 13:.1f} {quote(f'channel {channel}')}"]

    # Clock tree, a line from each node to its driver
    # Leaf nodes, which drive only registers and macros, are drawn thin and faint, so that the
    # upper levels stay readable over the cells.
    pins = design["pins"]
    inner = {source for source, _ in tree.values()}
    out.append("fill none")
    for root in CLOCK_COLORS:
        for leaf in (True, False):
            out += [f"stroke {CLOCK_COLORS[root]}", f"stroke-width {1 if leaf else 1.5}",
                    f"stroke-opacity {0.5 if leaf else 1}"]
            for node, (source, domain) in sorted(tree.items()):
                if domain != root or (node not in inner) != leaf:
                    continue
                x0, y0 = centre(node)
                x1, y1 = point(*pins[source]["at"]) if source in pins else centre(source)
                out.append(f"line {x1:.1f},{y1:.1f} {x0:.1f},{y0:.1f}")
    out += ["stroke-opacity 1", "stroke none"]

    # Die outline and block pins
    left, top = point(die[0], die[3])
    right, bottom = point(die[2], die[1])
    out += ["stroke #606060", "stroke-width 1", "fill none", f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"]
    edges, edge_labels = pin_groups(pins, die)
    out.append("stroke #000000")
    for edge, members in edges.items():
        for pin in members:
            x, y = point(*pin["at"])
            dx, dy = {"west": (-6, 0), "east": (6, 0), "north": (0, -6), "south": (0, 6)}[edge]
            out.append(f"line {x:.1f},{y:.1f} {x + dx:.1f},{y + dy:.1f}")
    out += ["stroke none", f"fill {TEXT}", f"font {FONT}", "font-size 12"]
    for edge, text in edge_labels.items():
        xs = [point(*pin["at"])[0] for pin in edges[edge]]
        ys = [point(*pin["at"])[1] for pin in edges[edge]]
        if edge == "north":
            out += ["text-align left", f"text {min(xs):.1f},{top - 12:.1f} {quote(text)}"]
        elif edge == "south":
            out += ["text-align left", f"text {min(xs):.1f},{bottom + 22:.1f} {quote(text)}"]
        else:
            x = left - 12 if edge == "west" else right + 21
            y = (min(ys) + max(ys)) / 2
            out += ["push graphic-context", f"translate {x:.1f},{y:.1f}", "rotate -90", "text-align center",
                    f"text 0,0 {quote(text)}", "pop graphic-context"]

    # Scale bar
    bar = 500
    y = bottom + 26
    out += ["stroke #000000", "stroke-width 2", f"line {left:.1f},{y:.1f} {left + bar * scale:.1f},{y:.1f}",
            "stroke none", "text-align left", f"text {left + bar * scale + 8:.1f},{y + 4:.1f} '{bar} um'"]

    # Legend
    logic = sum(counts[key] for key, *_ in units)
    x = right + margin + 14
    y = margin + 4
    out += [f"font {FONT_BOLD}", "font-size 15", f"text {x},{y + 8} {quote(arguments.title)}",
            f"font {FONT}", "font-size 12", "fill #505050",
            f"text {x},{y + 26} {quote(f'{logic:,} logic cells and {len(macros)} SRAM macros')}"]
    y += 48
    out += [f"font {FONT_BOLD}", "font-size 13", f"fill {TEXT}", f"text {x},{y} 'Units (cells)'", f"font {FONT}"]
    for key, name, color, _ in units:
        y += 19
        out += [f"fill {color}", "stroke #404040", "stroke-width 1", f"rectangle {x},{y - 10} {x + 18},{y + 2}",
                "stroke none", f"fill {TEXT}", f"text {x + 26},{y} {quote(name)}",
                "text-align right", f"text {x + panel - 40},{y} '{counts[key]:,}'", "text-align left"]
    y += 28
    out += [f"font {FONT_BOLD}", f"text {x},{y} 'Added by the flow'", f"font {FONT}"]
    for key, name, color, _ in NEUTRAL:
        y += 19
        out += [f"fill {color}", "stroke #404040", "stroke-width 1", f"rectangle {x},{y - 10} {x + 18},{y + 2}",
                "stroke none", f"fill {TEXT}", f"text {x + 26},{y} {quote(name)}",
                "text-align right", f"text {x + panel - 40},{y} '{counts[key]:,}'", "text-align left"]
    y += 28
    out += [f"font {FONT_BOLD}", f"text {x},{y} 'Clock tree, each node to its driver'", f"font {FONT}"]
    for root, color in CLOCK_COLORS.items():
        for leaf in (False, True):
            y += 19
            nodes = sum(1 for node, (_, domain) in tree.items() if domain == root and (node not in inner) == leaf)
            kind = "leaf buffers" if leaf else "upper levels and gates"
            out += [f"stroke {color}", f"stroke-width {1 if leaf else 1.5}", f"stroke-opacity {0.5 if leaf else 1}",
                    f"line {x},{y - 4} {x + 18},{y - 4}", "stroke-opacity 1", "stroke none",
                    f"fill {TEXT}", f"text {x + 26},{y} {quote(f'{root} {kind}')}",
                    "text-align right", f"text {x + panel - 40},{y} '{nodes:,}'", "text-align left"]
    y += 28
    out += [f"font {FONT_BOLD}", f"text {x},{y} 'SRAM macros'", f"font {FONT}"]
    for channel, color in sorted(channels.items()):
        y += 19
        banks = [bank for bank in sorted(macros) if bank // 2 == channel]
        out += [f"fill {tint(color, 0.72)}", f"stroke {color}", "stroke-width 2",
                f"rectangle {x},{y - 10} {x + 18},{y + 2}", "stroke none", f"fill {TEXT}",
                f"text {x + 26},{y} {quote(f'banks {banks[0]} and {banks[-1]}: history of channel {channel}')}"]
    y += 28
    out += ["font-size 11", "fill #505050"]
    for line in NOTES + arguments.note:
        out.append(f"text {x},{y} {quote(line)}")
        y += 15
    return image_width, image_height, "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1000, help="die width in pixels")
    parser.add_argument("--colors", type=int, default=64)
    parser.add_argument("--fanout-limit", type=int, default=24)
    parser.add_argument("--title", default="Floorplan by unit")
    parser.add_argument("--note", action="append", default=[])
    arguments = parser.parse_args()
    convert = shutil.which("convert")
    if convert is None:
        raise Failure("ImageMagick's convert is not on PATH")

    masters = read_lefs(arguments.lef)
    say(f"read {len(masters)} LEF macros")
    design = read_def(arguments.def_path)
    say(f"read {len(design['components']):,} components, {len(design['pins'])} pins and "
        f"{len(design['nets']):,} nets from {arguments.def_path}")

    # Sort the cells into units
    units = unit_table(design["components"])
    classes, macros = classify(design["components"], masters, units)
    if sorted(macros) != list(range(len(macros))) or not macros:
        raise Failure(f"banks found: {sorted(macros)}")
    named = Counter(classes.values())
    say(f"{len(macros)} macros, {sum(named[key] for key, *_ in units):,} cells named by unit, "
        f"{named[None]:,} unnamed")
    fanout_limit = arguments.fanout_limit
    label, (forward, by_load, sideways), left = trace(classes, macros, design, masters, units, fanout_limit)
    unnamed_left = [name for name in left if classes[name] is None]
    if unnamed_left:
        raise Failure(f"{len(unnamed_left)} unnamed cells reach no unit, for example {sorted(unnamed_left)[:5]}")
    say(f"traced {by_load:,} unnamed cells by their loads in {forward} steps and "
        f"{named[None] - by_load:,} by their neighbours in {sideways} steps")
    counts = Counter()
    traced = Counter()
    for name, key in classes.items():
        if key is None:
            counts[label[name]] += 1
            traced[label[name]] += 1
        else:
            counts[key] += 1

    # Trace the clock tree
    tree = clock_tree(design["components"], masters, design["nets"])
    for root in CLOCK_COLORS:
        say(f"{root} tree: {sum(1 for _, domain in tree.values() if domain == root)} nodes")

    # Draw and reduce the colours
    width, height, script = draw(arguments, design, masters, units, classes, label, macros, tree, counts)
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    say(f"drawing {width} x {height} pixels, {script.count(chr(10)):,} drawing commands")
    subprocess.run([convert, "-size", f"{width}x{height}", "mvg:-", "+dither", "-colors", str(arguments.colors),
                    "-strip", f"png8:{output}"], input=script.encode(), check=True)
    say(f"wrote {output} ({output.stat().st_size:,} bytes)")

    # Report the counts
    print(f"{'class':26} {'cells':>8} {'traced':>8}")
    for key, name, *_ in units + NEUTRAL:
        print(f"{name:26} {counts[key]:8,} {traced[key]:8,}")
    print(f"{'SRAM macros':26} {len(macros):8,}")
    print(f"{'total':26} {len(classes) + len(macros):8,} {sum(traced.values()):8,}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"{PROGRAM}: {failure}")
