#!/usr/bin/env python3
"""Timing view from a written model, with its checks and delays raised so that none is optimistic."""

import argparse
import math
import re
import sys
from pathlib import Path

# The model writer rounds every table value to the nearest 0.01 ps, which can leave a check or delay
# up to 0.005 ps optimistic, and interpolation in its tables at a port's load can read a delay a little
# early too: written on sign-off's parasitics, the slice's FF model gave credit_return's falling edge
# 0.018 ps early. Every setup and hold check and every clock-to-output delay is moved by three steps
# the safe way, which costs at most 0.035 ps of pessimism.
ROUNDING_GUARD = 0.03

PIN = re.compile(r'\n    pin\("([^"]+)"\) \{')
TIMING = re.compile(r"timing\(\) \{.*?\n      \}", re.S)
TABLE = re.compile(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\) \{\s*values\(((?:\s*\"[^\"]*\"\s*,?\\?\n?)+)\);")


def read_margins(path):
    """Read the margins for left-out arcs: port check edge ps, rounded up to a table step."""
    margins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("setup", "hold") or fields[2] not in ("rise", "fall"):
            sys.exit(f"{path}:{number}: unparsed margin: {line}")
        margin = float(fields[3])
        if margin <= 0:
            sys.exit(f"{path}:{number}: a margin must be positive: {line}")
        margins[tuple(fields[:3])] = math.ceil(margin * 100 - 1e-6) / 100
    return margins


def step(number):
    """Write a value to 0.01 ps as the writer does, without trailing zeros."""
    text = f"{number:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def shift_values(values, amount):
    """Add an amount to every value of a table, keeping its rows."""
    rows = re.findall(r'"([^"]*)"', values)
    shifted = []
    for row in rows:
        numbers = [float(value) + amount for value in row.split(",")]
        shifted.append('"' + ",".join(step(number) for number in numbers) + '"')
    return ",\\\n ".join(shifted)


def pad(text, margins):
    """Raise the checks of every input and the delays of every output of the cell."""
    used = set()
    counts = {"checks": 0, "delays": 0}
    output = []
    position = 0
    for match in PIN.finditer(text):
        start = match.start()
        end = text.find("\n    pin(", match.end())
        end = len(text) if end < 0 else end
        output.append(text[position:start])
        position = end
        block = text[start:end]
        name = match.group(1)
        direction = re.search(r"direction : (\w+);", block).group(1)

        def pad_timing(timing):
            group = timing.group(0)
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            if direction == "input" and kind in ("setup_rising", "hold_rising"):
                check, sign, counter = kind.split("_")[0], 1, "checks"
            elif direction == "output" and kind == "rising_edge":
                # The writer keeps early delays in the group with an sdf_cond, late ones in the other
                early = "sdf_cond" in group
                check, sign, counter = ("hold", -1, "delays") if early else ("setup", 1, "delays")
            else:
                return group

            def pad_table(table):
                edge = "rise" if table.group(1).startswith(("rise", "cell_rise")) else "fall"
                margin = margins.get((name, check, edge), 0.0)
                if margin:
                    used.add((name, check, edge))
                counts[counter] += 1
                amount = sign * (ROUNDING_GUARD + margin)
                return f"{table.group(1)}({table.group(2)}) {{\n values({shift_values(table.group(3), amount)});"

            return TABLE.sub(pad_table, group)

        output.append(TIMING.sub(pad_timing, block))
    output.append(text[position:])
    unused = set(margins) - used
    if unused:
        sys.exit(f"margins without a table in the model: {sorted(unused)}")
    return "".join(output), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty model as written")
    parser.add_argument("--margins", required=True, help="margins for arcs that the model leaves out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    margins = read_margins(args.margins)
    text, counts = pad(Path(args.model).read_text(), margins)
    if not counts["checks"] or not counts["delays"]:
        sys.exit(f"{args.model}: no check or no delay found to raise")
    Path(args.out).write_text(text)
    print(f"{args.out}: {counts['checks']} check and {counts['delays']} delay tables raised by {ROUNDING_GUARD} ps")
    for (name, check, edge), margin in sorted(margins.items()):
        print(f"{args.out}: {name} {check} {edge} raised by {margin:.2f} ps more for arcs left out of the model")


if __name__ == "__main__":
    main()
