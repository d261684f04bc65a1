#!/usr/bin/env python3
"""Excerpt one level's sign-off run for runs/signoff: its summary lines and chosen report items."""

import argparse
import json
import re
import sys

ITEMS = [
    ("power", "total"), ("ir", "drop/VDD"), ("ir", "drop/VSS"), ("slack", "setup/func/SS"),
    ("slack", "hold/func/FF"), ("slack", "hold/shift/FF"), ("clocks", "slew/func/TT"),
    ("clocks", "port_skew/func/SS/clk"), ("clocks", "port_skew/func/FF/clk"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="output of make signoff")
    parser.add_argument("--report", required=True, help="the level's report.json")
    parser.add_argument("--level", required=True)
    parser.add_argument("--title", required=True, help="first line: which run this is")
    args = parser.parse_args()

    # Cut this level's whole run out of the log, from its first line to its verdict
    # A partial run of the same level, such as the slice's extraction for its views, is passed over.
    lines = open(args.log).read().splitlines()
    end = next((n for n, line in enumerate(lines) if re.match(rf"SIGNOFF (PASS|OPEN|FAIL) {args.level}[: ]", line)), None)
    if end is None:
        print(f"FAIL: {args.log} holds no whole sign-off run of {args.level} with a verdict")
        return 1
    start = next((n for n in range(end, -1, -1) if re.match(rf"signoff \S+: {args.level} \(", lines[n])), None)
    if start is None:
        print(f"FAIL: the verdict of {args.level} in {args.log} has no run before it")
        return 1
    output = [args.title, ""] + [re.sub(r"logs in \S*/build/", "logs in build/", line) for line in lines[start:end + 1]]

    # List the chosen items and every record item
    report = json.load(open(args.report))
    checks = report.get("checks", {})
    output += ["", "Items of the report (report.json)"]
    for check, name in ITEMS:
        for item in checks.get(check, {}).get("items", []):
            if item.get("name") == name:
                output.append(f"{check} {name}: {item['status']} {item['text']}")
    for check in ("goals", "record"):
        for item in checks.get(check, {}).get("items", []):
            output.append(f"{check} {item['name']}: {item['status']} {item['text']}")
    print("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
