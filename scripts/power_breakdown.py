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
    "clockgate": "tie cells left by the inferred clock gates",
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
RTL_GATE = "u_gate.u_cell"
ACTIVITY_FILE = "activity/activity.tcl"
ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}')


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


class Level:
    """Reports, netlist and sums of one level's sign-off run."""

    def __init__(self, name, out):
        self.name = name
        self.out = Path(out)


def analyse(name, out, netlist, config, liberty):
    level = Level(name, out)

    # Read sign-off's reports
    report_path = level.out / "power" / "instances.tsv"
    log(f"{name}: reading {report_path}")
    rows = read_report(report_path)
    reported, status, figures = read_figures(level.out / "report.json")
    if reported != name:
        raise Failure(f"{level.out / 'report.json'} is sign-off's run of {reported}, not of {name}")
    if status != "pass":
        log(f"note: sign-off's power check ended '{status}'")
    macros, adders = read_config(config)
    log(f"{len(rows)} instances in the report, sign-off's total {figures['power_mw']:.3f} mW")

    # Read the Liberty and the netlist
    cells = liberty()
    log(f"reading {netlist}")
    ports, instances = read_netlist(netlist, cells)
    log(f"{len(instances)} instances and {len(ports)} port bits in the netlist")

    # Match the report with the netlist
    for instance, (master, _) in instances.items():
        if instance not in rows:
            raise Failure(f"instance {instance} of the netlist is not in the report")
        if rows[instance][0] != master:
            raise Failure(f"instance {instance} is a {master} in the netlist and a {rows[instance][0]} in the report")
    physical = {instance for instance in rows if instance not in instances}
    for instance in physical:
        master = rows[instance][0]
        if master not in cells or cells[master]["outputs"]:
            raise Failure(f"instance {instance} ({master}) of the report is not in the netlist")
    for macro in adders:
        if macro not in macros:
            raise Failure(f"the configuration adds power to {macro}, which it does not name as a macro")

    # Index drivers and loads
    drivers = {}
    loads = defaultdict(list)
    for instance, (master, pins) in instances.items():
        for pin, bits in pins.items():
            for net in filter(None, bits):
                if pin in cells[master]["outputs"]:
                    if net in drivers:
                        raise Failure(f"net {net} has two drivers")
                    drivers[net] = instance
                else:
                    loads[net].append(instance)
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = None

    # Trace each clock pin back to its port
    # A clock pin that a tie cell holds, such as a macro's test clock, is no clock.
    clock_cells = {}
    flop_clocks = {}
    gate_above = {}
    for instance, (master, pins) in instances.items():
        cell = cells[master]
        if cell["gate"]:
            continue
        for clock_pin in sorted(cell["clocks"]):
            path = []
            gates = []
            net = pins.get(clock_pin, [None])[0]
            while drivers.get(net) is not None and len(path) < 256:
                source = drivers[net]
                source_master, source_pins = instances[source]
                source_cell = cells[source_master]
                if not source_cell["inputs"]:
                    break
                if source_cell["gate"]:
                    gates.append(source)
                    pin = next(iter(source_cell["clocks"]))
                else:
                    pin = passes_input(source_cell)
                    if pin is None:
                        raise Failure(f"the clock of {instance} passes through {source} ({source_master}), "
                                      "which is no buffer, inverter or clock gate")
                path.append(source)
                net = source_pins[pin][0]
            if drivers.get(net) is not None:
                continue
            if net not in ports:
                raise Failure(f"the clock pin {clock_pin} of {instance} leads to no clock port")
            for source in path:
                clock_cells[source] = net
            for lower, upper in zip(gates, gates[1:] + [None]):
                gate_above[lower] = upper or net
            flop_clocks[instance] = (net, gates[0] if gates else None)

    # Gates that synthesis inferred
    # They carry no unit in their names, so each belongs to the unit of the flops behind it.
    inferred = {instance for instance, (master, _) in instances.items()
                if cells[master]["gate"] and not instance.endswith(RTL_GATE)}
    gate_flops = defaultdict(list)
    for instance, (_, gate) in flop_clocks.items():
        master = instances[instance][0]
        if gate and cells[master]["state"] and not cells[master]["memory"]:
            gate_flops[gate].append(instance)
    gate_units = {}
    for gate in inferred:
        if unit_of(gate) is None:
            found = {unit_of(flop) or (prefix_of(flop), OWN) for flop in gate_flops[gate]}
            if len(found) == 1:
                gate_units[gate] = found.pop()
            elif len({unit for unit, _ in found}) == 1:
                gate_units[gate] = (found.pop()[0], SHARED_SUBUNITS)
            elif found:
                gate_units[gate] = (SYNTHESIZED, SHARED_UNITS)

    # Sort the instances into groups
    groups = {}
    for instance, (master, *_) in rows.items():
        cell = cells.get(master)
        prefix = prefix_of(instance)
        if instance in physical:
            groups[instance] = "physical"
        elif master in macros or cell["memory"]:
            groups[instance] = "macro"
        elif cell["gate"]:
            groups[instance] = "gate"
        elif instance in clock_cells:
            groups[instance] = "clock"
        elif cell["state"]:
            groups[instance] = "flop"
        elif not ANONYMOUS.fullmatch(instance) and unit_of(instance) is None and prefix in REPAIR:
            groups[instance] = "repair"
        elif not ANONYMOUS.fullmatch(instance) and unit_of(instance) is None and prefix in PORT_BUFFERS:
            groups[instance] = "port"
        else:
            groups[instance] = "logic"
    for instance, (master, _) in instances.items():
        if groups[instance] in ("flop", "macro") and not cells[master]["clocks"]:
            raise Failure(f"{instance} ({master}) holds state but has no clock pin")

    # Trace the synthesized logic forward to the units that it feeds
    def transparent(instance):
        return groups[instance] not in ("flop", "macro", "gate", "clock") and unit_of(instance) is None

    def sink(instance):
        found = unit_of(instance) or gate_units.get(instance)
        return found if found else (prefix_of(instance), OWN)

    reached = {}
    for start in instances:
        if start in reached or not transparent(start):
            continue
        stack = [(start, False)]
        while stack:
            instance, finished = stack.pop()
            master, pins = instances[instance]
            outputs = [net for pin, bits in pins.items() if pin in cells[master]["outputs"] for net in filter(None, bits)]
            if finished:
                found = set()
                for net in outputs:
                    if ports.get(net) == "output":
                        found.add((PORTS, OWN))
                    for load in loads[net]:
                        found |= reached[load] if transparent(load) else {sink(load)}
                reached[instance] = frozenset(found)
                continue
            if instance in reached:
                continue
            reached[instance] = frozenset()
            stack.append((instance, True))
            stack += [(load, False) for net in outputs for load in loads[net] if transparent(load) and load not in reached]

    def unit_row(instance):
        """Unit and sub-unit of an instance in the unit table."""
        if instance in physical:
            return prefix_of(instance), OWN
        found = unit_of(instance) or gate_units.get(instance)
        if found:
            return found
        if not ANONYMOUS.fullmatch(instance):
            return prefix_of(instance), OWN
        labels = reached.get(instance, frozenset())
        if len(labels) == 1:
            return next(iter(labels))
        if len({unit for unit, _ in labels}) == 1:
            return next(iter(labels))[0], SHARED_SUBUNITS
        return SYNTHESIZED, SHARED_UNITS if labels else "driving nothing"

    # Sum by group and by unit
    by_group = defaultdict(Sums)
    by_unit = defaultdict(lambda: defaultdict(Sums))
    flops_by_clock = defaultdict(list)
    for instance, (master, internal, switching, leakage) in rows.items():
        group = groups[instance]
        key = group
        if group == "clock":
            key = f"clock {clock_cells[instance]}"
        elif group == "flop":
            key = "flop quiet" if switching == 0.0 else "flop toggled"
            flops_by_clock[flop_clocks.get(instance, ("none", None))].append((internal, switching))
        elif instance in inferred:
            key = "gate inferred"
        by_group[key].add(internal, switching, leakage)
        column = {"gate": "clock", "repair": "logic", "port": "logic", "physical": "logic"}.get(group, group)
        by_unit[unit_row(instance)][column].add(internal, switching, leakage)
        if master in adders:
            by_group["macro added"].add(added=adders[master], cells=0)
            by_unit[unit_row(instance)]["macro"].add(added=adders[master], cells=0)

    level.rows = rows
    level.figures = figures
    level.adders = adders
    level.cells = cells
    level.instances = instances
    level.ports = ports
    level.groups = groups
    level.flop_clocks = flop_clocks
    level.flops_by_clock = flops_by_clock
    level.inferred = inferred
    level.gate_flops = gate_flops
    level.gate_above = gate_above
    level.gate_units = gate_units
    level.by_group = by_group
    level.by_unit = by_unit
    level.grand = sum(sums.total() for sums in by_group.values())
    level.roots = set(clock_cells.values())
    level.repair = {prefix_of(instance) for instance, group in groups.items() if group == "repair"}
    level.named = {unit_of(instance)[0] for instance in rows if unit_of(instance)}
    return level


def part(level, keys):
    return Sums().merge(*(level.by_group[key] for key in keys if key in level.by_group))


def group_rows(levels):
    """Labels of the group table, with the sums of each level."""
    roots = sorted(set().union(*(level.roots for level in levels)))
    repair = sorted(set().union(*(level.repair for level in levels)))
    added = ", ".join(f"{value:g} mW on each {macro}"
                      for macro, value in sorted(set().union(*(level.adders.items() for level in levels))))
    clock = ("gate", "gate inferred", *(f"clock {root}" for root in roots))
    gates = [("  clock gates", ("gate",))]
    if any(level.inferred for level in levels):
        gates = [("  clock gates of the RTL", ("gate",)), ("  clock gates inferred by synthesis", ("gate inferred",))]
    table = [
        ("Flops", ("flop quiet", "flop toggled")),
        ("  output never toggled", ("flop quiet",)),
        ("  output toggled", ("flop toggled",)),
        ("Clock tree", clock),
        *((f"  buffers and inverters, {root}", (f"clock {root}",)) for root in roots),
        *gates,
        ("Logic and buffers", ("logic", "repair", "port", "physical")),
        ("  logic", ("logic",)),
        (f"  repair buffers ({', '.join(repair) or 'none'})", ("repair",)),
        ("  port buffers", ("port",)),
        ("  fill and antenna cells", ("physical",)),
        ("Macros", ("macro", "macro added")),
        ("  in the report", ("macro",)),
        (f"  added by the configuration ({added or 'none'})", ("macro added",)),
        ("Total", None),
    ]
    return [(label, [part(level, keys or list(level.by_group)) for level in levels]) for label, keys in table]


def unit_rows(levels):
    """Labels of the unit and sub-unit tables, with each level's keys of its unit sums."""
    keys_of = defaultdict(list)
    for level in levels:
        for key in level.by_unit:
            if key not in keys_of[key[0]]:
                keys_of[key[0]].append(key)

    def label_of(unit):
        if unit in PREFIX_NAMES:
            return f"{unit} ({PREFIX_NAMES[unit]})"
        if re.fullmatch(r"eco\d+", unit):
            return f"{unit} (functional ECO cells)"
        if unit == PORTS:
            return "logic driving only ports"
        return unit

    named = set().union(*(level.named for level in levels))
    design = sorted(unit for unit in keys_of if unit in named)
    flow = sorted(unit for unit in keys_of if unit not in design and unit != SYNTHESIZED)
    units = [(unit, keys_of[unit]) for unit in design]
    units += [(f"{SYNTHESIZED}, {sub}", [(SYNTHESIZED, sub)]) for _, sub in sorted(keys_of[SYNTHESIZED])]
    units += [(label_of(unit), keys_of[unit]) for unit in flow]
    units.append(("Total", None))

    # Sub-units, each summed over the instances of its unit
    subunits = defaultdict(list)
    for unit in design:
        for key in keys_of[unit]:
            subunits[re.sub(r"\[\d+\]", "[*]", unit), re.sub(r"\[\d+\]", "[*]", key[1])].append(key)
    several = {unit for unit, _ in subunits if sum(name == unit for name, _ in subunits) > 1}
    inner = [(f"{unit}: {sub}", keys) for (unit, sub), keys in sorted(subunits.items()) if unit in several]
    return units, inner


COLUMNS = ("flop", "clock", "logic", "macro")


def unit_sums(level, keys):
    """Sums of each column over the given unit keys of a level, else None where it has none."""
    if keys is None:
        keys = list(level.by_unit)
    keys = [key for key in keys if key in level.by_unit]
    if not keys:
        return None
    return {column: Sums().merge(*(level.by_unit[key][column] for key in keys)) for column in COLUMNS}


def print_level(level):
    grand = level.grand

    # Power by group
    table = [(label, sums[0]) for label, sums in group_rows([level])]
    width = max(len(label) for label, _ in table)
    print()
    print(f"{level.name}, power by group, mW")
    print(f"  {'':<{width}} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share, %':>9}")
    for label, sums in table:
        if sums.added and not any(sums.parts):
            parts = " ".join(f"{'-':>9}" for _ in range(4))
        else:
            parts = f"{sums.cells:7d} " + " ".join(figure(value) for value in sums.parts)
        print(f"  {label:<{width}} {parts} {figure(sums.total())} {percent(sums.total(), grand):>9}")
    flops = part(level, ("flop quiet", "flop toggled"))
    clock = part(level, ("gate", "gate inferred", *(f"clock {root}" for root in level.roots)))
    logic = part(level, ("logic", "repair", "port", "physical"))
    macro = part(level, ("macro", "macro added"))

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
    shown = defaultdict(list)
    for (root, gate), members in sorted(level.flops_by_clock.items(), key=lambda item: (item[0][0], item[0][1] or "")):
        internals = [internal for internal, _ in members]
        quiet = [internal for internal, switching in members if switching == 0.0]
        median = statistics.median(quiet) if quiet else None
        if median is None:
            left_out.add(sum(internals), cells=len(members))
        else:
            estimate += sum(min(internal, median) for internal in internals)
        rank = 0 if gate is None else 2 if gate in level.inferred else 1
        shown[root, rank, "" if rank == 2 else gate or ""].append((gate, members))
    for (root, rank, gate), entries in sorted(shown.items()):
        members = [member for _, group in entries for member in group]
        if rank == 2:
            gate = f"inferred, {len(entries)} gates"
        internals = [internal for internal, _ in members]
        quiet = [internal for internal, switching in members if switching == 0.0]
        median = f"{1e3 * statistics.median(quiet):11.3f}" if quiet else f"{'none':>11}"
        print(f"  {root:<8} {gate or 'none':<40} {len(members):6d} {len(quiet):6d} {median} {figure(sum(internals), 13)}")
    if level.inferred:
        print("  The flops behind inferred gates are counted gate by gate, each at most at the median of its own")
        print("  gate's quiet flops; their row shows the median of them all.")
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
        given = level.figures.get(name)
        given = figure(given) if isinstance(given, (int, float)) else f"{'not given':>9}"
        print(f"  {name:<24} {given}  here {figure(sums.total())}")

    # Power by unit
    units, inner = unit_rows([level])
    for title, lines in ((f"{level.name}, power by unit, mW", units),
                         (f"{level.name}, power by sub-unit, summed over the instances of each unit, mW", inner)):
        width = max(len(label) for label, _ in lines)
        print()
        print(title)
        print(f"  {'':<{width}} {'cells':>7} {'flops':>9} {'clock':>9} {'logic':>9} {'macros':>9} {'total':>9} {'share, %':>9}")
        for label, keys in lines:
            sums = unit_sums(level, keys)
            value = sum(item.total() for item in sums.values())
            print(f"  {label:<{width}} {sum(item.cells for item in sums.values()):7d} "
                  + " ".join(figure(sums[column].total()) for column in COLUMNS)
                  + f" {figure(value)} {percent(value, grand):>9}")


def check_total(level):
    """Fail unless the instances and the added macro power make sign-off's total."""
    if abs(level.grand - level.figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the instances and added macro power sum to {level.grand:.4f} mW, "
                      f"and sign-off reports {level.figures['power_mw']:.4f} mW")
    return (f"the {len(level.rows)} instances and added macro power sum to {level.grand:.3f} mW, "
            f"sign-off's total {level.figures['power_mw']:.3f} mW")


def print_comparison(before, after):
    """Both levels by group and by unit, with the saving of each row."""
    levels = [before, after]

    def heading(title, width):
        print()
        print(f"{before.name} and {after.name}, {title}, mW; the saving is {before.name}'s less {after.name}'s")
        print(f"  {'':<{width}} " + " ".join(f"{level.name:>25}" for level in levels) + f" {'saving':>9}")
        print(f"  {'':<{width}} " + " ".join(f"{'cells':>7} {'total':>9} {'%':>7}" for _ in levels) + f" {'':>9}")

    def line(label, sums, width):
        cells = []
        for level, entry in zip(levels, sums):
            if entry is None:
                cells.append(f"{'none':>7} {'':>9} {'':>7}")
            else:
                cells.append(f"{entry[0]:7d} {figure(entry[1])} {percent(entry[1], level.grand):>7}")
        saving = figure(sums[0][1] - sums[1][1]) if None not in sums else ""
        print(f"  {label:<{width}} {' '.join(cells)} {saving:>9}")

    table = group_rows(levels)
    width = max(len(label) for label, _ in table)
    heading("power by group", width)
    for label, sums in table:
        line(label, [(entry.cells, entry.total()) for entry in sums], width)

    units, inner = unit_rows(levels)
    for title, lines in (("power by unit", units), ("power by sub-unit, summed over the instances of each unit", inner)):
        width = max(len(label) for label, _ in lines)
        heading(title, width)
        for label, keys in lines:
            sums = []
            for level in levels:
                found = unit_sums(level, keys)
                sums.append(found and (sum(item.cells for item in found.values()),
                                       sum(item.total() for item in found.values())))
            line(label, sums, width)


def read_activity(path, window_ns):
    """Transitions in the power window and share of time high of each pin and port."""
    lines = read_text(path).splitlines()
    end = next((number for number, line in enumerate(lines) if not line.startswith("set ")), len(lines))
    pins = {}
    for number, line in enumerate(lines[:end], start=1):
        match = ACTIVITY_LINE.fullmatch(line)
        if not match:
            raise Failure(f"{path} line {number} cannot be read: {line[:100]}")
        try:
            rate, high = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise Failure(f"{path} line {number} holds a figure that is not a number: {line[:100]}")
        if not (math.isfinite(rate) and rate >= 0 and 0 <= high <= 1):
            raise Failure(f"{path} line {number} holds a rate or share out of range: {line[:100]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        if name in pins:
            raise Failure(f"{path} line {number}: {name} stands twice")
        pins[name] = (rate * window_ns * 1e-9, high)
    if not pins:
        raise Failure(f"{path} gives no pin's activity")
    rest = lines[end:]
    if not rest or not rest[0].startswith("foreach {objects setter}") or rest[-1] != "}":
        raise Failure(f"{path} ends after line {end} without the commands that apply it, so it is cut short")
    return pins


def window_of(level):
    window = level.figures.get("workload_ns")
    if not isinstance(window, (int, float)) or not window > 0:
        raise Failure(f"{level.out / 'report.json'} gives no power window (workload_ns)")
    return window


def transitions(level, activity, pin):
    if pin not in activity:
        raise Failure(f"{level.out / ACTIVITY_FILE} gives no activity for {pin}")
    return activity[pin][0]


def register_of(flop):
    return re.sub(r"(\[\d+\])*\$_\w+_$", "", flop)


def print_gates(level, activity):
    """How often each inferred gate opened in the power window."""
    if not level.inferred:
        log(f"{level.name} has no inferred clock gates")
        return
    gates = {}
    for gate in sorted(level.gate_flops.keys() | level.inferred):
        clock = transitions(level, activity, f"{gate}.CLK")
        gated = transitions(level, activity, f"{gate}.GCLK")
        gates[gate] = (clock, gated, gated / clock if clock else None)

    def open_share(gate):
        share = gates[gate][2]
        return "stopped" if share is None else f"{100 * share:.2f}"

    # Shares of all inferred gates
    print()
    print(f"{level.name}, inferred clock gates: transitions of each gate's GCLK against its CLK in the power window")
    print(f"  from {ACTIVITY_FILE}, the first field of each pin's entry (transitions a second) times")
    print(f"  report.json's checks.power.figures.workload_ns ({window_of(level):g} ns)")
    bins = [("never open", lambda share: share == 0), ("open up to 1% of cycles", lambda share: 0 < share <= 0.01),
            ("over 1% to 10%", lambda share: 0.01 < share <= 0.1), ("over 10% to 50%", lambda share: 0.1 < share <= 0.5),
            ("over 50% to 90%", lambda share: 0.5 < share <= 0.9), ("over 90%, not always", lambda share: 0.9 < share < 1),
            ("open at every cycle", lambda share: share >= 1)]
    inferred = sorted(level.inferred)
    print(f"  {'':<24} {'gates':>6} {'flops':>6}")
    for label, test in bins:
        chosen = [gate for gate in inferred if gates[gate][2] is not None and test(gates[gate][2])]
        print(f"  {label:<24} {len(chosen):6d} {sum(len(level.gate_flops[gate]) for gate in chosen):6d}")
    stopped = [gate for gate in inferred if gates[gate][2] is None]
    if stopped:
        print(f"  {'clock pin never toggled':<24} {len(stopped):6d} {sum(len(level.gate_flops[gate]) for gate in stopped):6d}")
    edges = sum(len(level.gate_flops[gate]) * gates[gate][0] for gate in inferred)
    passed = sum(len(level.gate_flops[gate]) * gates[gate][1] for gate in inferred)
    print(f"  {len(inferred)} gates, {sum(len(level.gate_flops[gate]) for gate in inferred)} flops behind them;"
          f" {percent(passed, edges)}% of the clock edges at the gates reach those flops")

    # Shares by unit, weighted by the flops behind each gate
    by_unit = defaultdict(list)
    for gate in inferred:
        by_unit[level.gate_units.get(gate, (SYNTHESIZED, SHARED_UNITS))[0]].append(gate)
    print()
    print(f"{level.name}, inferred clock gates by unit, open share weighted by the flops behind each gate")
    width = max(len(unit) for unit in by_unit)
    print(f"  {'':<{width}} {'gates':>6} {'flops':>6} {'open, %':>8}")
    for unit, members in sorted(by_unit.items()):
        flops = sum(len(level.gate_flops[gate]) for gate in members)
        edges = sum(len(level.gate_flops[gate]) * gates[gate][0] for gate in members)
        passed = sum(len(level.gate_flops[gate]) * gates[gate][1] for gate in members)
        print(f"  {unit:<{width}} {len(members):6d} {flops:6d} {percent(passed, edges):>8}")

    # Largest gated groups
    largest = sorted(inferred, key=lambda gate: (-len(level.gate_flops[gate]), gate))[:10]
    print()
    print(f"{level.name}, the ten inferred gates with the most flops behind them")
    print(f"  {'gate':<18} {'flops':>5} {'registers':<48} {'clock pin fed by':<36} {'CLK':>7} {'GCLK':>7} {'open, %':>8}")
    for gate in largest:
        registers = sorted({register_of(flop) for flop in level.gate_flops[gate]})
        names = registers[0] if len(registers) == 1 else f"{registers[0]} and {len(registers) - 1} more"
        print(f"  {gate:<18} {len(level.gate_flops[gate]):5d} {names:<48} {level.gate_above.get(gate, 'none'):<36} "
              f"{gates[gate][0]:7.0f} {gates[gate][1]:7.0f} {open_share(gate):>8}")

    # Sample clock pins
    # The flop's clock pin is compared with its clock port, so that a gate above the gate counts too.
    ranked = sorted((gate for gate in inferred if gates[gate][2] is not None and level.gate_flops[gate]),
                    key=lambda gate: (gates[gate][2], gate))
    rtl = sorted(gate for gate in gates if gate not in level.inferred and level.gate_flops[gate])
    samples = []
    shut = [gate for gate in ranked if gates[gate][2] == 0]
    opened = [gate for gate in ranked if gates[gate][2] > 0]
    if shut:
        samples.append(("never open, inferred", shut[0]))
    if opened:
        samples += [("mostly shut, inferred", opened[0]), ("most open, inferred", opened[-1])]
    if rtl:
        samples.append(("RTL gate", rtl[0]))
        lowest = min(rtl, key=lambda gate: (gates[gate][2] if gates[gate][2] is not None else 2, gate))
        if lowest != rtl[0]:
            samples.append(("RTL gate, least open", lowest))
    print()
    print(f"{level.name}, clock pins of sample gated flops against their clock ports, transitions in the window")
    print(f"  {'':<22} {'flop':<64} {'gate':<38} {'port':<6} {'port':>7} {'CLK':>7} {'share, %':>9}")
    for label, gate in samples:
        flop = sorted(level.gate_flops[gate])[0]
        root = level.flop_clocks[flop][0]
        master = level.instances[flop][0]
        pin = sorted(level.cells[master]["clocks"])[0]
        at_port = transitions(level, activity, root)
        at_pin = transitions(level, activity, f"{flop}.{pin}")
        print(f"  {label:<22} {flop:<64} {gate:<38} {root:<6} {at_port:7.0f} {at_pin:7.0f} {percent(at_pin, at_port, 3):>9}")


def print_enables(before, before_activity, after):
    """The load-enable registers, taken as the flops that the gated level puts behind inferred gates."""
    enables = sorted(flop for gate in after.inferred for flop in after.gate_flops[gate])
    if not enables:
        log(f"{after.name} has no flop behind an inferred gate")
        return
    counts = defaultdict(Sums)
    for flop in enables:
        if before.groups.get(flop) != "flop":
            raise Failure(f"{flop}, behind an inferred gate at {after.name}, is no flop of {before.name}")
        pins = before.cells[before.instances[flop][0]]["inputs"] | before.cells[before.instances[flop][0]]["outputs"]
        if not {"D", "Q"} <= pins:
            raise Failure(f"{flop} of {before.name} has no D and Q pins")
        output = transitions(before, before_activity, f"{flop}.Q")
        data = transitions(before, before_activity, f"{flop}.D")
        keys = ["all", "Q never toggled" if output == 0 else "Q toggled", "D never toggled" if data == 0 else "D toggled"]
        for key in keys:
            counts[key, before.name].add(sum(before.rows[flop][1:]))
            counts[key, after.name].add(sum(after.rows[flop][1:]))
    print()
    print(f"Load-enable registers of {before.name}: the flops that {after.name} puts behind an inferred gate, matched")
    print(f"by instance name; Q and D transitions from {before.name}'s {ACTIVITY_FILE}, power from each level's")
    print("power/instances.tsv")
    print(f"  {'':<18} {'flops':>6} {before.name + ', mW':>18} {after.name + ', mW':>18} {'saving, mW':>11}")
    for key in ("all", "Q never toggled", "Q toggled", "D never toggled", "D toggled"):
        first, second = counts[key, before.name], counts[key, after.name]
        print(f"  {key:<18} {first.cells:6d} {figure(first.total(), 18)} {figure(second.total(), 18)} "
              f"{figure(first.total() - second.total(), 11)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="sign-off's output folder")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--activity", action="store_true",
                        help="read sign-off's pin activity for the clock gates and load-enable registers")
    parser.add_argument("--compare", metavar="OUT", help="sign-off's output folder of a level to set beside this one")
    parser.add_argument("--compare-level")
    parser.add_argument("--compare-netlist")
    parser.add_argument("--compare-config")
    args = parser.parse_args()
    other = (args.compare, args.compare_level, args.compare_netlist, args.compare_config)
    if any(other) and not all(other):
        parser.error("--compare needs --compare-level, --compare-netlist and --compare-config")
    try:
        return breakdown(args)
    except Failure as error:
        log(f"FAIL {error}")
        return 1


def breakdown(args):
    cells = {}

    def liberty():
        if not cells:
            log(f"reading {' '.join(Path(path).name for path in args.liberty)}")
            cells.update(read_liberty(args.liberty))
        return cells

    level = analyse(args.level, args.out, args.netlist, args.config, liberty)
    print_level(level)
    print()
    result = check_total(level)

    # The level before
    if args.compare:
        log(f"{level.name}: {result}")
        before = analyse(args.compare_level, args.compare, args.compare_netlist, args.compare_config, liberty)
        log(f"{before.name}: {check_total(before)}")
        print_comparison(before, level)
        print()

    # Gate openings and load-enable registers
    if args.activity:
        path = level.out / ACTIVITY_FILE
        log(f"{level.name}: reading {path}")
        activity = read_activity(path, window_of(level))
        log(f"activity of {len(activity)} pins and ports over {window_of(level):g} ns")
        print_gates(level, activity)
        if args.compare:
            path = before.out / ACTIVITY_FILE
            log(f"{before.name}: reading {path}")
            before_activity = read_activity(path, window_of(before))
            log(f"activity of {len(before_activity)} pins and ports over {window_of(before):g} ns")
            print_enables(before, before_activity, level)
        print()

    log(f"pass, {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
