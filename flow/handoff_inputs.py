#!/usr/bin/env python3
# Parasitics for the hand-off

import argparse
import filecmp
import hashlib
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
INSTANCE = re.compile(r"^ ([A-Za-z_]\w*) (\S+) \(")


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def instances(path):
    # Cell and name of every instance of a netlist
    with open(path) as netlist:
        found = sorted(match.groups() for match in map(INSTANCE.match, netlist) if match)
    if not found:
        fail(f"no instances in {path}")
    return found


def divider(path):
    with open(path) as spef:
        for number, line in enumerate(spef):
            if line.startswith("*DIVIDER"):
                return line.split()[1]
            if number > 40:
                break
    fail(f"no *DIVIDER in the header of {path}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def normalize(source, target):
    # Write the slashes inside names plainly, under the divider '|', as
    # sign-off's extraction does. The layout's own DEF and SPEF escape only
    # the first slash of a kept module's cell name, which OpenROAD then takes
    # for a hierarchy and leaves unannotated.
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(source) as reader, open(target + ".new", "w") as writer:
        for line in reader:
            if line.startswith("*DIVIDER"):
                line = "*DIVIDER |\n"
            writer.write(line.replace("\\/", "/"))
    os.replace(target + ".new", target)


def choose(folder, signoff, level, notes):
    # Sign-off's extraction where it was made from this layout, else the flow's
    extracted = {corner: os.path.join(signoff, "parasitics", f"{corner}.spef") for corner in CORNERS}
    netlist = os.path.join(folder, "final.v")
    signoff_netlist = os.path.join(signoff, "layout", "final.v")
    present = [corner for corner, path in extracted.items() if os.path.isfile(path)]
    if len(present) == len(CORNERS) and os.path.isfile(signoff_netlist):
        if instances(signoff_netlist) == instances(netlist):
            notes.append(f"{level}: sign-off's extraction in {os.path.join(signoff, 'parasitics')}")
            return extracted, "sign-off extraction (make signoff)"
        notes.append(f"{level}: sign-off's extraction is of another layout, so the route stage's is used")
    elif present:
        notes.append(f"{level}: sign-off's extraction lacks corners, so the route stage's is used")
    else:
        notes.append(f"{level}: no sign-off extraction, so the route stage's is used")
    route = os.path.join(folder, "route.spef")
    return {corner: route for corner in CORNERS}, f"route stage, {route}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "SIGNOFF"),
                        help="a level, its build folder and its sign-off output folder")
    arguments = parser.parse_args()

    notes = []
    rows = []
    for level, folder, signoff in arguments.level:
        for name in ("final.def", "final.v", "final.gds"):
            if not os.path.isfile(os.path.join(folder, name)):
                fail(f"{level} has no {name} in {folder}")
        sources, origin = choose(folder, signoff, level, notes)
        for path in sources.values():
            if not os.path.isfile(path):
                fail(f"{level} has no parasitics {path}")

        # One RC set gives equal files; then one copy serves every corner
        sums = {corner: sha256(path) for corner, path in sources.items()}
        single = len(set(sums.values())) == 1
        for corner in CORNERS:
            tag = "" if single else f"_{corner}"
            normalized = os.path.join(arguments.work, "spef", f"{level}{tag}.spef")
            if not single or corner == CORNERS[0]:
                if divider(sources[corner]) == "|":
                    if os.path.lexists(normalized):
                        os.remove(normalized)
                    os.makedirs(os.path.dirname(normalized), exist_ok=True)
                    os.symlink(os.path.abspath(sources[corner]), normalized)
                elif (os.path.islink(normalized) or not os.path.isfile(normalized)
                      or os.path.getmtime(normalized) < os.path.getmtime(sources[corner])):
                    print(f"handoff: normalize {sources[corner]}")
                    normalize(sources[corner], normalized)
            rows.append((level, corner, os.path.abspath(sources[corner]), os.path.abspath(normalized),
                         f"{level}{tag}.spef", sums[corner], origin))
        notes.append(f"{level}: {'one parasitics file for every corner' if single else 'a parasitics file per corner'}")

    table = os.path.join(arguments.work, "inputs.tsv")
    with open(table + ".new", "w") as output:
        output.write("level\tcorner\tsource\tnormalized\thandoff_name\tsha256\torigin\n")
        for row in rows:
            output.write("\t".join(row) + "\n")
        for note in notes:
            output.write(f"# {note}\n")
    if os.path.isfile(table) and filecmp.cmp(table, table + ".new", shallow=False):
        os.remove(table + ".new")
    else:
        os.replace(table + ".new", table)
    for note in notes:
        print(f"handoff: {note}")


if __name__ == "__main__":
    main()
