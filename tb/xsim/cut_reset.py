#!/usr/bin/env python3
# Flop reset removal

import re
import sys


def main():
    # Arguments
    if len(sys.argv) != 4:
        sys.exit("usage: cut_reset.py NETLIST OUTPUT FLOP")
    netlist_path, output_path, flop = sys.argv[1:]
    with open(netlist_path) as netlist_file:
        text = netlist_file.read()

    # Find the flop instance
    pattern = re.compile(r"\\" + re.escape(flop) + r"\$_[A-Z0-9_]+\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"cut_reset.py: no flop named {flop} in {netlist_path}")
    pins = match.group(1)
    output = re.search(r"\.QN\(([^)]*)\)", pins)
    data = re.search(r"\.D\(([^)]*)\)", pins)
    if output is None or data is None:
        sys.exit(f"cut_reset.py: flop {flop} has no QN or D pin")

    # Tie the data input to the output
    # The flop then never takes its reset value, and its inverting output
    # toggles the unknown start state, which stays unknown.
    cut_pins = pins[:data.start()] + f".D({output.group(1)})" + pins[data.end():]
    text = text[:match.start(1)] + cut_pins + text[match.end(1):]
    with open(output_path, "w") as output_file:
        output_file.write(text)
    print(f"cut_reset.py: {flop} data input {data.group(1)} replaced by its output {output.group(1)}")


if __name__ == "__main__":
    main()
