#!/usr/bin/env python3
"""Count a routed netlist's hold buffers by the cells that their chains end at."""

import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
KEYWORDS = {"module", "input", "output", "wire", "assign"}


def read_netlist(path):
    """Return the cells, the driver and loads of each net, and the output ports."""
    cells = {}
    loads = collections.defaultdict(list)
    drivers = {}
    text = Path(path).read_text()
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M))
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, connection in pins.items():
            for net in connection.strip("{} \n").split(","):
                net = net.strip()
                if pin in OUTPUTS:
                    drivers[net] = name
                else:
                    loads[net].append(name)
    return cells, drivers, loads, outputs


def group_of(name, master):
    """Name the group of an end: a bank, a slice, a register set or a unit's logic."""
    if master.startswith("fakeram"):
        return "bank pins"
    if name.startswith("u_slice_"):
        return "slice pins"
    parts = name.split(".")
    if len(parts) < 2:
        return f"top-level {re.sub(r'[0-9_]+$', '', name.split('_')[0] if name.startswith('scan') else name)} cells"
    register = re.sub(r"\[\d+\]", "", parts[1]).split("$")[0]
    if not register or register.startswith("_"):
        return f"{parts[0]} logic"
    return f"{parts[0]}.{register}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist; hold buffers are the instances named hold*")
    parser.add_argument("--top", type=int, default=12, help="groups to print")
    args = parser.parse_args()

    cells, drivers, loads, outputs = read_netlist(args.netlist)
    holds = [name for name in cells if name.startswith("hold")]
    if not holds:
        print(f"HOLD BUFFERS NOT COUNTED: {args.netlist} has no instance named hold*")
        return 1

    # Walk each chain from its first hold buffer and share its cells among the ends it reaches
    groups = collections.Counter()
    counted = 0
    for name in holds:
        source = drivers.get(cells[name][1].get("A"))
        if source and source.startswith("hold"):
            continue
        chain = 0
        ends = []
        frontier = [name]
        while frontier:
            cell = frontier.pop()
            chain += 1
            net = cells[cell][1].get("Y", "")
            if net.lstrip("\\").split("[")[0].strip() in outputs:
                ends.append(None)
            for load in loads.get(net, []):
                if load.startswith("hold"):
                    frontier.append(load)
                else:
                    ends.append(load)
        counted += chain
        if not ends:
            print(f"HOLD BUFFERS NOT COUNTED: the chain from {name} reaches no cell")
            return 1
        for end in ends:
            group = "die output ports" if end is None else group_of(end, cells[end][0])
            groups[group] += chain / len(ends)

    if counted != len(holds):
        print(f"HOLD BUFFERS NOT COUNTED: {counted} of {len(holds)} hold buffers lie on chains")
        return 1
    print(f"Hold buffers of {args.netlist}: {len(holds)}")
    for group, count in groups.most_common(args.top):
        print(f"{round(count):6d}  {group}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
