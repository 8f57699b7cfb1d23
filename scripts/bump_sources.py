#!/usr/bin/env python3
# Bump feed points of the top
#
# Reads the M9 straps of a routed DEF and prints the [power] sources of the
# bump array. Bumps stand at a 50 um pitch from 25 um, alternating VDD and
# VSS along rows and columns. Each 16 um pad feeds every strap of its own
# net that lies under it, at three points 6 um apart along the strap.
import argparse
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

def source_lines(points):
    return [f"sources.{net} = [" + ", ".join('["M9", %.3f, %.3f]' % point for point in points[net]) + "]"
            for net in ("VDD", "VSS")]

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--points", help="also write the points as a table of net, x and y (um)")
    parser.add_argument("--config", help="say whether this sign-off configuration holds the same points")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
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
    lines = source_lines(points)
    print(f"bump_sources: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, "
          f"{len(points['VDD'])} and {len(points['VSS'])} points", file=sys.stderr)

    # Write the table for the IR-drop check
    if arguments.points:
        with open(arguments.points, "w") as table:
            table.write(f"# bump feed points of {arguments.def_file} (um)\nnet\tx\ty\n")
            for net in ("VDD", "VSS"):
                for x, y in points[net]:
                    table.write(f"{net}\t{x:.3f}\t{y:.3f}\n")
    else:
        print("\n".join(lines))

    # Compare with the configuration, which a grid change leaves behind
    if arguments.config:
        held = [line.strip() for line in open(arguments.config) if line.startswith("sources.")]
        if held == lines:
            print(f"bump_sources: {arguments.config} holds the same points", file=sys.stderr)
        else:
            print(f"bump_sources: note: {arguments.config} holds other points than this layout's bumps; "
                  f"run this script without --points to get its lines", file=sys.stderr)

main()
