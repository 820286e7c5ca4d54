#!/usr/bin/env python3
"""Scan chains of a stitched netlist"""

import argparse
import re
import sys

CHAINS = 8
PCLK_CHAINS = {7}


def fail(text):
    print(f"scan-chains: FAIL {text}")
    sys.exit(1)


def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for token in re.finditer(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;', text):
            if token.group(1):
                depth += 1
                kind, name = token.group(1), token.group(2).strip()
                if kind == "cell":
                    cell = cells.setdefault(name, {"inputs": set(), "outputs": {}})
                    cell_depth = depth
                elif kind in ("pin", "bus") and cell is not None and depth == cell_depth + 1:
                    pin = name
                    pin_depth = depth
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
            elif pin is not None and depth == pin_depth:
                key, value = token.group(3), token.group(4).strip()
                if key == "direction":
                    if value == "output":
                        cell["outputs"].setdefault(pin, "")
                    else:
                        cell["inputs"].add(pin)
                elif key == "function":
                    cell["outputs"][pin] = value
        if depth != 0:
            fail(f"unbalanced braces in {path}")
    return cells


class Nets:
    """Union of nets joined by assign statements."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


NAME = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)'


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


def read_netlist(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat module")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

    nets = Nets()
    instances = []
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind in ("input", "output", "inout"):
                for name in names.split(","):
                    name = clean(name)
                    if high is None:
                        ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = kind
            continue
        assign = re.match(rf"assign\s+({NAME})\s*=\s*({NAME}|\d+'[bh][01xz])\s*$", statement, re.S)
        if assign:
            nets.join(clean(assign.group(1)), clean(assign.group(2)))
            continue
        instance = re.match(rf"(\w+)\s+({NAME})\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        master, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
        if master not in cells:
            fail(f"cell {master} of {name} is in no Liberty file given")
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if connection.group(2):
                pins[connection.group(1)] = clean(connection.group(2))
        instances.append((master, name, pins))
    return nets, instances, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plusargs", help="file for the testbench's chain plusargs")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    nets, instances, ports = read_netlist(args.netlist, cells)
    print(f"scan-chains: {len(instances)} instances in {args.netlist}")

    # Index drivers and loads by net
    drivers = {}
    loads = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            net = nets.find(net)
            if pin in cells[master]["outputs"]:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (master, name, pin)
            else:
                loads.setdefault(net, []).append((master, name, pin))
    for port, kind in ports.items():
        if kind == "input":
            drivers[nets.find(port)] = ("port", port, "")

    def single_input(master):
        """'buf' or 'inv' for a one-input cell that passes its input, else None."""
        cell = cells[master]
        if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return None, None, None
        source = next(iter(cell["inputs"]))
        output, function = next(iter(cell["outputs"].items()))
        function = re.sub(r"[\s()]", "", function)
        if function == source:
            return "buf", source, output
        if function in (f"!{source}", f"{source}'"):
            return "inv", source, output
        return None, None, None

    # Find the scan flops and the clock port behind each
    flops = {name: (master, pins) for master, name, pins in instances if "SCD" in pins or "SCD" in cells[master]["inputs"]}
    if not flops:
        fail("no scan flop in the netlist")

    instance_pins = {name: pins for _, name, pins in instances}

    def clock_port(net):
        for _ in range(64):
            driver = drivers.get(nets.find(net))
            if driver is None:
                return None
            master, name, pin = driver
            if master == "port":
                return name
            kind, source, _ = single_input(master)
            pins = instance_pins[name]
            if kind is not None:
                net = pins.get(source)
            elif "GCLK" in cells[master]["outputs"] or master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
                net = pins.get("CLK")
            else:
                return f"{master} {name}"
            if net is None:
                return None
        return None

    # Follow each chain from scan_in to scan_out
    # Buffers and inverters may sit between a flop's Q and the next SCD; a net whose
    # scan path forks or ends nowhere is a failure.
    def next_in_chain(net, chain):
        found = []
        frontier = [(nets.find(net), 0)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == nets.find(f"scan_out[{chain}]"):
                found.append(("port", f"scan_out[{chain}]", inverted))
            for master, name, pin in loads.get(current, []):
                if pin == "SCD" and name in flops:
                    found.append(("flop", name, inverted))
                    continue
                kind, source, output = single_input(master)
                if kind is not None and pin == source and output in instance_pins[name]:
                    frontier.append((nets.find(instance_pins[name][output]), inverted ^ (kind == "inv")))
        if len(found) != 1:
            names = ", ".join(name for _, name, _ in found) or "nothing"
            fail(f"chain {chain}: scan path from net {net} reaches {names}")
        return found[0]

    chains = []
    used = set()
    for chain in range(CHAINS):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port not in ports:
                fail(f"no port {port}")
        members = []
        parity = 0
        net = f"scan_in[{chain}]"
        while True:
            kind, name, inverted = next_in_chain(net, chain)
            parity ^= inverted
            if kind == "port":
                break
            if name in used:
                fail(f"chain {chain}: flop {name} is already on a chain")
            used.add(name)
            members.append(name)
            net = flops[name][1].get("Q")
            if net is None:
                fail(f"chain {chain}: flop {name} has no Q net")
        roots = {}
        for name in members:
            root = clock_port(flops[name][1].get("CLK", ""))
            roots.setdefault(root, []).append(name)
        expected = "pclk" if chain in PCLK_CHAINS else "clk"
        if set(roots) != {expected}:
            others = [f"{root} ({len(names)} flops, e.g. {names[0]})" for root, names in roots.items() if root != expected]
            fail(f"chain {chain}: flops clocked from {', '.join(others)}, expected {expected} only")
        print(f"scan-chains: chain {chain}, {len(members)} flops on {expected}, {'inverting' if parity else 'not inverting'}")
        chains.append((len(members), parity, expected))

    # Every scan flop must be on a chain
    left = sorted(set(flops) - used)
    if left:
        fail(f"{len(left)} scan flops on no chain, e.g. {left[0]}")
    print(f"scan-chains: {len(used)} scan flops, every one on a chain")

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for chain, (length, parity, clock) in enumerate(chains):
                out.write(f"+length{chain}={length} +invert{chain}={parity} +pclk{chain}={int(clock == 'pclk')}\n")


if __name__ == "__main__":
    main()
