#!/usr/bin/env python3
"""Summed static IR drop of the slice and the top, per rail."""

import json
import re
import sys

LIMIT_PERCENT = 3.0
RAILS = ("VDD", "VSS")


def rail_drops(path):
    """Read the drop of every rail from the IR check of one sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        sys.exit(f"{path} has no IR check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%", item.get("text", ""))
        if not match:
            sys.exit(f"{path}: no drop figure in {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    print(f"{path}: status {check.get('status')}, " + ", ".join(f"{net} {drop:.3f} %" for net, drop in sorted(drops.items())))
    return drops


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ir_total.py SLICE_REPORT TOP_REPORT")
    slice_drops = rail_drops(sys.argv[1])
    top_drops = rail_drops(sys.argv[2])

    # Every rail must be in both reports
    missing = [f"{net} in {level}" for net in RAILS for level, drops in (("slice", slice_drops), ("top", top_drops))
               if net not in drops]
    if missing:
        sys.exit("no drop figure for " + ", ".join(missing))

    print(f"{'rail':6} {'slice %':>9} {'top %':>9} {'sum %':>9} {'limit %':>9}")
    missed = 0
    for net in RAILS:
        total = slice_drops[net] + top_drops[net]
        print(f"{net:6} {slice_drops[net]:9.3f} {top_drops[net]:9.3f} {total:9.3f} {LIMIT_PERCENT:9.1f}")
        if total > LIMIT_PERCENT:
            print(f"TARGET MISSED: {net} summed drop {total:.3f} %, wanted at most {LIMIT_PERCENT:.1f} %")
            missed += 1
        else:
            print(f"target met     {net} summed drop {total:.3f} %")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
