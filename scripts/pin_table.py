#!/usr/bin/env python3
"""Pin table of a routed level"""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_table: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        point = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not point:
            sys.exit(f"pin_table: pin {name} has no shape or no place")
        if point.group(3) != "N":
            sys.exit(f"pin_table: pin {name} is turned ({point.group(3)}), which the table cannot hold")
        layer = shape.group(1)
        x1, y1, x2, y2 = (int(value) for value in shape.group(2, 3, 4, 5))
        x, y = int(point.group(1)), int(point.group(2))
        pins.append((name, layer, (x + (x1 + x2) / 2) / units, (y + (y1 + y2) / 2) / units,
                     (x2 - x1) / units, (y2 - y1) / units))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Write one row a signal pin: layer, centre and size in um
    pins = read_pins(args.def_file)
    with open(args.out, "w") as table:
        table.write(f"# Written by scripts/pin_table.py from the routed release 1.1 top\n")
        table.write("pin\tlayer\tx_um\ty_um\twidth_um\theight_um\n")
        for name, layer, x, y, width, height in sorted(pins):
            table.write(f"{name}\t{layer}\t{x:.3f}\t{y:.3f}\t{width:.3f}\t{height:.3f}\n")
    print(f"pin_table: {len(pins)} pins from {args.def_file} in {args.out}")


if __name__ == "__main__":
    main()
