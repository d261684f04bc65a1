#!/usr/bin/env python3
# Hand-off parasitics from sign-off

import argparse
import hashlib
import os
import re
import shutil
import sys

CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read a SPEF without its *DATE line: the digest, the line count and the design name
def spef_digest(path, level):
    if not os.access(path, os.R_OK):
        fail(f"missing or unreadable {path}")
    digest = hashlib.sha256()
    lines = 0
    design = None
    with open(path, "rb") as spef:
        first = spef.readline()
        if not first.startswith(b"*SPEF"):
            fail(f"{path} does not begin with *SPEF")
        digest.update(first)
        lines = 1
        for line in spef:
            lines += 1
            if line.startswith(b"*DATE"):
                continue
            if design is None and line.startswith(b"*DESIGN "):
                design = line.split(None, 1)[1].strip().strip(b'"').decode()
            digest.update(line)
    if design != level:
        fail(f"{path} is a SPEF of {design}, not of {level}")
    return digest.hexdigest(), lines


# Find the first line, *DATE aside, at which two SPEFs differ
def first_difference(first_path, second_path):
    with open(first_path, "rb") as first, open(second_path, "rb") as second:
        number = 0
        while True:
            number += 1
            one = first.readline()
            two = second.readline()
            if one.startswith(b"*DATE") and two.startswith(b"*DATE"):
                continue
            if one != two:
                return number, one.decode(errors="replace").rstrip(), two.decode(errors="replace").rstrip()
            if not one:
                return None


# Read a flat netlist: ports, cell instances with their pin connections, and assigns
# An instance without connections is a fill or tap cell, which sign-off leaves out of its netlist.
def read_netlist(path, level):
    if not os.access(path, os.R_OK):
        fail(f"missing or unreadable {path}")
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match or match.group(1) != level:
        fail(f"{path} holds no module {level}")
    ports = {name.strip() for name in match.group(2).split(",")}
    instances = {}
    physical = 0
    assigns = set()
    statement = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for item in match.group(3).split(";"):
        item = item.strip()
        if not item:
            continue
        keyword = item.split(None, 1)[0]
        if keyword in ("wire", "input", "output", "inout"):
            continue
        if keyword == "assign":
            assigns.add(" ".join(item.split()))
            continue
        parsed = statement.match(item)
        if not parsed:
            fail(f"{path}: unparsed statement: {item[:100]}")
        cell, name, body = parsed.groups()
        if not body.strip():
            physical += 1
            continue
        pins = {}
        for pin, net in connection.findall(body):
            # A bus pin takes a concatenation, most significant bit first
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit.lstrip("\\")
            elif net:
                pins[pin] = net.strip().lstrip("\\")
        instances[name.strip().lstrip("\\")] = (cell, pins)
    return ports, instances, assigns, physical


# List the nets and instance pins that a SPEF names, without its escapes
def spef_names(path):
    names = {}
    nets = set()
    pins = set()
    net_line = re.compile(r"^\*D_NET\s+(\S+)")
    pin_line = re.compile(r"^\*I\s+(\S+)")
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            found = net_line.match(line)
            if found:
                nets.add(names.get(found.group(1), found.group(1).replace("\\", "")))
                continue
            found = pin_line.match(line)
            if found:
                reference = found.group(1)
                instance, _, pin = reference.rpartition(":")
                pins.add((names.get(instance, instance.replace("\\", "")), pin))
    return nets, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the level's sign-off folder")
    parser.add_argument("--netlist", required=True, help="the netlist that is handed off")
    parser.add_argument("--out", required=True, help="the level's hand-off folder")
    parser.add_argument("--views-run", help="the sign-off folder whose parasitics the views read")
    arguments = parser.parse_args()
    level = arguments.level
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    # Compare the three corners' extraction
    say(f"Parasitics of {level} from {arguments.run}/parasitics, compared without their *DATE line")
    files = {corner: f"{arguments.run}/parasitics/{corner}.spef" for corner in CORNERS}
    digests = {}
    for corner in CORNERS:
        digest, lines = spef_digest(files[corner], level)
        digests[corner] = digest
        say(f"  {corner}.spef  {os.path.getsize(files[corner]):>11} bytes  {lines:>9} lines  sha256 without *DATE {digest[:16]}")
    equal = len(set(digests.values())) == 1
    if equal:
        say("The three corners are equal, so one file serves SS, TT and FF.")
    else:
        for corner in CORNERS[1:]:
            if digests[corner] != digests["SS"]:
                number, one, two = first_difference(files["SS"], files[corner])
                say(f"SS and {corner} differ first at line {number}: {one[:60]} | {two[:60]}")
        say("The corners differ, so each corner is handed off in a file of its own.")

    # Hold the whole run to the extraction that the views were written on
    if arguments.views_run:
        say("")
        say(f"Against the extraction of the views in {arguments.views_run}/parasitics")
        for corner in CORNERS:
            other = f"{arguments.views_run}/parasitics/{corner}.spef"
            digest, _ = spef_digest(other, level)
            if digest != digests[corner]:
                number, one, two = first_difference(files[corner], other)
                say(f"  {corner}: differs at line {number}")
                fail(f"the sign-off run's {corner}.spef differs from the one that the views of {level} read, "
                     f"first at line {number}: {one[:60]} | {two[:60]}")
            say(f"  {corner}: equal")

    # Compare the flow's netlist with sign-off's, fill and tap cells aside
    say("")
    signoff_netlist = f"{arguments.run}/layout/final.v"
    ports, instances, assigns, physical = read_netlist(arguments.netlist, level)
    signoff_ports, signoff_instances, signoff_assigns, signoff_physical = read_netlist(signoff_netlist, level)
    say(f"Netlist {arguments.netlist}: {len(instances)} cells, {physical} fill and tap cells")
    say(f"Sign-off's netlist {signoff_netlist}: {len(signoff_instances)} cells, {signoff_physical} fill and tap cells")
    differences = []
    if ports != signoff_ports:
        differences.append(f"ports differ: {sorted(ports ^ signoff_ports)[:5]}")
    if assigns != signoff_assigns:
        differences.append(f"assigns differ: {sorted(assigns ^ signoff_assigns)[:3]}")
    for name in sorted(set(instances) ^ set(signoff_instances))[:5]:
        differences.append(f"cell {name} is in one netlist only")
    for name in instances:
        if name in signoff_instances and instances[name] != signoff_instances[name]:
            differences.append(f"cell {name} differs: {instances[name][0]} against {signoff_instances[name][0]}")
            if len(differences) > 10:
                break
    if differences:
        for line in differences:
            say(f"  {line}")
        fail(f"the netlists of {level} differ, so the hand-off netlist must be sign-off's")
    say("The two netlists are equal in ports, cells, cell types and every pin's net, fill and tap cells aside.")

    # Check that every name of the SPEF is in the hand-off netlist
    nets = set(ports)
    connected = set()
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            nets.add(net)
            connected.add((name, pin))
    spef_nets, spef_pins = spef_names(files["SS"])
    missing_nets = sorted(spef_nets - nets)
    missing_pins = sorted(spef_pins - connected)
    say(f"SS.spef names {len(spef_nets)} nets and {len(spef_pins)} cell pins: "
        f"{len(missing_nets)} nets and {len(missing_pins)} pins missing from {arguments.netlist}")
    for net in missing_nets[:5]:
        say(f"  missing net {net}")
    for instance, pin in missing_pins[:5]:
        say(f"  missing pin {instance}/{pin}")
    if missing_nets or missing_pins:
        fail(f"the SPEF of {level} names nets or pins that its hand-off netlist lacks")

    # Copy the SPEF once, or once for each corner
    say("")
    os.makedirs(arguments.out, exist_ok=True)
    single = f"{arguments.out}/{level}.spef"
    per_corner = {corner: f"{arguments.out}/{level}_{corner}.spef" for corner in CORNERS}
    stale = list(per_corner.values()) if equal else [single]
    for path in stale:
        if os.path.exists(path):
            os.remove(path)
    copies = {single: files["SS"]} if equal else {per_corner[corner]: files[corner] for corner in CORNERS}
    for target, source in copies.items():
        shutil.copyfile(source, target + ".partial")
        os.replace(target + ".partial", target)
        say(f"Handed off {level}/{os.path.basename(target)} from {source}")

    with open(f"{arguments.out}/{level}_parasitics.txt.partial", "w") as output:
        output.write("\n".join(report) + "\n")
    os.replace(f"{arguments.out}/{level}_parasitics.txt.partial", f"{arguments.out}/{level}_parasitics.txt")


if __name__ == "__main__":
    main()
