#!/usr/bin/env python3
"""Table of the top's worst drop with each level made ideal, from the runs of ir-layers-top."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: ir_layers_table.py NET FOLDER LEVEL...")
    net, folder, levels = sys.argv[1], sys.argv[2], sys.argv[3:]
    drops = {}
    for level in levels:
        path = f"{folder}/{net}_{level}.log"
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"cannot read {path}: {error}")
        match = re.search(r"Percentage drop\s*:\s*([0-9.]+)\s*%", text)
        if not match or "IR_LAYERS done" not in text:
            sys.exit(f"{path}: the run did not finish")
        drops[level] = float(match.group(1))
    if "none" not in drops:
        sys.exit("the run as drawn (none) is missing")
    print(f"{net}: worst drop as drawn {drops['none']:.2f} %")
    print(f"{'level made ideal':18} {'drop %':>8} {'share %':>8}")
    for level in levels:
        if level != "none":
            print(f"{level:18} {drops[level]:8.2f} {drops['none'] - drops[level]:8.2f}")


if __name__ == "__main__":
    main()
