#!/usr/bin/env python3
# Early arcs and header of the top's timing model

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TIMING_TYPE = re.compile(r"^(\s*)timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(")
CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "recovery_rising": "setup", "recovery_falling": "setup",
          "hold_rising": "hold", "hold_falling": "hold", "removal_rising": "hold", "removal_falling": "hold"}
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


def read_checks(path):
    # Derated less nominal setup and hold of each input
    shifts = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "setup_derated", "setup_nominal", "hold_derated", "hold_nominal"]:
            fail(f"unexpected columns in {path}")
        for line in table:
            port, setup, setup_nominal, hold, hold_nominal = line.split()
            shift = {}
            for check, derated, nominal in (("setup", setup, setup_nominal), ("hold", hold, hold_nominal)):
                if NUMBER.fullmatch(derated) and NUMBER.fullmatch(nominal):
                    shift[check] = float(derated) - float(nominal)
                elif derated != nominal:
                    fail(f"{port} {check} is {derated} with derates and {nominal} without")
            shifts[port] = shift
    if not shifts:
        fail(f"no inputs in {path}")
    return shifts


def move_values(line, shift):
    # The values of one table line moved by the shift
    parts = line.split('"')
    for index in range(1, len(parts), 2):
        if "index" not in parts[index - 1]:
            parts[index] = NUMBER.sub(lambda number: f"{float(number.group()) + shift:.5f}", parts[index])
    return '"'.join(parts)


def derated_check(group, shift):
    # The check group with its constraints moved by the derates' share
    copy = []
    table = None
    for line in group:
        match = TABLE.match(line)
        if match:
            table = match.group(1)
        if table in ("rise_constraint", "fall_constraint") and '"' in line:
            line = move_values(line, shift)
        copy.append(line)
    return copy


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
            line = move_values(line, shift[edge])
        copy.append(line)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--setting", action="append", default=[],
                        help="a setting besides the mode that the constraints were read with, NAME=VALUE")
    arguments = parser.parse_args()
    shifts = read_early(arguments.early)
    check_shifts = read_checks(arguments.checks)

    with open(arguments.model) as model:
        lines = model.readlines()
    output = [
        f"/* {arguments.level} timing model, corner {arguments.corner}, mode {arguments.mode}\n",
        "   Written by OpenSTA's write_timing_model from the final layout with its\n",
        f"   parasitics and {arguments.source} (SIGNOFF_MODE={arguments.mode}), without\n",
        "   its driving cells and loads (make handoff). Delay arcs hold the corner's\n",
        "   own delays without derates, and the clock pins take an ideal edge.\n",
        "   Setup and hold arcs hold the block's own derates (late data against an\n",
        "   early clock), since a timer derates no check arc.\n",
        *[f"   The constraints were read with {setting} as well.\n" for setting in arguments.setting],
        "   Early times stand in the groups with an sdf_cond. Each is its late\n",
        "   group moved by the difference between the early and the late arrival\n",
        "   at the port without load. README.txt lists the pins that the model\n",
        "   covers. */\n",
    ]
    pin = None
    added = 0
    moved = 0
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
        kind = next((m.group(2) for m in map(TIMING_TYPE.match, group) if m), "")
        related = next((m.group(1) for m in map(RELATED.match, group) if m), "")
        if kind in CHECKS:
            if pin not in check_shifts:
                fail(f"no derated {CHECKS[kind]} of {pin} in {arguments.checks}")
            shift = check_shifts[pin].get(CHECKS[kind], 0.0)
            if shift < 0.0:
                fail(f"the derates lower the {CHECKS[kind]} of {pin} by {-shift:.1f} ps")
            output.extend(derated_check(group, shift))
            moved += 1
            continue
        output.extend(group)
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
    print(f"handoff: wrote {arguments.out} with early groups for {added} output arcs and the derates "
          f"in {moved} check arcs")


if __name__ == "__main__":
    main()
