#!/usr/bin/env python3
"""Check the top's own release targets for hold recovery.

The targets are the project's, set for release 1.1 (hold recovery at the top):
  * hold buffers in the routed top: at most 4,000 in the worst of the builds given, where each hold
    cell that the slice gained over its baseline counts four times, once for each placement;
  * the setup side of every slice port: at least 20 ps inside its budget in flat timing, at SS and
    FF and in both modes;
  * the hold side of every slice port: inside its budget (an earliest arrival at the pin no sooner
    than its minimum delay);
  * the top's cell area, its clock network power and the sustained run's power: each no worse than
    the baseline release.

Release 1.2 adds the slice's own targets, against the slice of release 1.1 when a slice report and
baseline are given:
  * hold at FF in both modes of at least 3 ps;
  * worst setup at most 5 ps below the baseline's;
  * cell area and sustained-run power at most 1% over the baseline's.

Release 1.3 adds the top's clock and hold targets, against release 1.2 when its baseline is given:
  * hold buffers in the routed top: at most 2,000 in the worst of the builds, of which at most
    1,200 at die inputs and at most 100 on the slices' leaf outputs in each build;
  * functional setup at SS: at least 60 ps in the top's sign-off and at least 55 ps in flat timing;
  * the top's registers: a spread of at most 60 ps at SS and FF on sign-off's parasitics, and a mean
    arrival at SS from an ideal clock edge (the top's timing view) no later than release 1.2's;
  * the clock network: at most 1.882 mW in the sustained run;
  * the top's cell area and power: at most 1% over release 1.2's.

Inputs are the text that `make hold-buffers-top` prints for each build, the port tables that
`make flat-timing` writes, a sign-off report of the top, the slice's routed netlist and a baseline
file. Any input that is missing or that can't be read fails the check.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

HOLD_LIMIT = 4000
SETUP_MARGIN = 20.0
RUNS = [("func", "SS"), ("shift", "SS"), ("func", "FF"), ("shift", "FF")]
FIGURES = ("cell_area_um2", "clock_power_mw", "power_mw")
SLICES = {f"u_slice_{index}" for index in range(4)}
SLICE_HOLD = 3.0
SLICE_SETUP_FALL = 5.0
SLICE_RISE = 1.01
HOLD_LIMIT_13 = 2000
DIE_INPUT_LIMIT = 1200
LEAF_OUTPUT_LIMIT = 100
DIE_INPUT_CLASS = "die inputs to top registers and banks"
LEAF_OUTPUT_CLASS = "slice leaf outputs to die ports"
TOP_SETUP = 60.0
FLAT_SETUP = 55.0
SPREAD_LIMIT = 60.0
CLOCK_POWER_LIMIT = 1.882
TOP_RISE = 1.01


class Unreadable(Exception):
    pass


def hold_counts(path):
    """Return the total and the per-class counts of one hold buffer sort."""
    text = Path(path).read_text()
    total = re.search(r"^all hold buffers\s+(\d+)\s", text, re.M)
    if not total:
        raise Unreadable(f"{path}: no 'all hold buffers' line")
    classes = {}
    for match in re.finditer(r"^(\S.*?\S)\s{2,}(\d+)\s+([\d.]+)\s+(\d+)$", text, re.M):
        classes[match.group(1)] = int(match.group(2))
    if not classes:
        raise Unreadable(f"{path}: no class lines")
    return int(total.group(1)), classes


def slice_hold_cells(netlist):
    """Count the hold buffers in a slice netlist by their instance names."""
    text = Path(netlist).read_text()
    count = len(re.findall(r"^\s*\S+\s+(hold\w*)\s*\(", text, re.M))
    if not count:
        raise Unreadable(f"{netlist}: no hold buffer found, so the names were not read")
    return count


def port_rows(path):
    """Return (instance, port, margin, hold) for each slice port row of a flat timing table."""
    rows = []
    for line in Path(path).read_text().splitlines()[3:]:
        if line.startswith("Untimed pins"):
            break
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 8 or not fields[0].startswith("u_slice_"):
                raise ValueError
            rows.append((fields[0], fields[1], float(fields[6]), float(fields[7])))
        except ValueError as error:
            raise Unreadable(f"{path}: unparsed row: {line}") from error
    missing = SLICES - {row[0] for row in rows}
    if missing:
        raise Unreadable(f"{path}: no rows for {', '.join(sorted(missing))}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--hold", action="append", required=True, metavar="NAME=FILE",
                        help="a build's name and its hold buffer sort; give one for each build")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--flat", required=True, help="folder of the flat timing port tables")
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--baseline", required=True, help="CSV of figure,value of the baseline release")
    parser.add_argument("--slice-report", help="the slice's sign-off report.json")
    parser.add_argument("--slice-baseline", help="CSV of figure,value of the slice's baseline release")
    parser.add_argument("--arrivals", help="folder of the clock arrival reports at SS and FF")
    parser.add_argument("--top-baseline", help="CSV of figure,value of the top's release 1.2")
    parser.add_argument("--insertion", help="the top's insertion delay file of its SS view")
    args = parser.parse_args()

    missed = []

    def miss(text):
        print(f"TARGET MISSED: {text}")
        missed.append(text)

    def read_baseline(path):
        values = {}
        with open(path) as handle:
            for row in csv.DictReader(row for row in handle if not row.startswith("#")):
                values[row["figure"]] = float(row["value"])
        return values

    try:
        baseline = read_baseline(args.baseline)
        for figure in FIGURES + ("slice_hold_cells",):
            if figure not in baseline:
                raise Unreadable(f"{args.baseline}: no baseline for {figure}")

        # Hold buffers of each build, with the slice's gain counted four times
        slice_cells = slice_hold_cells(args.slice_netlist)
        slice_gain = max(0, slice_cells - int(baseline["slice_hold_cells"]))
        print(f"Slice hold cells: {slice_cells} (baseline {int(baseline['slice_hold_cells'])}), "
              f"{4 * slice_gain} counted at the top")
        worst = None
        for entry in args.hold:
            name, _, path = entry.partition("=")
            if not path:
                raise Unreadable(f"--hold {entry}: give NAME=FILE")
            total, classes = hold_counts(path)
            counted = total + 4 * slice_gain
            worst = counted if worst is None else max(worst, counted)
            parts = ", ".join(f"{key} {value}" for key, value in classes.items() if value)
            print(f"Hold buffers of build {name}: {counted} ({parts})")
            if args.top_baseline:
                for label, limit in ((DIE_INPUT_CLASS, DIE_INPUT_LIMIT), (LEAF_OUTPUT_CLASS, LEAF_OUTPUT_LIMIT)):
                    if label not in classes:
                        raise Unreadable(f"{path}: no class '{label}'")
                    print(f"Hold buffers of build {name}, {label}: {classes[label]}, wanted at most {limit}")
                    if classes[label] > limit:
                        miss(f"build {name}: {label} {classes[label]} over {limit}")
        print(f"Hold buffers, worst build: {worst}, wanted at most {HOLD_LIMIT}")
        if worst > HOLD_LIMIT:
            miss(f"hold buffers {worst} over {HOLD_LIMIT}")
        if args.top_baseline:
            print(f"Hold buffers, worst build: {worst}, wanted at most {HOLD_LIMIT_13} for release 1.3")
            if worst > HOLD_LIMIT_13:
                miss(f"hold buffers {worst} over {HOLD_LIMIT_13}")

        # Slice ports in flat timing
        for mode, corner in RUNS:
            rows = port_rows(Path(args.flat) / f"ports_{mode}_{corner}.txt")
            setup = min(rows, key=lambda row: row[2])
            print(f"Slice ports, {mode} {corner}: worst setup margin {setup[2]:.1f} ps "
                  f"({setup[0]} {setup[1]}), wanted at least {SETUP_MARGIN:.0f} ps")
            if setup[2] < SETUP_MARGIN:
                miss(f"{mode} {corner} setup margin {setup[2]:.1f} ps at {setup[0]} {setup[1]}")
            hold = min(rows, key=lambda row: row[3])
            print(f"Slice ports, {mode} {corner}: worst hold {hold[3]:.1f} ps ({hold[0]} {hold[1]}), "
                  f"wanted at least 0 ps")
            if hold[3] < 0:
                miss(f"{mode} {corner} hold {hold[3]:.1f} ps at {hold[0]} {hold[1]}")

        # Area and power against the baseline release
        report = json.loads(Path(args.report).read_text())
        figures = report.get("figures", {})
        for figure in FIGURES:
            if figure not in figures:
                raise Unreadable(f"{args.report}: no figure {figure}")
            value = float(figures[figure])
            print(f"{figure}: {value:.4f}, baseline {baseline[figure]:.4f}")
            if value > baseline[figure]:
                miss(f"{figure} {value:.4f} over the baseline {baseline[figure]:.4f}")

        # The slice's own hold, setup, area and power against its baseline release
        if bool(args.slice_report) != bool(args.slice_baseline):
            raise Unreadable("give both --slice-report and --slice-baseline, or neither")
        if args.slice_report:
            slice_baseline = read_baseline(args.slice_baseline)
            slice_figures = json.loads(Path(args.slice_report).read_text()).get("figures", {})

            def slice_figure(name, source, label):
                if name not in source:
                    raise Unreadable(f"{label}: no figure {name}")
                return float(source[name])

            for mode in ("func", "shift"):
                hold = 1000.0 * slice_figure(f"hold_slack_{mode}_FF_ns", slice_figures, args.slice_report)
                print(f"Slice hold, {mode} FF: {hold:.1f} ps, wanted at least {SLICE_HOLD:.0f} ps")
                if hold < SLICE_HOLD:
                    miss(f"slice hold {hold:.1f} ps in {mode} at FF")
            setup = 1000.0 * slice_figure("setup_slack_ns", slice_figures, args.slice_report)
            floor = 1000.0 * slice_figure("setup_slack_ns", slice_baseline, args.slice_baseline) - SLICE_SETUP_FALL
            print(f"Slice setup: {setup:.1f} ps, wanted at least {floor:.1f} ps")
            if setup < floor:
                miss(f"slice setup {setup:.1f} ps under {floor:.1f} ps")
            for figure in ("cell_area_um2", "power_mw"):
                value = slice_figure(figure, slice_figures, args.slice_report)
                limit = SLICE_RISE * slice_figure(figure, slice_baseline, args.slice_baseline)
                print(f"Slice {figure}: {value:.4f}, at most {limit:.4f}")
                if value > limit:
                    miss(f"slice {figure} {value:.4f} over {limit:.4f}")
        # The top's clock, setup, area and power against release 1.2
        if not (bool(args.top_baseline) == bool(args.arrivals) == bool(args.insertion)):
            raise Unreadable("give --top-baseline, --arrivals and --insertion together, or none of them")
        if args.top_baseline:
            top_baseline = read_baseline(args.top_baseline)
            for figure in ("cell_area_um2", "power_mw", "mean_arrival_SS_ps"):
                if figure not in top_baseline:
                    raise Unreadable(f"{args.top_baseline}: no baseline for {figure}")
            setup = 1000.0 * float(figures.get("setup_slack_func_SS_ns", "nan"))
            if setup != setup:
                raise Unreadable(f"{args.report}: no figure setup_slack_func_SS_ns")
            print(f"Top setup, func SS: {setup:.1f} ps, wanted at least {TOP_SETUP:.0f} ps")
            if setup < TOP_SETUP:
                miss(f"top setup {setup:.1f} ps in func at SS")
            summary = (Path(args.flat) / "summary.txt").read_text()
            match = re.search(r"^func\s+SS\s+setup\s+(-?[\d.]+) ps", summary, re.M)
            if not match:
                raise Unreadable(f"{args.flat}/summary.txt: no func SS setup line")
            flat_setup = float(match.group(1))
            print(f"Flat setup, func SS: {flat_setup:.1f} ps, wanted at least {FLAT_SETUP:.0f} ps")
            if flat_setup < FLAT_SETUP:
                miss(f"flat setup {flat_setup:.1f} ps in func at SS")
            for corner in ("SS", "FF"):
                text = (Path(args.arrivals) / f"arrivals_{corner}.txt").read_text()
                match = re.search(rf"^registers\s+{corner}:\s+\d+ pins, mean ([\d.]+) ps, earliest ([\d.]+), "
                                  rf"latest ([\d.]+), spread ([\d.]+) ps", text, re.M)
                if not match:
                    raise Unreadable(f"{args.arrivals}/arrivals_{corner}.txt: no registers line")
                mean, spread = float(match.group(1)), float(match.group(4))
                print(f"Top registers at {corner}: mean {mean:.1f} ps, spread {spread:.1f} ps, "
                      f"wanted at most {SPREAD_LIMIT:.0f} ps")
                if spread > SPREAD_LIMIT:
                    miss(f"top registers spread {spread:.1f} ps at {corner}")
            match = re.search(r"^set wbd_clock_insertion\(SS\) ([\d.]+)$", Path(args.insertion).read_text(), re.M)
            if not match:
                raise Unreadable(f"{args.insertion}: no insertion delay at SS")
            mean = float(match.group(1))
            limit = top_baseline["mean_arrival_SS_ps"]
            print(f"Top registers' mean at SS from an ideal edge: {mean:.1f} ps, wanted no later than {limit:.1f} ps")
            if mean > limit:
                miss(f"mean clock arrival {mean:.1f} ps at SS after {limit:.1f} ps")
            clock_power = float(figures["clock_power_mw"])
            print(f"Clock network power: {clock_power:.3f} mW, wanted at most {CLOCK_POWER_LIMIT} mW")
            if clock_power > CLOCK_POWER_LIMIT:
                miss(f"clock power {clock_power:.3f} mW over {CLOCK_POWER_LIMIT} mW")
            for figure in ("cell_area_um2", "power_mw"):
                value = float(figures[figure])
                limit = TOP_RISE * top_baseline[figure]
                print(f"Top {figure}: {value:.4f}, at most {limit:.4f}")
                if value > limit:
                    miss(f"top {figure} {value:.4f} over {limit:.4f}")

    except (OSError, Unreadable, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"TARGETS NOT CHECKED: {error}")
        return 1

    if missed:
        return 1
    print("Release targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
