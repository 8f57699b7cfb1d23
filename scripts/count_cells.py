#!/usr/bin/env python3
# Cell counts of a netlist

import argparse
import collections
import re
import sys

CLASSES = [
    ("macro", re.compile(r"^fake(ram|regfile)")),
    ("flop", re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
    ("latch", re.compile(r"^(DHL|DLL)")),
    ("clock_gate", re.compile(r"^ICG")),
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("inverter", re.compile(r"^INV")),
    ("tie", re.compile(r"^TIE")),
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def parse_modules(path):
    # Collect each module's instances by type
    modules = {}
    current = None
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            header = re.match(r"^\s*module\s+(\\\S+|[\w$]+)", line)
            if header:
                current = collections.Counter()
                modules[header.group(1)] = current
                continue
            if re.match(r"^\s*endmodule", line):
                current = None
                continue
            if current is None:
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                current[match.group(1)] += 1
    return modules


def flatten(modules, name, memo):
    # Count leaf cells below one module
    if name in memo:
        return memo[name]
    counts = collections.Counter()
    for cell_type, number in modules[name].items():
        if cell_type in modules:
            for leaf, leaf_number in flatten(modules, cell_type, memo).items():
                counts[leaf] += leaf_number * number
        else:
            counts[cell_type] += number
    memo[name] = counts
    return counts


def classify(cell_type):
    base = VT_SUFFIX.sub("", cell_type)
    for name, pattern in CLASSES:
        if pattern.match(base):
            return name

    # Count hardened blocks apart from standard cells
    if not VT_SUFFIX.search(cell_type):
        return "block"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-slvt", type=float, help="largest SLVT share of standard cells, in percent")
    options = parser.parse_args()

    # Count leaf cells
    modules = parse_modules(options.netlist)
    if options.top not in modules:
        sys.exit(f"count_cells: no module {options.top} in {options.netlist}")
    counts = flatten(modules, options.top, {})

    # Sum by class and threshold voltage
    by_class = collections.Counter()
    by_vt = collections.Counter()
    for cell_type, number in counts.items():
        cell_class = classify(cell_type)
        by_class[cell_class] += number
        if cell_class in ("macro", "block", "physical"):
            continue
        match = VT_SUFFIX.search(cell_type)
        by_vt[VT_NAMES[match.group(1)] if match else "other"] += number

    # Print summary
    standard = sum(by_vt.values())
    logic_cells = standard - by_class["buffer"] - by_class["tie"]
    print(f"netlist {options.netlist}")
    print(f"top {options.top}")
    print(f"standard_cells {standard}")
    print(f"logic_cells {logic_cells}")
    for name, _ in CLASSES + [("block", None), ("logic", None)]:
        print(f"class {name} {by_class[name]}")
    for vt in ("LVT", "RVT", "SLVT", "SRAM", "other"):
        share = 100.0 * by_vt[vt] / standard if standard else 0.0
        print(f"vt {vt} {by_vt[vt]} {share:.1f}%")
    print("cells by type")
    for cell_type, number in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {cell_type} {number}")

    # Check SLVT share
    if options.max_slvt is not None:
        share = 100.0 * by_vt["SLVT"] / standard if standard else 0.0
        if share > options.max_slvt:
            print(f"count_cells: SLVT share {share:.1f}% over {options.max_slvt:.1f}%")
            sys.exit(1)
        print(f"count_cells: SLVT share {share:.1f}% within {options.max_slvt:.1f}%")


if __name__ == "__main__":
    main()
