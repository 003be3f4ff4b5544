#!/usr/bin/env python3
# =============================================================================
# power_sources.py  Bump feed points on the top's M9 straps
# =============================================================================
"""Usage: power_sources.py DEF

Prints the [power] sources of the top's sign-off configuration. Each rail has
its own bumps on a 50 um grid, VSS offset from VDD by half a pitch both ways,
and each bump feeds the M9 straps of its rail under its 16 um pad. A feed point
is written where a strap crosses the pad's centre line and 6 um either side."""

import re
import sys

BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
POINT_OFFSETS_UM = (-6.0, 0.0, 6.0)
FIRST_BUMP_UM = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}


def read_straps(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    straps = {}
    for net_text in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        net = net_text.split()[0]
        for found in re.finditer(r"M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(-?\d+)\s*\)",
                                 net_text):
            width, x, y1, x2, y2 = found.groups()
            if x2 not in ("*", x):
                continue
            straps.setdefault(net, []).append(
                (float(x) / scale, min(float(y1), float(y2)) / scale, max(float(y1), float(y2)) / scale))
    return die, straps


def sources(die, straps):
    x0, y0, x1, y1 = die
    points = {}
    for net, (first_x, first_y) in FIRST_BUMP_UM.items():
        found = []
        bump_y = y0 + first_y
        while bump_y + PAD_UM / 2 <= y1:
            bump_x = x0 + first_x
            while bump_x + PAD_UM / 2 <= x1:
                for x, low, high in straps.get(net, []):
                    if abs(x - bump_x) > PAD_UM / 2:
                        continue
                    for offset in POINT_OFFSETS_UM:
                        y = bump_y + offset
                        if low <= y <= high:
                            found.append((x, y))
                bump_x += BUMP_PITCH_UM
            bump_y += BUMP_PITCH_UM
        points[net] = found
    return points


def main(arguments):
    if len(arguments) != 1:
        print(__doc__)
        return 1
    die, straps = read_straps(arguments[0])
    points = sources(die, straps)
    print("# Written by scripts/power_sources.py from the placed top.")
    for net in ("VDD", "VSS"):
        if not points[net]:
            print("no M9 strap of %s under any bump" % net, file=sys.stderr)
            return 1
        entries = ", ".join('["M9", %.3f, %.3f]' % point for point in points[net])
        print("sources.%s = [%s]" % (net, entries))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
