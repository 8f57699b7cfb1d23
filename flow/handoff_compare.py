#!/usr/bin/env python3
# Top's timing model against flat timing

import argparse
import re
import sys

# Largest gap between the model and flat timing at a port, in ps
TOLERANCE_PS = 10.0

# Port groups, by name
GROUPS = (
    ("evt", re.compile(r"^evt_")),
    ("msg", re.compile(r"^msg_")),
    ("reg", re.compile(r"^reg_")),
    ("scan", re.compile(r"^scan_")),
    ("test_mode", re.compile(r"^test_mode$")),
    ("resets", re.compile(r"^r?rst_n$")),
    ("rclk", re.compile(r"^rclk$")),
)

# The worse figure of each kind: a larger setup or hold need, a later or
# an earlier arrival
WORSE = {"setup": max, "hold": max, "max": max, "min": min}


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    fail(f"port {port} is in no group")


def read_figures(path):
    figures = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0] not in ("input", "output"):
                continue
            if len(words) != 6:
                fail(f"unreadable line in {path}: {line.strip()}")
            direction, port, first, first_value, second, second_value = words
            for kind, value in ((first, first_value), (second, second_value)):
                if value in ("none", "exception"):
                    figures[(port, kind)] = (direction, value)
                else:
                    figures[(port, kind)] = (direction, float(value))
    if not figures:
        fail(f"no port figures in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    model = read_figures(arguments.model)
    flat = read_figures(arguments.flat)

    # Pair the ports' figures by group and kind
    groups = {}
    failures = []
    for key in sorted(set(model) | set(flat)):
        port, kind = key
        direction, model_value = model.get(key, (None, None))
        flat_direction, flat_value = flat.get(key, (None, None))
        direction = direction or flat_direction
        row = groups.setdefault((group_of(port), direction, kind),
                                {"ports": 0, "pairs": [], "model_only": [], "flat_only": [], "exceptions": []})
        row["ports"] += 1
        if model_value is None or flat_value is None:
            fail(f"{port} {kind} is missing in the {'model' if model_value is None else 'flat'} figures")

        # A path delay in the constraints has no counterpart in a model
        if "exception" in (model_value, flat_value):
            row["exceptions"].append(port)
            continue
        model_value = None if model_value == "none" else model_value
        flat_value = None if flat_value == "none" else flat_value
        if model_value is not None and flat_value is not None:
            row["pairs"].append((port, model_value, flat_value))
            if abs(model_value - flat_value) > TOLERANCE_PS:
                failures.append(f"{port} {kind} model {model_value:.1f} flat {flat_value:.1f}")
        elif model_value is not None:
            row["model_only"].append(port)
            failures.append(f"{port} {kind} in the model alone")
        elif flat_value is not None:
            row["flat_only"].append(port)
            failures.append(f"{port} {kind} in flat timing alone")

    # One line per group and kind: the worst figure of each, and the
    # largest gap at one port with its sign
    lines = []
    for (group, direction, kind), row in sorted(groups.items()):
        words = [f"compare {arguments.mode} {arguments.corner} {group} {direction} {kind} ports {row['ports']}"]
        if row["pairs"]:
            worse = WORSE[kind]
            port, model_value, flat_value = max(row["pairs"], key=lambda pair: abs(pair[1] - pair[2]))
            words.append(f"model {worse(pair[1] for pair in row['pairs']):.1f}")
            words.append(f"flat {worse(pair[2] for pair in row['pairs']):.1f}")
            words.append(f"gap {model_value - flat_value:+.1f} at {port}")
        else:
            words.append("model none flat none gap none")
        words.append(f"model_only {len(row['model_only'])} flat_only {len(row['flat_only'])}")
        words.append(f"path_delay {len(row['exceptions'])}")
        lines.append(" ".join(words))
    verdict = "agrees" if not failures else f"DIFFERS at {len(failures)} figures"
    lines.append(f"verdict {arguments.mode} {arguments.corner} {verdict}")

    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
        for failure in failures:
            output.write(f"differs {failure}\n")
    for line in lines:
        print(f"handoff: {line}")
    if failures:
        for failure in failures[:10]:
            print(f"handoff: differs {failure}")
        fail(f"the {arguments.mode} model at {arguments.corner} differs from flat timing by more than "
             f"{TOLERANCE_PS} ps or in its arcs at {len(failures)} figures")


if __name__ == "__main__":
    main()
