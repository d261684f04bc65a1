#!/usr/bin/env python3
# Sign-off's worst slack beside the project's port slacks

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--ports", required=True, help="the project's timing of sign-off's layout in the same mode and corner")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Take the worst setup and hold of this mode and corner, in ps
    try:
        with open(arguments.report) as report:
            figures = json.load(report)["figures"]
        worst = [1000.0 * float(figures[f"{check}_slack_{arguments.mode}_{arguments.corner}_ns"]) for check in ("setup", "hold")]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: no worst slack of {arguments.mode} at {arguments.corner} in {arguments.report}: {error}")
        sys.exit(1)

    # Keep every port line of the project's timing, in place of its worst line
    with open(arguments.ports) as ports:
        lines = ports.read().splitlines()
    if not lines or not lines[0].startswith("worst "):
        print(f"FAIL: {arguments.ports} does not begin with its worst slack")
        sys.exit(1)
    lines[0] = f"worst {arguments.level} {arguments.corner} {worst[0]:.3f} {worst[1]:.3f}"
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
