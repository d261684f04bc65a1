#!/usr/bin/env python3
"""Sort the top's clock tree cells by size and gating, with sign-off's power of each group."""

import argparse
import csv
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="table of tree cells from make clock-power-top")
    parser.add_argument("--power", required=True, help="instances.tsv of the top's sign-off power check")
    args = parser.parse_args()

    # Read sign-off's power of every top-level instance
    power = {}
    with open(args.power) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])

    # Group the tree cells, failing on any that sign-off did not report
    groups = defaultdict(lambda: [0, 0.0])
    with open(args.tree) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        print(f"FAIL: {args.tree} lists no tree cell")
        return 1
    for row in rows:
        row["cell"] = row["cell"].replace("\\", "")
    missing = [row["cell"] for row in rows if row["cell"] not in power]
    if missing:
        print(f"FAIL: {len(missing)} tree cells have no power in {args.power}, first {missing[0]}")
        return 1
    for row in rows:
        kind = "gated" if row["gated"] == "1" else "ungated"
        role = "gate" if row["master"].startswith("ICG") else ("delay" if row["fanout"] == "1" else "branch")
        for key in ((kind, row["master"], role), (kind, "all", "")):
            groups[key][0] += 1
            groups[key][1] += power[row["cell"]]

    print(f"{'part':<9} {'cell':<22} {'role':<7} {'cells':>6} {'mW':>8}")
    for key in sorted(groups):
        count, watts = groups[key]
        print(f"{key[0]:<9} {key[1]:<22} {key[2]:<7} {count:>6} {watts * 1e3:>8.3f}")
    total = sum(groups[key][1] for key in groups if key[1] == "all")
    print(f"{'all':<9} {'':<22} {'':<7} {len(rows):>6} {total * 1e3:>8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
