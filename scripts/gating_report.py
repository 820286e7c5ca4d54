#!/usr/bin/env python3
"""Clock gates of a synthesized or routed netlist, by unit"""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
RTL_GATE = "u_gate.u_cell"


class Failure(Exception):
    pass


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    if parts[0] == "g_channel" and len(parts) > 2:
        return "channel " + parts[2].removeprefix("u_")
    if parts[0] == "g_mixer":
        return "mixers"
    return parts[0].removeprefix("u_")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    gates = {}
    flops = []
    buffers = {}
    for cell, name, body in INSTANCE.findall(text):
        name = name.strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if re.match(r"sg13g2_buf_\d+$", cell) and "A" in pins and "X" in pins:
            buffers[pins["X"]] = pins["A"]
        if cell == "sg13g2_slgcp_1":
            if "GCLK" not in pins or "CLK" not in pins:
                raise Failure(f"gate {name} has no GCLK or CLK connection")
            gates[pins["GCLK"]] = (name, pins)
        elif re.match(r"sg13g2_s?df", cell):
            if "CLK" not in pins:
                raise Failure(f"flop {name} has no CLK connection")
            flops.append((name, pins["CLK"]))
    if not flops:
        raise Failure(f"no flop found in {path}")

    # Trace each clock pin back through the tree's buffers to its gate or root
    traced = []
    for name, net in flops:
        depth = 0
        while net not in gates and net in buffers:
            net = buffers[net]
            depth += 1
        traced.append((name, net, depth))
    return gates, traced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--except", dest="excepted", nargs="*", default=[],
                        help="register patterns that the level keeps ungated")
    args = parser.parse_args()
    try:
        gates, flops = read_netlist(args.netlist)
    except Failure as failure:
        print(f"gating-report: FAIL {failure}")
        return 1

    inferred = {net for net, (name, pins) in gates.items() if not name.endswith(RTL_GATE)}
    rtl = {net for net in gates if net not in inferred}
    patterns = [re.sub(r"\.", r".", pattern) for pattern in args.excepted]

    count = defaultdict(Counter)
    sizes = Counter(flop_net for _, flop_net, _ in flops if flop_net in inferred)
    depths = Counter(depth for _, flop_net, depth in flops if flop_net in inferred)
    for name, clock, _ in flops:
        unit = unit_of(name)
        count[unit]["flops"] += 1
        enabled = "$_DFFE_" in name
        if clock in inferred:
            count[unit]["gated"] += 1
        elif enabled:
            base = re.sub(r"(\[\d+\])?\$_DFFE_\w+$", "", name)
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                count[unit]["excepted"] += 1
            else:
                count[unit]["kept"] += 1
        if clock in rtl:
            count[unit]["on an RTL gate"] += 1
    units = Counter()
    for net in inferred:
        members = [name for name, clock, _ in flops if clock == net]
        if members:
            units[unit_of(members[0])] += 1

    print(f"gating-report: {args.netlist}")
    print(f"gating-report: {len(inferred)} inferred gates, {len(rtl)} RTL gates, "
          f"{sum(sizes.values())} of {len(flops)} flops behind an inferred gate")
    print("gating-report: flops a gate " + ", ".join(f"{size}: {number}" for size, number in
                                                       sorted(Counter(sizes.values()).items())))
    print("gating-report: buffers between an inferred gate and its flops " +
          ", ".join(f"{depth}: {number} flops" for depth, number in sorted(depths.items())))
    columns = ["gates", "flops", "gated", "excepted", "kept", "on an RTL gate"]
    print(f"{'unit':<24}" + "".join(f"{column:>17}" for column in columns))
    total = Counter()
    for unit in sorted(count):
        row = dict(count[unit], gates=units[unit])
        total.update(row)
        print(f"{unit:<24}" + "".join(f"{row.get(column, 0):>17}" for column in columns))
    print(f"{'total':<24}" + "".join(f"{total.get(column, 0):>17}" for column in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
