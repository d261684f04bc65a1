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
        print(f"Hold buffers, worst build: {worst}, wanted at most {HOLD_LIMIT}")
        if worst > HOLD_LIMIT:
            miss(f"hold buffers {worst} over {HOLD_LIMIT}")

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
    except (OSError, Unreadable, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"TARGETS NOT CHECKED: {error}")
        return 1

    if missed:
        return 1
    print("Release targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
