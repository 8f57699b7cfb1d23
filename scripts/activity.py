#!/usr/bin/env python3
# Switching activity of the sustained workload, by flop, clock gate and port

import argparse
import os
import re
import sys

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*\+\s+DIRECTION\s+INPUT")
FLOP_MASTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE_MASTER = re.compile(r"^ICG")
SUFFIX = re.compile(r"\$_\w+_$")


def fail(message):
    print(f"activity: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_saif(path):
    # Map each net of the SAIF to its toggle count and time at one, by path
    nets = {}
    scopes = []
    try:
        with open(path) as saif:
            for line in saif:
                text = line.strip()
                if text.startswith("(INSTANCE "):
                    scopes.append(unescape(text.split()[1]))
                elif text == "(NET":
                    scopes.append(None)
                elif text == ")":
                    if scopes:
                        scopes.pop()
                elif text.startswith("(") and scopes and scopes[-1] is None:
                    match = NET.match(text)
                    if not match:
                        fail(f"{path}: unparsed net line: {text}")
                    scope = "/".join(name for name in scopes if name is not None)
                    nets[f"{scope}/{unescape(match.group(1))}"] = (int(match.group(4)), int(match.group(3)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not nets:
        fail(f"{path} holds no nets")
    return nets


def read_layout(path):
    # List the flops, clock gates and input ports of a layout's DEF
    flops = []
    gates = []
    ports = []
    section = None
    try:
        with open(path) as layout:
            for line in layout:
                if line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("END "):
                    section = None
                elif section == "components":
                    match = COMPONENT.match(line)
                    if match and FLOP_MASTER.match(match.group(2)):
                        flops.append(unescape(match.group(1)))
                    elif match and GATE_MASTER.match(match.group(2)):
                        gates.append(unescape(match.group(1)))
                elif section == "pins":
                    match = PIN.match(line)
                    if match:
                        ports.append(unescape(match.group(1)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not flops:
        fail(f"{path} has no flops")
    return flops, gates, ports


def rtl_path(instance):
    # Turn a flat instance name into its path in the RTL: synthesis joins
    # module instances with / and generate scopes with a dot
    name = SUFFIX.sub("", instance)
    parts = []
    for part in name.split("/"):
        parts.extend(part.split("."))
    return "/".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--log", required=True, help="run log with the ACTIVITY window line")
    parser.add_argument("--scope", required=True, help="design's path in the SAIF")
    parser.add_argument("--level", action="append", nargs=3, metavar=("LEVEL", "DEF", "INSTANCES"), required=True,
                        help="level, its layout and its instances' paths below the scope (comma list, . for the scope)")
    parser.add_argument("--min-found", type=float, default=0.95)
    parser.add_argument("--out-dir", required=True)
    arguments = parser.parse_args()

    # Window length in core cycles
    cycles = None
    try:
        with open(arguments.log) as log:
            for line in log:
                match = re.match(r"ACTIVITY window_cycles (\d+) events (\d+)", line)
                if match:
                    cycles = int(match.group(1))
                    events = int(match.group(2))
    except OSError as error:
        fail(f"cannot read {arguments.log}: {error}")
    if not cycles:
        fail(f"{arguments.log} has no ACTIVITY window line")
    print(f"activity: window of {events} events in {cycles} core cycles")

    # Nets are counted from the window's start, and a net held high through
    # it has the window's length as its time at one
    nets = read_saif(arguments.saif)
    window = max(high for _, high in nets.values())
    if window <= 0:
        fail(f"{arguments.saif}: no net is ever high")

    os.makedirs(arguments.out_dir, exist_ok=True)
    summary = []
    for level, layout, instances in arguments.level:
        flops, gates, ports = read_layout(layout)
        for instance in instances.split(","):
            scope = arguments.scope if instance == "." else f"{arguments.scope}/{instance}"
            name = level if instance == "." else f"{level}.{instance}"
            rows = []
            counts = {}
            rate_sum = 0.0
            for kind, objects, pin in (("flop", flops, ""), ("gate", gates, "/ENA"), ("port", ports, "")):
                found = 0
                for item in objects:
                    key = f"{scope}/{item}" if kind == "port" else f"{scope}/{rtl_path(item)}{pin}"
                    if key not in nets:
                        continue
                    found += 1
                    toggles, high = nets[key]
                    rate = toggles / cycles
                    rows.append((kind, item, rate, high / window))
                    if kind == "flop":
                        rate_sum += rate
                counts[kind] = (found, len(objects))
                if objects and found / len(objects) < arguments.min_found:
                    fail(f"{name}: only {found} of {len(objects)} {kind}s found in the SAIF under {scope}")
            flop_rate = rate_sum / max(counts["flop"][0], 1)
            print(f"activity: {name}: " + ", ".join(f"{found} of {total} {kind}s" for kind, (found, total) in counts.items())
                  + f" found, flops toggle {flop_rate:.4f} a cycle")
            with open(os.path.join(arguments.out_dir, f"{name}.tsv"), "w") as out:
                out.write(f"# toggles a core cycle and time at one over {events} events in {cycles} cycles of the spread run\n")
                for kind, item, rate, duty in rows:
                    out.write(f"{kind}\t{item}\t{rate:.6f}\t{duty:.6f}\n")
            summary.append((name, counts["flop"][1], counts["flop"][0], flop_rate))

    with open(os.path.join(arguments.out_dir, "summary.tsv"), "w") as out:
        out.write(f"# mean flop toggles a core cycle over {events} events in {cycles} cycles of the spread run\n")
        out.write("level\tflops\tfound\ttoggles_per_cycle\n")
        for name, total, found, rate in summary:
            out.write(f"{name}\t{total}\t{found}\t{rate:.5f}\n")


if __name__ == "__main__":
    main()
