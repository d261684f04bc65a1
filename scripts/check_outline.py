#!/usr/bin/env python3
# Hand-off outline check

import argparse
import sys

import klayout.db as kdb


def read_lef(path, macro):
    """Return the macro's SIZE and every pin and obstruction shape as (owner, layer, box)."""
    size = None
    origin = (0.0, 0.0)
    shapes = []
    owner = None
    layer = None
    inside = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                owner = "pin " + words[1]
            elif keyword == "OBS":
                owner = "obstruction"
            elif keyword == "LAYER" and owner:
                layer = words[1]
            elif keyword == "RECT":
                values = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
                if len(values) == 5:
                    values = values[1:]
                if len(values) != 4:
                    sys.exit(f"{path}:{number}: unreadable RECT: {line.strip()}")
                x0, y0, x1, y1 = values
                shapes.append((owner, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif keyword == "POLYGON":
                values = [float(word) for word in words[1:] if word != ";"]
                if len(values) < 6 or len(values) % 2:
                    sys.exit(f"{path}:{number}: unreadable POLYGON: {line.strip()}")
                xs, ys = values[0::2], values[1::2]
                shapes.append((owner, layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword in ("PATH", "VIA") and owner:
                sys.exit(f"{path}:{number}: {keyword} shapes are not read by this check: {line.strip()}")
            elif keyword == "END" and len(words) > 1 and words[1] == macro:
                inside = False
    if size is None:
        sys.exit(f"{path}: no SIZE for macro {macro}")
    if origin != (0.0, 0.0):
        sys.exit(f"{path}: macro {macro} has ORIGIN {origin}; the check expects the outline at (0, 0)")
    return size, shapes


def outside(box, width, height):
    """Return how far a box reaches past the outline, in um, or 0."""
    x0, y0, x1, y1 = box
    return max(0.0, -x0, -y0, x1 - width, y1 - height)


def check_lef(path, macro):
    (width, height), shapes = read_lef(path, macro)
    print(f"LEF {path}: {macro} is {width} x {height} um, {len(shapes)} pin and obstruction shapes")
    worst = {}
    for owner, layer, box in shapes:
        reach = outside(box, width, height)
        if reach > 0:
            group = ("obstruction" if owner == "obstruction" else "pin", layer)
            count, deepest, example = worst.get(group, (0, 0.0, None))
            worst[group] = (count + 1, max(deepest, reach), example or (owner, box))
    for (kind, layer), (count, deepest, (owner, box)) in sorted(worst.items()):
        print(f"OUTLINE MISSED: {macro} LEF {kind} shapes on {layer}: {count} reach up to {deepest * 1000:.0f} nm "
              f"past the outline, such as {owner} {box}")
    return (width, height), not worst


def check_gds(path, top, width, height):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"{path}: no cell {top}")
    die = kdb.DBox(0, 0, width, height)
    print(f"GDS {path}: {top} spans {cell.dbbox()}, die {die}")

    # Search only the strips beyond the die on the layers whose extent leaves it
    far = max(width, height) + 100.0
    strips = [kdb.DBox(-far, -far, far, 0), kdb.DBox(-far, height, far, far),
              kdb.DBox(-far, -far, 0, far), kdb.DBox(width, -far, far, far)]
    passed = True
    for index in layout.layer_indexes():
        extent = cell.dbbox_per_layer(index)
        if extent.empty() or extent.inside(die):
            continue
        info = layout.get_info(index)
        count = 0
        deepest = 0.0
        cells = set()
        for strip in strips:
            shapes = cell.begin_shapes_rec_touching(index, strip)
            while not shapes.at_end():
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                reach = outside((box.left, box.bottom, box.right, box.top), width, height)
                if reach > 1e-6:
                    count += 1
                    deepest = max(deepest, reach)
                    cells.add(shapes.cell().name)
                shapes.next()
        if count:
            passed = False
            named = ", ".join(sorted(cells)[:3]) + (" and others" if len(cells) > 3 else "")
            print(f"OUTLINE MISSED: {top} GDS layer {info.layer}/{info.datatype}: {count} shapes reach up to "
                  f"{deepest * 1000:.0f} nm past the die, in {named}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Fail on any LEF or GDS shape outside a block's outline")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--gds")
    args = parser.parse_args()

    (width, height), lef_passed = check_lef(args.lef, args.macro)
    gds_passed = check_gds(args.gds, args.macro, width, height) if args.gds else True
    if lef_passed and gds_passed:
        print(f"Every shape of {args.macro} lies inside its outline")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
