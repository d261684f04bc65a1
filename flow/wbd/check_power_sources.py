"""Power sources check"""

import sys
import tomllib

# Compare the feed points of the sign-off configuration with those that the floorplan found under the bumps
configuration, found = sys.argv[1], sys.argv[2]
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
