#!/usr/bin/env python3
# ============================================================================
# check_power_sources.py   Sign-off supply taps against the floorplan's
# ============================================================================
"""Usage: check_power_sources.py CONFIG SOURCES_JSON
"""

import json
import sys
import tomllib

TOLERANCE_UM = 2.0


def as_set(points):
    return sorted((str(layer), round(float(x), 2), round(float(y), 2)) for layer, x, y in points)


def same(first, second):
    if len(first) != len(second):
        return False
    return all(a[0] == b[0] and abs(a[1] - b[1]) <= TOLERANCE_UM and abs(a[2] - b[2]) <= TOLERANCE_UM
               for a, b in zip(first, second))


def main(argv):
    if len(argv) != 3:
        sys.stderr.write(__doc__)
        return 2
    with open(argv[1], "rb") as handle:
        config = tomllib.load(handle)
    with open(argv[2]) as handle:
        floorplan = json.load(handle)

    configured = config.get("power", {}).get("sources", {})
    wanted = {net: as_set(points) for net, points in floorplan.items()}
    if not wanted:
        sys.stderr.write("check_power_sources.py: no taps in %s\n" % argv[2])
        return 1

    differ = sorted(net for net in set(wanted) | set(configured)
                    if not same(as_set(configured.get(net, [])), wanted.get(net, [])))
    if not differ:
        print("power sources: %s agree with the floorplan" % ", ".join(sorted(wanted)))
        return 0

    print("power sources differ from the floorplan for %s; the floorplan gives:" % ", ".join(differ))
    print("[power]")
    for net in sorted(wanted):
        points = ", ".join('["%s", %.2f, %.2f]' % point for point in wanted[net])
        print("sources.%s = [%s]" % (net, points))
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
