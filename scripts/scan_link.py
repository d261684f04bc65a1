#!/usr/bin/env python3
"""Reconnect one instance pin of a netlist to another net."""

import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: scan_link.py NETLIST INSTANCE PIN NET OUTPUT")
    netlist, instance, pin, net, output = sys.argv[1:]
    print(f"Reconnecting {instance}/{pin} to {net} in {netlist}")
    with open(netlist) as handle:
        text = handle.read()

    # Find the instance and its pin connection
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not start:
        sys.exit(f"error: no instance {instance}")
    end = text.find(");", start.end())
    body = text[start.end():end]
    connection = re.compile(r"\." + re.escape(pin) + r"\((\{[^}]*\}|[^()]*)\)")
    found = connection.findall(body)
    if len(found) != 1:
        sys.exit(f"error: {instance} has {len(found)} connections of pin {pin}")
    print(f"Old connection: {' '.join(found[0].split())}")

    # Write the copy with the new connection
    body = connection.sub(f".{pin}({net})", body)
    with open(output, "w") as handle:
        handle.write(text[:start.end()] + body + text[end:])
    print(f"Wrote {output}")


if __name__ == "__main__":
    main()
