#!/usr/bin/env python3
# Early arcs and header of the top's timing model

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TIMING_TYPE = re.compile(r"^(\s*)timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def read_early(path):
    # Early less late arrival of each output and clock edge, by transition
    shifts = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "clock", "rise_early", "rise_late", "fall_early", "fall_late"]:
            fail(f"unexpected columns in {path}")
        for line in table:
            port, clock, rise_early, rise_late, fall_early, fall_late = line.split()
            shift = {}
            for edge, early, late in (("rise", rise_early, rise_late), ("fall", fall_early, fall_late)):
                if not (NUMBER.fullmatch(early) and NUMBER.fullmatch(late)):
                    continue
                shift[edge] = min(0.0, float(early) - float(late))
            shifts[(port, clock)] = shift
    if not shifts:
        fail(f"no arrivals in {path}")
    return shifts


def early_copy(group, shift):
    # The group with its delays moved by the shift of their transition
    copy = []
    table = None
    for line in group:
        match = TIMING_TYPE.match(line)
        if match:
            copy.append(line)
            copy.append(f'{match.group(1)}sdf_cond : "1\'b1";\n')
            continue
        match = TABLE.match(line)
        if match:
            table = match.group(1)
        if table in ("cell_rise", "cell_fall") and '"' in line:
            edge = "rise" if table == "cell_rise" else "fall"
            if edge not in shift:
                return None
            parts = line.split('"')
            for index in range(1, len(parts), 2):
                if "index" not in parts[index - 1]:
                    parts[index] = NUMBER.sub(lambda number: f"{float(number.group()) + shift[edge]:.5f}", parts[index])
            line = '"'.join(parts)
        copy.append(line)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True)
    arguments = parser.parse_args()
    shifts = read_early(arguments.early)

    with open(arguments.model) as model:
        lines = model.readlines()
    output = [
        f"/* {arguments.level} timing model, corner {arguments.corner}, mode {arguments.mode}\n",
        "   Written by OpenSTA's write_timing_model from the final layout with its\n",
        f"   parasitics and {arguments.source} (SIGNOFF_MODE={arguments.mode}), without\n",
        "   its driving cells and loads (make handoff). Arcs hold the corner's own\n",
        "   delays without derates, and the clock pins take an ideal edge.\n",
        "   Early times stand in the groups with an sdf_cond. Each is its late\n",
        "   group moved by the difference between the early and the late arrival\n",
        "   at the port without load. README.txt lists the pins that the model\n",
        "   covers. */\n",
    ]
    pin = None
    added = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if pin is None or not TIMING.match(line):
            output.append(line)
            index += 1
            continue

        # Take the whole timing group
        depth = 0
        group = []
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        output.extend(group)
        kind = next((m.group(2) for m in map(TIMING_TYPE.match, group) if m), "")
        related = next((m.group(1) for m in map(RELATED.match, group) if m), "")
        if kind not in ("rising_edge", "falling_edge"):
            continue
        if (pin, related) not in shifts:
            fail(f"no early arrival of {pin} from {related} in {arguments.early}")
        copy = early_copy(group, shifts[(pin, related)])
        if copy is None:
            fail(f"{pin} from {related} has a transition without an early arrival")
        output.extend(copy)
        added += 1

    if added == 0:
        fail(f"no output arc in {arguments.model}")
    with open(arguments.out, "w") as final:
        final.writelines(output)
    print(f"handoff: wrote {arguments.out} with early groups for {added} output arcs")


if __name__ == "__main__":
    main()
