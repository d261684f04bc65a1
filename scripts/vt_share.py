#!/usr/bin/env python3
"""SLVT share of a netlist's standard cells"""
import re
import sys

LIMIT_PCT = 28.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def count(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    cell = re.compile(r"^\s*(\w+_ASAP7_75t_(SL|L|R|SRAM))\s+\S+\s*\(", re.M)
    with open(path) as netlist:
        text = netlist.read()
    for match in cell.finditer(text):
        master = match.group(1)
        # Fill, tap and decap cells carry no logic and are left out
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main(paths):
    failed = False
    for path in paths:
        counts = count(path)
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL {path}: no standard cell found")
            failed = True
            continue
        share = 100.0 * counts["SLVT"] / total
        verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        parts = ", ".join(f"{name} {value}" for name, value in counts.items())
        print(f"{verdict} {path}: SLVT {share:.1f}% of {total} cells (at most {LIMIT_PCT:.0f}%); {parts}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: vt_share.py NETLIST...")
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
