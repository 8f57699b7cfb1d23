#!/usr/bin/env python3
# Bump feed points for the top's sign-off configuration
#
# Reads the M9 straps of a routed DEF and prints the [power] sources of the
# bump array. Bumps stand at a 50 um pitch from 25 um, alternating VDD and
# VSS along rows and columns. Each 16 um pad feeds every strap of its own
# net that lies under it, at three points 6 um apart along the strap.
import re
import sys

PITCH = 50.0
FIRST = 25.0
PAD = 16.0

def strap_centres(text, net, units):
    body = re.search(r"- %s .*?;\n" % net, text[text.index("SPECIALNETS"):], re.S).group(0)
    shapes = re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body)
    if not shapes:
        sys.exit(f"bump_sources: no M9 straps of {net}")
    return sorted({(int(shape[1]) / units, int(shape[0]) / units) for shape in shapes})

def main():
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    straps = {net: strap_centres(text, net, units) for net in ("VDD", "VSS")}

    # Feed each bump's own straps under its pad
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    columns = int((die[2] - FIRST) // PITCH) + 1
    rows = int((die[3] - FIRST) // PITCH) + 1
    for i in range(columns):
        for j in range(rows):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            x_bump = FIRST + PITCH * i
            y_bump = FIRST + PITCH * j
            under = [x for x, width in straps[net] if abs(x - x_bump) + width / 2 <= PAD / 2]
            if not under:
                sys.exit(f"bump_sources: no {net} strap under the bump at ({x_bump}, {y_bump})")
            bumps[net] += 1
            for x in under:
                for offset in (-6.0, 0.0, 6.0):
                    y = y_bump + offset
                    if die[1] + 1 <= y <= die[3] - 1:
                        points[net].append((x, y))

    for net in ("VDD", "VSS"):
        entries = ", ".join('["M9", %.3f, %.3f]' % point for point in points[net])
        print(f"sources.{net} = [{entries}]")
    print(f"bump_sources: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, "
          f"{len(points['VDD'])} and {len(points['VSS'])} points", file=sys.stderr)

main()
