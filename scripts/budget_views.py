#!/usr/bin/env python3
"""Slice timing views with each input's setup and hold checks raised to its port budgets."""

import argparse
import re
import shutil
import sys
from pathlib import Path

# Revised input budgets of the slice in functional mode, in ps after the registers' mean clock
# arrival (budgets document, revision record); the first match wins
INPUT_BUDGETS = [
    (r"scan_in\[\d+\]", 680.0),
    (r"mirror", 280.0),
    (r"(fetch_\w+|cmd_\w+)(\[\d+\])?|rst_n|scan_en", 640.0),
]
PERIOD = 1000.0
SETUP_UNCERTAINTY = 30.0

# Minimum delay of every budgeted input, in ps after the registers' mean clock arrival
MINIMUM_DELAY = 0.0


def budget_of(pin):
    for pattern, budget in INPUT_BUDGETS:
        if re.fullmatch(pattern, pin):
            return budget
    return None


def raise_checks(text, insertion):
    """Raise every setup and hold table of a budgeted input pin to the values that its budgets imply."""
    raised = 0
    output = []
    position = 0
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{', text):
        start = match.start()
        end = text.find("\n    pin(", match.end())
        end = len(text) if end < 0 else end
        output.append(text[position:start])
        block = text[start:end]
        position = end
        budget = budget_of(match.group(1))
        if budget is None or "direction : input;" not in block:
            output.append(block)
            continue
        # The check holds data to the clock pin's edge, and the registers lie one insertion delay later
        # An input's earliest arrival must also come no sooner than its minimum delay after the
        # registers' mean, so each hold check is raised to the insertion delay plus that delay.
        floors = {"setup_rising": PERIOD - SETUP_UNCERTAINTY - insertion - budget,
                  "hold_rising": insertion + MINIMUM_DELAY}

        def raise_timing(timing):
            nonlocal raised
            kind = re.search(r"timing_type : (\w+);", timing.group(0))
            if not kind or kind.group(1) not in floors:
                return timing.group(0)
            floor = floors[kind.group(1)]

            def raise_values(values):
                numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(1))]
                rows = values.group(1).count('"') // 2
                width = len(numbers) // rows
                kept = [max(number, floor) for number in numbers]
                lines = ['"' + ",".join(f"{value:.2f}" for value in kept[row * width:(row + 1) * width]) + '"'
                         for row in range(rows)]
                return "values(" + ",\\\n ".join(lines) + ")"

            raised += 1
            return re.sub(r"values\(((?:\s*\"[^\"]*\"\s*,?\\?\n?)+)\)", raise_values, timing.group(0))

        output.append(re.sub(r"timing\(\) \{.*?\n      \}", raise_timing, block, flags=re.S))
    output.append(text[position:])
    return "".join(output), raised


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the slice's own views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    views, out = Path(args.views), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    shutil.copy(views / "wbd_slice.lef", out / "wbd_slice.lef")
    for corner in args.corners:
        insertion_file = views / f"wbd_slice_{corner}_insertion.tcl"
        shutil.copy(insertion_file, out / insertion_file.name)
        match = re.search(r"slice_clock_insertion\(\w+\) ([\d.]+)", insertion_file.read_text())
        if not match:
            sys.exit(f"no insertion delay in {insertion_file}")
        text, raised = raise_checks((views / f"wbd_slice_{corner}.lib").read_text(), float(match.group(1)))
        if raised == 0:
            sys.exit(f"no check raised in the {corner} view")
        (out / f"wbd_slice_{corner}.lib").write_text(text)
        print(f"{corner}: {raised} setup and hold checks held to the input budgets, insertion {match.group(1)} ps")


if __name__ == "__main__":
    main()
