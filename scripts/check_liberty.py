#!/usr/bin/env python3
"""Timing model against the block's own port timing"""

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}():;,])|([^\s{}():;,"]+)', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable Liberty text at offset {position}")
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)[1:-1]
        elif match.group(2) is not None:
            yield match.group(2)
        elif match.group(3) is not None:
            yield match.group(3)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, read {token!r} (token {position})")
        position += 1
        return token

    def statement(parent):
        name = take()
        if stream[position] == ":":
            take(":")
            value = []
            while stream[position] != ";":
                value.append(take())
            take(";")
            parent.attributes[name] = " ".join(value)
            return
        take("(")
        args = []
        while stream[position] != ")":
            token = take()
            if token != ",":
                args.append(token)
        take(")")
        if position < len(stream) and stream[position] == "{":
            take("{")
            group = Group(name, args)
            while stream[position] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                take(";")
            parent.complex.setdefault(name, []).append(args)

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    return root


def floats(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


def table_value(table, templates, point):
    template = templates.get(table.args[0]) if table.args else None
    axes = []
    for number in (1, 2):
        variable = None
        index = None
        if template is not None:
            variable = template.attributes.get(f"variable_{number}")
            if f"index_{number}" in template.complex:
                index = floats(template.complex[f"index_{number}"][0][0])
        if f"index_{number}" in table.complex:
            index = floats(table.complex[f"index_{number}"][0][0])
        if variable is None:
            break
        if index is None:
            raise ValueError(f"table {table.kind} has no index_{number}")
        if variable not in point:
            raise ValueError(f"table {table.kind} is indexed by {variable}, which the check does not set")
        axes.append((index, point[variable]))
    rows = [floats(row) for row in table.complex["values"][0]]
    if len(axes) == 1:
        rows = [rows[0]] if len(rows) == 1 else [[row[0] for row in rows]]
        axes = [([0.0], 0.0)] + axes
    if len(axes) == 0:
        return rows[0][0]

    def locate(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    row_low, row_high, row_weight = locate(*axes[0])
    column_low, column_high, column_weight = locate(*axes[1])

    def along(row):
        return rows[row][column_low] + column_weight * (rows[row][column_high] - rows[row][column_low])

    return along(row_low) + row_weight * (along(row_high) - along(row_low))


def sdc_settings(path):
    loads = {}
    derates = {"early": 1.0, "late": 1.0}
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("set_input_transition", "set_driving_cell", "set_drive"):
            raise ValueError(f"the constraints set a port slew ({words[0]}), and the check compares at ideal slews")
        if words[0] == "set_load":
            match = re.match(r"set_load\s+(?:-pin_load\s+)?(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]\s*$", line)
            if not match:
                raise ValueError(f"unparsed line: {line.strip()}")
            for port in (match.group(2) or match.group(3)).split():
                loads[port] = float(match.group(1))
        if words[0] == "set_timing_derate":
            options = [word for word in words[1:-1] if word.startswith("-")]
            side = {"-early", "-late"} & set(options)
            if len(side) != 1 or set(options) - {"-early", "-late", "-cell_delay", "-net_delay"}:
                raise ValueError(f"unparsed line: {line.strip()}")
            if "-net_delay" in options and "-cell_delay" not in options:
                continue
            derates[side.pop()[1:]] = float(words[-1])
    return loads, derates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--pessimism", type=float, required=True,
                        help="ns by which the model may lie on the safe side")
    arguments = parser.parse_args()
    failures = []

    def fail(text):
        failures.append(text)
        print(f"check_liberty: FAIL {text}")

    # Read the block's figures
    block = {}
    corner = None
    finished = False
    with open(arguments.timing) as file:
        for line in file:
            if not line.startswith("port_timing:"):
                continue
            words = line.split()
            if words[1] == "done":
                finished = True
            elif words[1] == "FAIL":
                fail(" ".join(words[2:]))
            elif len(words) == 6 and words[2] in ("setup", "hold", "late", "early"):
                block[tuple(words[1:5])] = float(words[5])
            elif words[2] == "corner,":
                corner = words[1]
            else:
                fail(f"unparsed line in {arguments.timing}: {line.strip()}")
    if not finished or corner is None:
        fail(f"{arguments.timing} is cut short")

    # Read the model and the constraints
    with open(arguments.liberty) as file:
        text = file.read()
    library = parse(text).groups[0]
    early_marked = "Early times stand in the groups with an sdf_cond" in text
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cell = library.children("cell")[0]
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        if group.kind == "bus":
            for pin in group.children("pin"):
                pins[pin.args[0]] = pin
    loads, derates = sdc_settings(arguments.sdc)
    print(f"check_liberty: {arguments.liberty} at the {corner} corner, {len(block)} figures of the block")
    print(f"check_liberty: cell delay derates early {derates['early']} and late {derates['late']}, applied to the model's clock-to-output arcs")

    # Take the model's figure for each of the block's
    model = {}
    unscaled = {}
    ports = sorted({key[0] for key in block})
    for port in ports:
        if port not in pins:
            fail(f"{port} is no pin of the model")
            continue
        pin = pins[port]
        capacitance = float(pin.attributes.get("capacitance", "0"))
        rising_edge = {}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising"):
                for transition in ("rise", "fall"):
                    tables = timing.children(f"{transition}_constraint")
                    if tables:
                        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                        model[(port, kind.split("_")[0], clock, transition)] = table_value(tables[0], templates, point)
            elif kind == "rising_edge":
                rising_edge.setdefault(clock, []).append(timing)
            elif kind not in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                fail(f"{port} has a {kind} arc, which the check does not compare")
        for clock, timings in rising_edge.items():
            if len(timings) == 1:
                sides = {"early": timings[0], "late": timings[0]}
            elif len(timings) == 2 and early_marked:
                conditioned = [timing for timing in timings if "sdf_cond" in timing.attributes]
                plain = [timing for timing in timings if "sdf_cond" not in timing.attributes]
                if len(conditioned) != 1 or len(plain) != 1:
                    fail(f"{port} has two arcs from {clock} that the check can't tell apart")
                    continue
                sides = {"early": conditioned[0], "late": plain[0]}
            else:
                fail(f"{port} has {len(timings)} arcs from {clock}, and the model does not say which is early")
                continue
            if port not in loads:
                fail(f"the constraints set no load on {port}")
                continue
            # The model's clock-to-output arcs leave out the on-chip variation derates that
            # its setup and hold include. A session that times the model under the same
            # constraints scales them by the cell derates, so they are compared scaled.
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": loads[port] + capacitance}
            for side, timing in sides.items():
                for transition in ("rise", "fall"):
                    tables = timing.children(f"cell_{transition}")
                    if tables:
                        value = table_value(tables[0], templates, point)
                        model[(port, side, clock, transition)] = value * derates[side]
                        unscaled[(port, side, clock, transition)] = value

    # Compare
    worst = {}
    for key in sorted(set(block) | set(model)):
        port, kind, clock, transition = key
        label = " ".join(key)
        if key not in model:
            fail(f"{label}: the block has {block[key]:.4f} ns, the model no arc")
            continue
        if key not in block:
            fail(f"{label}: the model has {model[key]:.4f} ns, the block no path")
            continue
        # Allow the model more room on its safe side
        # A larger setup, hold or late clock-to-output, or a smaller early one, only
        # asks more of the chip. The two timers resolve some cells' state-dependent
        # arcs differently by up to 27 ps, so that side has a bound of its own.
        difference = model[key] - block[key]
        safe = difference < 0 if kind == "early" else difference > 0
        limit = arguments.pessimism if safe else arguments.tolerance
        state = "pass" if abs(difference) <= limit else "FAIL"
        text = f"{model[key]:.4f} ns"
        if key in unscaled:
            text = f"{unscaled[key]:.4f} ns x {derates[kind]:.2f} = {text}"
        print(f"check_liberty: {state} {label}: model {text}, block {block[key]:.4f} ns, "
              f"difference {difference * 1000:+.1f} ps")
        if state == "FAIL":
            failures.append(label)
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, label)
    for kind in ("setup", "hold", "late", "early"):
        if kind in worst:
            difference, label = worst[kind]
            print(f"check_liberty: {corner} worst {kind} difference {difference * 1000:+.1f} ps ({label})")

    tolerance = arguments.tolerance * 1000
    pessimism = arguments.pessimism * 1000
    if failures:
        print(f"check_liberty: FAIL {corner} corner, {len(failures)} of {len(set(block) | set(model))} figures off by more than "
              f"{tolerance:.0f} ps ({pessimism:.0f} ps on the safe side) or unmatched")
        return 1
    outside = sum(1 for key in block if key in model and abs(model[key] - block[key]) > arguments.tolerance)
    print(f"check_liberty: pass {corner} corner, {len(block)} figures of {len(ports)} ports within {tolerance:.0f} ps, "
          f"{outside} of them on the safe side within {pessimism:.0f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_liberty: FAIL {error}")
        sys.exit(1)
