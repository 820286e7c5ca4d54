#!/usr/bin/env python3
"""Power breakdown of a routed level"""

import argparse
import json
import math
import re
import statistics
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.0005
ANONYMOUS = re.compile(r"_\d+_")
PREFIX = re.compile(r"clkbuf|eco\d+|[A-Za-z]+(?:_[A-Za-z]+)*")
REPAIR = {"rebuffer", "split", "fanout", "load_slew", "max_cap", "wire", "hold"}
PORT_BUFFERS = {"input", "output", "port_buffer"}
PREFIX_NAMES = {
    "clkbuf": "clock tree",
    "clock_trunk": "clock trunk",
    "clock_align": "read register clock alignment",
    "rebuffer": "timing repair",
    "split": "timing repair",
    "fanout": "fanout repair",
    "load_slew": "slew repair",
    "max_cap": "capacitance repair",
    "wire": "wire length repair",
    "hold": "hold repair",
    "input": "input port buffers",
    "output": "output port buffers",
    "port_buffer": "port buffers beside the pins",
    "FILLER": "fill",
    "ANTENNA": "antenna diodes",
}
SYNTHESIZED = "synthesized logic"
SHARED_UNITS = "shared by several units"
SHARED_SUBUNITS = "shared by its sub-units"
OWN = "own registers and cells"
PORTS = "ports"


class Failure(Exception):
    pass


def log(text):
    print(f"power-breakdown: {text}", flush=True)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def read_liberty(paths):
    """Pins of each cell, and whether it holds state or gates a clock."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for token in re.finditer(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;', text):
            if token.group(1):
                depth += 1
                kind, name = token.group(1), token.group(2).strip()
                if kind == "cell":
                    cell = cells.setdefault(name, {"inputs": set(), "outputs": set(), "clocks": set(),
                                                   "function": {}, "state": False, "memory": False, "gate": False})
                    cell_depth = depth
                elif cell is not None and depth == cell_depth + 1:
                    if kind in ("pin", "bus"):
                        pin = name
                        pin_depth = depth
                    elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                        cell["state"] = True
                    elif kind == "memory":
                        cell["memory"] = True
            elif token.group(0) == "{":
                depth += 1
            elif token.group(0) == "}":
                if depth == pin_depth:
                    pin = None
                    pin_depth = -1
                if depth == cell_depth:
                    cell = None
                    cell_depth = -1
                depth -= 1
            elif cell is not None:
                key, value = token.group(3), token.group(4).strip()
                if depth == cell_depth and key == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif pin is not None and depth == pin_depth:
                    if key == "direction" and value in ("input", "output"):
                        cell[value + "s"].add(pin)
                    elif key == "clock" and value == "true":
                        cell["clocks"].add(pin)
                    elif key == "function":
                        cell["function"][pin] = re.sub(r"[\s()]", "", value)
        if depth != 0:
            raise Failure(f"unbalanced braces in {path}")
    if not cells:
        raise Failure("no cell in the Liberty files given")
    return cells


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|\[\s*(\d+)\s*\]|(\S)")


def net_bits(expression, where):
    """Nets of a connection, bit by bit, with None for a constant."""
    items = [match.groups() for match in TOKEN.finditer(expression)]
    if items and items[0][4] == "{":
        if items[-1][4] != "}":
            raise Failure(f"unparsed connection of {where}: {expression[:80]}")
        items = items[1:-1]
    bits = []
    name = None
    for escaped, word, constant, index, other in items + [(None, None, None, None, ",")]:
        if (escaped or word or constant) and name is None:
            name = constant and "" or escaped or word
        elif index is not None and name:
            name = f"{name}[{index}]"
        elif other == "," and name is not None:
            bits.append(name or None)
            name = None
        else:
            raise Failure(f"unparsed connection of {where}: {expression[:80]}")
    return bits


def read_netlist(path, cells):
    """Port bits, and the master and pin connections of each instance."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules, expected one flat module")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise Failure(f"unparsed statement in {path}: {statement[:120]}")
        master, name, connections = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
        if master not in cells:
            raise Failure(f"cell {master} of {name} is in no Liberty file given")
        if name in instances:
            raise Failure(f"instance {name} stands twice in {path}")
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+)*)\)", connections):
            bits = net_bits(connection.group(2), name)
            if bits:
                pins[connection.group(1)] = bits
        instances[name] = (master, pins)
    if not instances:
        raise Failure(f"{path} holds no instance")
    return ports, instances


def read_report(path):
    """Internal, switching and leakage power of each instance, in mW."""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path} does not begin with the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            raise Failure(f"{path} line {number} cannot be read: {line[:100]}")
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            raise Failure(f"{path} line {number} holds a figure that is not a number: {line[:100]}")
        if not all(map(math.isfinite, (internal, switching, leakage, total))):
            raise Failure(f"{path} line {number} holds a figure that is not finite: {line[:100]}")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise Failure(f"{path} line {number}: the total is not the sum of its parts: {line[:100]}")
        if fields[0] in rows:
            raise Failure(f"{path} line {number}: instance {fields[0]} stands twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_figures(path):
    """Level, status and figures of sign-off's power check."""
    try:
        report = json.loads(read_text(path))
        check = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in check["figures"].items()}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} holds no power check with its figures ({error})")
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise Failure(f"{path} gives no power_mw")
    return report.get("name"), check.get("status"), figures


def read_config(path):
    """Macros of the configuration and the power that it adds to each, in mW."""
    macros = set()
    adders = {}
    pending = [Path(path)]
    while pending:
        config = pending.pop()
        try:
            data = tomllib.loads(read_text(config))
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"cannot read {config}: {error}")
        included = data.get("include", [])
        pending += [Path(name) for name in ([included] if isinstance(included, str) else included)]
        macros |= {entry["name"] for entry in data.get("macro", [])}
        for macro, value in data.get("power", {}).get("macro_mw", {}).items():
            adders[macro] = adders.get(macro, 0.0) + float(value)
    return macros, adders


def unit_of(name):
    """Unit and sub-unit of an instance in the design's hierarchy, else None."""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    depth = next((index for index, part in enumerate(parts[:-1]) if part.startswith("u_")), len(parts) - 2)
    rest = parts[depth + 1:-1]
    end = next((index for index, part in enumerate(rest) if part.startswith("u_")), len(rest) - 1)
    return ".".join(parts[:depth + 1]), ".".join(rest[:end + 1]) or OWN


def prefix_of(name):
    match = PREFIX.match(name)
    return match.group(0) if match else name


def passes_input(cell):
    """The input of a buffer or inverter, else None."""
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    source = next(iter(cell["inputs"]))
    function = cell["function"].get(next(iter(cell["outputs"])), "")
    return source if function in (source, f"!{source}", f"{source}'") else None


class Sums:
    def __init__(self):
        self.cells = 0
        self.parts = [0.0, 0.0, 0.0]
        self.added = 0.0

    def add(self, internal=0.0, switching=0.0, leakage=0.0, added=0.0, cells=1):
        self.cells += cells
        self.added += added
        for index, value in enumerate((internal, switching, leakage)):
            self.parts[index] += value

    def merge(self, *others):
        for other in others:
            self.add(*other.parts, added=other.added, cells=other.cells)
        return self

    def total(self):
        return sum(self.parts) + self.added


def figure(value, width=9):
    return f"{round(value, 3) + 0.0:{width}.3f}"


def percent(value, whole, digits=2):
    share = round(100.0 * value / whole, digits) + 0.0 if whole else 0.0
    return f"{share:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="sign-off's output folder")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    args = parser.parse_args()
    try:
        return breakdown(args)
    except Failure as error:
        log(f"FAIL {error}")
        return 1


def breakdown(args):
    out = Path(args.out)

    # Read sign-off's reports
    report_path = out / "power" / "instances.tsv"
    log(f"{args.level}: reading {report_path}")
    rows = read_report(report_path)
    level, status, figures = read_figures(out / "report.json")
    if level != args.level:
        raise Failure(f"{out / 'report.json'} is sign-off's run of {level}, not of {args.level}")
    if status != "pass":
        log(f"note: sign-off's power check ended '{status}'")
    macros, adders = read_config(args.config)
    log(f"{len(rows)} instances in the report, sign-off's total {figures['power_mw']:.3f} mW")

    # Read the Liberty and the netlist
    log(f"reading {' '.join(Path(path).name for path in args.liberty)}")
    cells = read_liberty(args.liberty)
    log(f"reading {args.netlist}")
    ports, instances = read_netlist(args.netlist, cells)
    log(f"{len(instances)} instances and {len(ports)} port bits in the netlist")

    # Match the report with the netlist
    for name, (master, _) in instances.items():
        if name not in rows:
            raise Failure(f"instance {name} of the netlist is not in the report")
        if rows[name][0] != master:
            raise Failure(f"instance {name} is a {master} in the netlist and a {rows[name][0]} in the report")
    physical = {name for name in rows if name not in instances}
    for name in physical:
        master = rows[name][0]
        if master not in cells or cells[master]["outputs"]:
            raise Failure(f"instance {name} ({master}) of the report is not in the netlist")
    for macro in adders:
        if macro not in macros:
            raise Failure(f"the configuration adds power to {macro}, which it does not name as a macro")

    # Index drivers and loads
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            for net in filter(None, bits):
                if pin in cells[master]["outputs"]:
                    if net in drivers:
                        raise Failure(f"net {net} has two drivers")
                    drivers[net] = name
                else:
                    loads[net].append(name)
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = None

    # Trace each clock pin back to its port
    # A clock pin that a tie cell holds, such as a macro's test clock, is no clock.
    clock_cells = {}
    flop_clocks = {}
    for name, (master, pins) in instances.items():
        cell = cells[master]
        if cell["gate"]:
            continue
        for clock_pin in sorted(cell["clocks"]):
            path = []
            gate = None
            net = pins.get(clock_pin, [None])[0]
            while drivers.get(net) is not None and len(path) < 256:
                source = drivers[net]
                source_master, source_pins = instances[source]
                source_cell = cells[source_master]
                if not source_cell["inputs"]:
                    break
                if source_cell["gate"]:
                    gate = gate or source
                    pin = next(iter(source_cell["clocks"]))
                else:
                    pin = passes_input(source_cell)
                    if pin is None:
                        raise Failure(f"the clock of {name} passes through {source} ({source_master}), "
                                      "which is no buffer, inverter or clock gate")
                path.append(source)
                net = source_pins[pin][0]
            if drivers.get(net) is not None:
                continue
            if net not in ports:
                raise Failure(f"the clock pin {clock_pin} of {name} leads to no clock port")
            for source in path:
                clock_cells[source] = net
            flop_clocks[name] = (net, gate)

    # Sort the instances into groups
    groups = {}
    for name, (master, *_) in rows.items():
        cell = cells.get(master)
        prefix = prefix_of(name)
        if name in physical:
            groups[name] = "physical"
        elif master in macros or cell["memory"]:
            groups[name] = "macro"
        elif cell["gate"]:
            groups[name] = "gate"
        elif name in clock_cells:
            groups[name] = "clock"
        elif cell["state"]:
            groups[name] = "flop"
        elif not ANONYMOUS.fullmatch(name) and unit_of(name) is None and prefix in REPAIR:
            groups[name] = "repair"
        elif not ANONYMOUS.fullmatch(name) and unit_of(name) is None and prefix in PORT_BUFFERS:
            groups[name] = "port"
        else:
            groups[name] = "logic"
    for name, (master, _) in instances.items():
        if groups[name] in ("flop", "macro") and not cells[master]["clocks"]:
            raise Failure(f"{name} ({master}) holds state but has no clock pin")

    # Trace the synthesized logic forward to the units that it feeds
    def transparent(name):
        return groups[name] not in ("flop", "macro", "gate", "clock") and unit_of(name) is None

    def sink(name):
        found = unit_of(name)
        return found if found else (prefix_of(name), OWN)

    reached = {}
    for start in instances:
        if start in reached or not transparent(start):
            continue
        stack = [(start, False)]
        while stack:
            name, finished = stack.pop()
            master, pins = instances[name]
            outputs = [net for pin, bits in pins.items() if pin in cells[master]["outputs"] for net in filter(None, bits)]
            if finished:
                found = set()
                for net in outputs:
                    if ports.get(net) == "output":
                        found.add((PORTS, OWN))
                    for load in loads[net]:
                        found |= reached[load] if transparent(load) else {sink(load)}
                reached[name] = frozenset(found)
                continue
            if name in reached:
                continue
            reached[name] = frozenset()
            stack.append((name, True))
            stack += [(load, False) for net in outputs for load in loads[net] if transparent(load) and load not in reached]

    def unit_row(name):
        """Unit and sub-unit of an instance in the unit table."""
        if name in physical:
            return prefix_of(name), OWN
        found = unit_of(name)
        if found:
            return found
        if not ANONYMOUS.fullmatch(name):
            return prefix_of(name), OWN
        labels = reached.get(name, frozenset())
        if len(labels) == 1:
            return next(iter(labels))
        if len({unit for unit, _ in labels}) == 1:
            return next(iter(labels))[0], SHARED_SUBUNITS
        return SYNTHESIZED, SHARED_UNITS if labels else "driving nothing"

    # Sum by group and by unit
    by_group = defaultdict(Sums)
    by_unit = defaultdict(lambda: defaultdict(Sums))
    flops_by_clock = defaultdict(list)
    for name, (master, internal, switching, leakage) in rows.items():
        group = groups[name]
        key = group
        if group == "clock":
            key = f"clock {clock_cells[name]}"
        elif group == "flop":
            key = "flop quiet" if switching == 0.0 else "flop toggled"
            flops_by_clock[flop_clocks.get(name, ("none", None))].append((internal, switching))
        by_group[key].add(internal, switching, leakage)
        column = {"gate": "clock", "repair": "logic", "port": "logic", "physical": "logic"}.get(group, group)
        by_unit[unit_row(name)][column].add(internal, switching, leakage)
        if master in adders:
            by_group["macro added"].add(added=adders[master], cells=0)
            by_unit[unit_row(name)]["macro"].add(added=adders[master], cells=0)
    grand = sum(sums.total() for sums in by_group.values())

    # Power by group
    def part(*keys):
        return Sums().merge(*(by_group[key] for key in keys if key in by_group))

    roots = sorted(set(clock_cells.values()))
    repair = sorted({prefix_of(name) for name, group in groups.items() if group == "repair"})
    added = ", ".join(f"{value:g} mW on each {macro}" for macro, value in sorted(adders.items()))
    flops = part("flop quiet", "flop toggled")
    clock = part("gate", *(f"clock {root}" for root in roots))
    logic = part("logic", "repair", "port", "physical")
    macro = part("macro", "macro added")
    table = [
        ("Flops", flops),
        ("  output never toggled", part("flop quiet")),
        ("  output toggled", part("flop toggled")),
        ("Clock tree", clock),
        *((f"  buffers and inverters, {root}", part(f"clock {root}")) for root in roots),
        ("  clock gates", part("gate")),
        ("Logic and buffers", logic),
        ("  logic", part("logic")),
        (f"  repair buffers ({', '.join(repair) or 'none'})", part("repair")),
        ("  port buffers", part("port")),
        ("  fill and antenna cells", part("physical")),
        ("Macros", macro),
        ("  in the report", part("macro")),
        (f"  added by the configuration ({added or 'none'})", part("macro added")),
        ("Total", part(*by_group)),
    ]
    width = max(len(label) for label, _ in table)
    print()
    print(f"{args.level}, power by group, mW")
    print(f"  {'':<{width}} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share, %':>9}")
    for label, sums in table:
        if sums.added and not any(sums.parts):
            parts = " ".join(f"{'-':>9}" for _ in range(4))
        else:
            parts = f"{sums.cells:7d} " + " ".join(figure(value) for value in sums.parts)
        print(f"  {label:<{width}} {parts} {figure(sums.total())} {percent(sums.total(), grand):>9}")

    # Clock pins of the flops
    # A flop whose output never toggled spends its internal power on its clock pin, with
    # a little on data and scan inputs that changed without changing it.
    print()
    print("Flop clock pins: the report gives each instance's power, not each pin's, so it does not")
    print("say how much of a flop's internal power is its clock pin's. The flops whose outputs never")
    print("toggled give an estimate: each flop is counted at most at the median internal power of")
    print("such flops on its own clock and clock gate.")
    print(f"  {'clock':<8} {'clock gate':<40} {'flops':>6} {'quiet':>6} {'median, uW':>11} {'internal, mW':>13}")
    estimate = 0.0
    left_out = Sums()
    for (root, gate), members in sorted(flops_by_clock.items(), key=lambda item: (item[0][0], item[0][1] or "")):
        internals = [internal for internal, _ in members]
        quiet = [internal for internal, switching in members if switching == 0.0]
        median = statistics.median(quiet) if quiet else None
        if median is None:
            left_out.add(sum(internals), cells=len(members))
        else:
            estimate += sum(min(internal, median) for internal in internals)
        shown = f"{1e3 * median:11.3f}" if median is not None else f"{'none':>11}"
        print(f"  {root:<8} {gate or 'none':<40} {len(members):6d} {len(quiet):6d} {shown} {figure(sum(internals), 13)}")
    internal = flops.parts[0]
    print(f"  estimated clock pin power of the flops: {estimate:.3f} mW, {percent(estimate, internal, 1)}% of their "
          f"internal power and {percent(estimate, grand, 1)}% of the total")
    if left_out.cells:
        print(f"  left out: {left_out.cells} flops under gates with no quiet flop, {left_out.parts[0]:.3f} mW internal")
    print(f"  clock tree and estimated flop clock pins: {clock.total() + estimate:.3f} mW, "
          f"{percent(clock.total() + estimate, grand, 1)}% of the total")
    print(f"  clock tree and all of the flops: {clock.total() + flops.total():.3f} mW, "
          f"{percent(clock.total() + flops.total(), grand, 1)}% of the total")

    # Sign-off's own groups
    print()
    print("Sign-off's groups against these groups, mW")
    for name, sums in (("sequential_power_mw", flops), ("clock_power_mw", clock),
                       ("combinational_power_mw", logic), ("macro_power_mw", macro)):
        given = figure(figures[name]) if isinstance(figures.get(name), (int, float)) else f"{'not given':>9}"
        print(f"  {name:<24} {given}  here {figure(sums.total())}")

    # Power by unit
    columns = ("flop", "clock", "logic", "macro")
    keys_of = defaultdict(list)
    for unit, sub in by_unit:
        keys_of[unit].append((unit, sub))

    def label_of(unit):
        if unit in PREFIX_NAMES:
            return f"{unit} ({PREFIX_NAMES[unit]})"
        if re.fullmatch(r"eco\d+", unit):
            return f"{unit} (functional ECO cells)"
        if unit == PORTS:
            return "logic driving only ports"
        return unit

    named = {unit_of(name)[0] for name in rows if unit_of(name)}
    design = sorted(unit for unit in keys_of if unit in named)
    flow = sorted(unit for unit in keys_of if unit not in design and unit != SYNTHESIZED)
    units = [(unit, keys_of[unit]) for unit in design]
    units += [(f"{SYNTHESIZED}, {sub}", [(SYNTHESIZED, sub)]) for _, sub in sorted(keys_of[SYNTHESIZED])]
    units += [(label_of(unit), keys_of[unit]) for unit in flow]
    units.append(("Total", list(by_unit)))

    # Sub-units, each summed over the instances of its unit
    subunits = defaultdict(list)
    for unit in design:
        for key in keys_of[unit]:
            subunits[re.sub(r"\[\d+\]", "[*]", unit), re.sub(r"\[\d+\]", "[*]", key[1])].append(key)
    several = {unit for unit, _ in subunits if sum(name == unit for name, _ in subunits) > 1}
    inner = [(f"{unit}: {sub}", keys) for (unit, sub), keys in sorted(subunits.items()) if unit in several]

    for title, lines in ((f"{args.level}, power by unit, mW", units),
                         (f"{args.level}, power by sub-unit, summed over the instances of each unit, mW", inner)):
        width = max(len(label) for label, _ in lines)
        print()
        print(title)
        print(f"  {'':<{width}} {'cells':>7} {'flops':>9} {'clock':>9} {'logic':>9} {'macros':>9} {'total':>9} {'share, %':>9}")
        for label, keys in lines:
            sums = {column: Sums().merge(*(by_unit[key][column] for key in keys)) for column in columns}
            value = sum(item.total() for item in sums.values())
            print(f"  {label:<{width}} {sum(item.cells for item in sums.values()):7d} "
                  + " ".join(figure(sums[column].total()) for column in columns)
                  + f" {figure(value)} {percent(value, grand):>9}")

    # Compare with sign-off's total
    print()
    if abs(grand - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the instances and added macro power sum to {grand:.4f} mW, "
                      f"and sign-off reports {figures['power_mw']:.4f} mW")
    log(f"pass, the {len(rows)} instances and added macro power sum to {grand:.3f} mW, "
        f"sign-off's total {figures['power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
