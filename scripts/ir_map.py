#!/usr/bin/env python3
"""Drop map of one rail from a voltage file of the IR analysis, as a PNG."""

import argparse
import csv
import re
import struct
import sys
import zlib


def read_layout(path):
    """Die area and the placed slices' boxes, in microns, from a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"{path}: no units or die area")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    slices = []
    for match in re.finditer(r"- (u_slice_\d+) wbd_slice \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
        slices.append((match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale))
    return die, slices


def colour(fraction):
    """Blue through green and yellow to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--slice-size", default="203.96x62.10")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels a micron")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    (x0, y0, x1, y1), slices = read_layout(args.def_file)
    slice_width, slice_height = (float(value) for value in args.slice_size.split("x"))
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1

    # Worst drop in each pixel, from every instance pin on the net
    worst = [None] * (width * height)
    slice_drops = {}
    count = 0
    with open(args.voltages) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"{args.voltages}: unexpected header {header}")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"{args.voltages}: unparsed line {row}")
            drop = args.supply - volts if args.net == "VDD" else volts
            if re.fullmatch(r"u_slice_\d+", row[0]):
                slice_drops[row[0]] = drop
                continue
            column = int((x - x0) * args.scale)
            line = int((y1 - y) * args.scale)
            if 0 <= column < width and 0 <= line < height:
                index = line * width + column
                if worst[index] is None or drop > worst[index]:
                    worst[index] = drop
            count += 1
    if not count:
        sys.exit(f"{args.voltages}: no instance pins")
    missing = [name for name, _, _ in slices if name not in slice_drops]
    if missing:
        sys.exit(f"{args.voltages}: no voltage for {', '.join(missing)}")
    top = max(max(value for value in worst if value is not None), max(slice_drops.values()))

    # Cells in colour, each slice filled with its own supply pins' drop and framed in white
    pixels = bytearray(width * height * 3)
    for name, sx, sy in slices:
        rgb = colour(slice_drops[name] / top)
        for line in range(int((y1 - sy - slice_height) * args.scale), int((y1 - sy) * args.scale)):
            for column in range(int((sx - x0) * args.scale), int((sx + slice_width - x0) * args.scale)):
                border = (line in (int((y1 - sy - slice_height) * args.scale), int((y1 - sy) * args.scale) - 1)
                          or column in (int((sx - x0) * args.scale), int((sx + slice_width - x0) * args.scale) - 1))
                index = (line * width + column) * 3
                pixels[index:index + 3] = bytes((255, 255, 255) if border else rgb)
    for index, value in enumerate(worst):
        if value is not None:
            pixels[index * 3:index * 3 + 3] = bytes(colour(value / top))
    write_png(args.png, width, height, pixels)

    print(f"{args.net}: worst drop {top * 1e3:.1f} mV ({top / args.supply * 100:.2f} %) over {count} pins")
    for name in sorted(slice_drops):
        print(f"  {name}: {slice_drops[name] * 1e3:.1f} mV ({slice_drops[name] / args.supply * 100:.2f} %)")
    print(f"Wrote {args.png}, blue 0 mV to red {top * 1e3:.1f} mV")


if __name__ == "__main__":
    main()
