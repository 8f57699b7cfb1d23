#!/usr/bin/env python3
# Bump feed points for the top's sign-off configuration
#
# Reads the M8 and M9 straps of a routed DEF and prints the [power] sources
# of the 50 um bump array. Bumps alternate VDD and VSS along rows and
# columns, and each lands on its own net's M9 strap. A bump is taken as
# three points 6 um apart along that strap, the width of its 16 um pad.
import re
import sys

def straps(text, net, layer):
    body = re.search(r"- %s .*?;\n" % net, text[text.index("SPECIALNETS"):], re.S).group(0)
    shapes = re.findall(r"%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)" % layer, body)
    if not shapes:
        sys.exit(f"bump_sources: no {layer} straps of {net}")
    index = 1 if layer == "M9" else 2
    return sorted({int(shape[index]) for shape in shapes})

def main():
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    columns = {net: straps(text, net, "M9") for net in ("VDD", "VSS")}
    rows = {net: straps(text, net, "M8") for net in ("VDD", "VSS")}
    if len(columns["VDD"]) != len(columns["VSS"]) or len(rows["VDD"]) != len(rows["VSS"]):
        sys.exit("bump_sources: VDD and VSS straps differ in number")

    # Place a bump at each crossing of a strap pair and alternate the nets
    points = {"VDD": [], "VSS": []}
    for i, (vdd_x, vss_x) in enumerate(zip(columns["VDD"], columns["VSS"])):
        for j, (vdd_y, vss_y) in enumerate(zip(rows["VDD"], rows["VSS"])):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            x = vdd_x if net == "VDD" else vss_x
            centre = (vdd_y + vss_y) / 2
            for offset in (-6 * units, 0, 6 * units):
                y = centre + offset
                if die[1] + units <= y <= die[3] - units:
                    points[net].append((x / units, y / units))

    for net in ("VDD", "VSS"):
        entries = ", ".join('["M9", %.3f, %.3f]' % point for point in points[net])
        print(f"sources.{net} = [{entries}]")
    print(f"# {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points", file=sys.stderr)

main()
