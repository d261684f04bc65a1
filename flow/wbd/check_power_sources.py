"""Power sources check"""

import sys
import tomllib

# Compare the feed points of the sign-off configuration with those that the floorplan found under the bumps
# With --write, the configuration's lists are first written anew from the floorplan's, one line a bump.
write = "--write" in sys.argv
configuration, found = [argument for argument in sys.argv[1:] if argument != "--write"]
if write:
    with open(found, "rb") as file:
        points = tomllib.load(file).get("sources", {})
    with open(configuration) as file:
        text = file.read()
    for net, spacing in (("VDD", 50.0), ("VSS", 50.0)):
        rows = {}
        for layer, x, y in points.get(net, []):
            bump = (round((y + 8.0) // spacing), round((x + 8.0) // spacing))
            rows.setdefault(bump, []).append((layer, x, y))
        lines = []
        last_row = None
        for (row, column), bump in sorted(rows.items()):
            if row != last_row:
                centre = sorted({y for _, _, y in bump})[len({y for _, _, y in bump}) // 2]
                lines.append(f"  # bumps at y = {centre:g} um")
                last_row = row
            lines.append("  " + ", ".join(f'["{layer}", {x:g}, {y:g}]' for layer, x, y in sorted(bump, key=lambda p: (p[1], p[2]))) + ",")
        start = text.index(f"sources.{net} = [")
        end = text.index("\n]", start)
        text = text[:start] + f"sources.{net} = [\n" + "\n".join(lines) + text[end:]
    with open(configuration, "w") as file:
        file.write(text)
with open(configuration, "rb") as file:
    committed = tomllib.load(file).get("power", {}).get("sources", {})
with open(found, "rb") as file:
    built = tomllib.load(file).get("sources", {})

failed = False
for net in sorted(set(committed) | set(built)):
    have = {tuple(point) for point in committed.get(net, [])}
    want = {tuple(point) for point in built.get(net, [])}
    print(f"{net}: {len(have)} feed points in {configuration}, {len(want)} under the bumps")
    for point in sorted(want - have)[:5]:
        print(f"  missing {list(point)}")
    for point in sorted(have - want)[:5]:
        print(f"  not under a bump {list(point)}")
    failed |= have != want
if failed:
    sys.exit("FAIL: the power sources differ from the bump feed points")
print("The power sources are the bump feed points")
