#!/usr/bin/env python3
# Hand-off manifest and notes

import argparse
import hashlib
import os
import re
import subprocess
import sys

LEVELS = ("cab_part", "cab_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r"^\s*timing\s*\(")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)")
LEF_OBS = re.compile(r"^\s*OBS\b")
LEF_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
LEF_END = re.compile(r"^\s*END\b")


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        fail("git cannot name the commit")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as source:
        return [line.rstrip("\n") for line in source]


def lib_arcs(path):
    # Direction and timing arcs of each pin of a Liberty model
    pins = {}
    current = None
    pending = None
    for line in read_lines(path):
        match = PIN.match(line)
        if match:
            current = pins.setdefault(match.group(1), {"direction": "", "arcs": set()})
            continue
        if current is None:
            continue
        if TIMING.match(line):
            pending = {"related": "", "type": ""}
        elif (match := DIRECTION.match(line)):
            current["direction"] = match.group(1)
        elif (match := RELATED.match(line)) and pending is not None:
            pending["related"] = match.group(1)
        elif (match := TIMING_TYPE.match(line)) and pending is not None:
            pending["type"] = match.group(1)
        if pending is not None and pending["type"] and (pending["related"] or "clock_tree" in pending["type"]
                                                        or pending["type"] in ("minimum_period", "min_pulse_width")):
            current["arcs"].add((pending["type"], pending["related"]))
            pending = None
    if not pins:
        fail(f"no pins in {path}")
    return pins


def describe(pin):
    # Words for the arcs of one pin
    types = {kind for kind, _ in pin["arcs"]}
    related = sorted({other for _, other in pin["arcs"] if other})
    clocks = " and ".join(related)
    if any("clock_tree" in kind or kind == "minimum_period" for kind in types):
        return "clock, with its insertion delay"
    if {"setup_rising", "hold_rising"} <= types:
        return f"setup and hold to {clocks}"
    if "setup_rising" in types:
        return f"setup to {clocks}, no hold"
    if "hold_rising" in types:
        return f"hold to {clocks}, no setup"
    if "rising_edge" in types:
        return f"output from {clocks}"
    if "combinational" in types:
        return f"combinational from {clocks}"
    if types:
        return ", ".join(sorted(types))
    return "no arc"


def group_pins(pins):
    # Pins by description, buses written as ranges
    groups = {}
    buses = {}
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        words = describe(pin)
        match = re.match(r"^(.+)\[(\d+)\]$", name)
        if match:
            buses.setdefault((match.group(1), words), []).append(int(match.group(2)))
        else:
            groups.setdefault(words, []).append(name)
    for (base, words), bits in buses.items():
        # Write each run of consecutive bits as one range
        runs = []
        for bit in sorted(bits):
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        for low, high in runs:
            groups.setdefault(words, []).append(f"{base}[{high}:{low}]" if high > low else f"{base}[{low}]")
    return {words: sorted(names) for words, names in groups.items()}


def lef_summary(path):
    # Pins with their layers, and the layers that the obstructions cover
    pins = {}
    obstructions = []
    current = None
    in_obs = False
    for line in read_lines(path):
        if (match := LEF_PIN.match(line)):
            current = pins.setdefault(match.group(1), set())
            in_obs = False
        elif LEF_OBS.match(line):
            in_obs = True
            current = None
        elif (match := LEF_LAYER.match(line)):
            if in_obs:
                obstructions.append(match.group(1))
            elif current is not None:
                current.add(match.group(1))
        elif LEF_END.match(line) and in_obs and line.strip() == "END":
            in_obs = False
    return pins, obstructions


def read_figures(path):
    figures = {"clocks": {}}
    for line in read_lines(path):
        words = line.split()
        if words and words[0] == "clock":
            figures["clocks"][words[1]] = dict(zip(words[2::2], words[3::2]))
        elif len(words) == 2:
            figures[words[0]] = words[1]
    return figures


COMPARE = re.compile(r"^compare (\S+) (\S+) (\S+) (\S+) (\S+) ports (\d+) "
                     r"(?:model (\S+) flat (\S+) gap (\S+) at (\S+)|model none flat none gap none) "
                     r"model_only (\d+) flat_only (\d+) path_delay (\d+)$")
KINDS = {("input", "setup"): "setup", ("input", "hold"): "hold",
         ("output", "max"): "clk to out, late", ("output", "min"): "clk to out, early"}


def maker(relative, spef_origins, arguments):
    # The stage, make target or folder that made a file of the hand-off
    folder, name = os.path.split(relative)
    stem = os.path.splitext(name)[0]
    sources = {"cab_part": arguments.part, "cab_top": arguments.top}
    if folder == "gds":
        return f"final layout, copied from {sources[stem]}/final.gds"
    if folder == "netlist":
        return f"final layout, copied from {sources[stem]}/final.v"
    if relative == "lef/cab_part.lef":
        return f"partition views (make views-{arguments.part_level}), copied from {arguments.part}/views"
    if relative == "lef/cab_top.lef":
        return f"make handoff (flow/handoff_abstract.tcl) from {arguments.top}/final.def"
    if folder == "lib" and stem.startswith("cab_part"):
        return f"partition views (make views-{arguments.part_level}), copied from {arguments.part}/views"
    if folder == "lib":
        return f"make handoff (flow/handoff_model.tcl, flow/handoff_liberty.py) from {arguments.top}/final.def"
    if folder == "spef":
        return spef_origins[name]
    if folder == "sdc":
        return "make handoff (flow/handoff_sdc.tcl, flow/handoff_constraints.py)"
    if folder == "scan":
        return f"copied from {arguments.scan}, held to the chains of both final layouts"
    if folder == "ir":
        return f"copied from {arguments.ir}"
    if relative == "README.txt":
        return "make handoff (flow/handoff_manifest.py)"
    fail(f"no stage is known for {relative}")


def read_comparison(work, mode, corner):
    # Rows of one mode and corner, and its verdict
    rows = []
    verdict = None
    path = os.path.join(work, f"compare_{mode}_{corner}.txt")
    for line in read_lines(path):
        if line.startswith("verdict"):
            verdict = line.split(maxsplit=3)[3]
            continue
        match = COMPARE.match(line)
        if match:
            rows.append(match.groups())
        elif not line.startswith("differs"):
            fail(f"unreadable line in {path}: {line}")
    if verdict is None:
        fail(f"{path} gives no verdict")
    return rows, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--part-level", required=True, help="the flow level that built the partition")
    parser.add_argument("--period-ps", type=int, required=True, help="the release's core clock period")
    arguments = parser.parse_args()
    handoff = arguments.handoff
    work = arguments.work

    # Expect every view
    expected = [f"gds/{level}.gds" for level in LEVELS] + [f"lef/{level}.lef" for level in LEVELS]
    expected += [f"lib/cab_part_{corner}.lib" for corner in CORNERS]
    expected += [f"lib/cab_top_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    expected += [f"netlist/{level}.v" for level in LEVELS]
    expected += [f"sdc/{level}_{mode}.sdc" for level in LEVELS for mode in MODES]
    for relative in expected:
        if not os.path.isfile(os.path.join(handoff, relative)):
            fail(f"the hand-off has no {relative}")

    # Parasitics and their origin
    spef_rows = [line.split("\t") for line in read_lines(os.path.join(work, "spef.txt")) if line]
    spef_origins = {row[2]: row[3] for row in spef_rows}
    source_notes = [line[2:] for line in read_lines(os.path.join(work, "inputs.tsv")) if line.startswith("# ")]

    # Read-back results
    netlists = {level: read_lines(os.path.join(work, f"netlist_{level}.txt")) for level in LEVELS}
    gds = read_lines(os.path.join(work, "gds.txt"))
    scan = read_lines(os.path.join(work, "scan.txt"))
    ir = read_lines(os.path.join(work, "ir.txt"))
    figures = {(level, mode, corner): read_figures(os.path.join(work, "sdc", f"{level}_{mode}_{corner}.figures"))
               for level in LEVELS for mode in MODES for corner in CORNERS}
    checks = {(level, mode): read_figures(os.path.join(work, "sdc", f"{level}_{mode}_check.figures"))
              for level in LEVELS for mode in MODES}
    comparisons = {(mode, corner): read_comparison(work, mode, corner) for mode in MODES for corner in CORNERS}

    # Comparison of the top's models with flat timing, the worst figure of
    # each port group and the largest gap at one port
    comparison = [f"handoff {arguments.release}: the top's timing models in a harness, against flat timing "
                  "(worst of each port group, ps)",
                  f"  {'mode':8} {'corner':6} {'ports':6} {'figure':18} {'count':>5} {'model':>8} {'flat':>8} "
                  f"{'gap':>6}  at"]
    exceptions = set()
    for mode in MODES:
        for corner in CORNERS:
            rows, verdict = comparisons[(mode, corner)]
            for (_, _, group, direction, kind, count, model, flat, gap, port,
                 model_only, flat_only, path_delay) in rows:
                if int(path_delay):
                    exceptions.add(f"{group} {KINDS[(direction, kind)]} in {mode}")
                if model is None:
                    continue
                comparison.append(f"  {mode:8} {corner:6} {group:6} {KINDS[(direction, kind)]:18} {count:>5} "
                                  f"{model:>8} {flat:>8} {gap:>6}  {port}")
            comparison.append(f"  {mode:8} {corner:6} {verdict}")
    for exception in sorted(exceptions):
        comparison.append(f"handoff {arguments.release}: {exception}: a path delay of the constraints, "
                          "not compared")
    with open(os.path.join(work, "comparison.txt"), "w") as output:
        output.write("\n".join(comparison) + "\n")

    # Notes
    notes = []
    add = notes.append
    add(f"Luino-CAB hand-off views, release {arguments.release}")
    add("=" * len(notes[0]))
    add("")
    add(f"Made by make handoff at commit {commit()} from the final layouts in")
    add(f"{arguments.part} and {arguments.top}.")
    add("MANIFEST.txt lists every file with its sha256 and the stage that made it.")
    add("")

    add("Layouts (gds/)")
    add("--------------")
    add("cab_part.gds is the partition's final layout. cab_top.gds is the top's, with the")
    add("partition's layout merged into its cell, which the top places four times:")
    for line in gds:
        words = line.split(maxsplit=2)
        if words[0] == "placement":
            add(f"  {words[2]}")
    empty = [line.split()[2:] for line in gds if line.startswith("empty cab_top")][0]
    add("The merged cell equals cab_part.gds in its extent, shapes and placed cells.")
    add("The kit has no layout for the SRAMs, so these cells are empty:")
    add(f"  {', '.join(empty)}")
    add("")

    add("Abstracts (lef/)")
    add("----------------")
    for level in LEVELS:
        pins, obstructions = lef_summary(os.path.join(handoff, "lef", f"{level}.lef"))
        signals = [name for name in pins if name not in ("VDD", "VSS")]
        signal_layers = sorted({layer for name in signals for layer in pins[name]})
        add(f"{level}.lef: {len(signals)} signal pins on {', '.join(signal_layers)}, "
            f"VDD on {', '.join(sorted(pins.get('VDD', set())))}, VSS on {', '.join(sorted(pins.get('VSS', set())))},")
        add(f"  obstructions over the whole block on {', '.join(obstructions)}.")
    add("cab_part.lef is the partition's view. cab_top.lef was written by OpenROAD's")
    add("write_abstract_lef from the final DEF, with the M8 stripes of the supply mesh")
    add("added to the DEF's M9 supply pins, so that the bumps can land on either layer.")
    add("")

    add("Timing models (lib/)")
    add("--------------------")
    add("Each model holds one corner, written in a session of its own: SS (0.63 V,")
    add("100 C), TT and FF. A model holds the arcs at the block's pins, not its internal")
    add("paths, and counts no driver on its inputs and no load on its outputs.")
    add("")
    add("cab_part_*.lib are the partition's views from the layout flow (make")
    add(f"views-{arguments.part_level}, flow/views.tcl), written from the routed partition with")
    add("constraints/cab_part.sdc in the flow's own mode, in which scan_en is left free")
    add("and test_mode is unused. They time the functional and the scan paths at the")
    add(f"{arguments.period_ps / 1000:.3f} ns core clock, and give early times in groups with an sdf_cond.")
    add("")
    add("cab_top_<mode>_<corner>.lib are written by OpenSTA's write_timing_model from the")
    add("top's final layout and parasitics, one for each mode (func, shift, capture) and")
    add("corner. Each holds the cell cab_top, so a timer reads the file of the mode and")
    add("corner that it analyses. The partitions are read through their own models, and")
    add("every clock gate's enables are set to unknown so that the registers behind the")
    add("gates are timed. The mode's case analysis holds test_mode, scan_en and, outside")
    add("shift, scan_mask_en, which therefore have no arc. In the shift models the five")
    add("group clocks are folded into clk. Every group edge falls on an edge of the 2 ns")
    add("test clock, so each port arc holds its group's own latency and is checked")
    add("against the nearest clk edge, as the signed-off constraints time it.")
    add("")
    add("Inputs take the edge that the constraints' driving cell (BUFx4) makes at each")
    add("pin, without its delay, which your timer adds for its own driver. Delay arcs")
    add("hold the corner's own delays without derates, and your timer derates them")
    add("early and late. Each output arc has an early group beside it, moved by the")
    add("difference between the early and late arrival at the port without load. A timer")
    add("derates no setup or hold arc, so those hold the block's own derates of the")
    add("signed-off constraints (late data against an early clock, 5%, SRAMs 10%).")
    for mode in MODES:
        coverage = {corner: group_pins(lib_arcs(os.path.join(handoff, "lib", f"cab_top_{mode}_{corner}.lib")))
                    for corner in CORNERS}
        if any(coverage[corner] != coverage["SS"] for corner in CORNERS):
            add(f"cab_top in {mode}: the corners' models cover different pins:")
            for corner in CORNERS:
                add(f"  {corner}: {coverage[corner]}")
            continue
        add("")
        add(f"Pins of cab_top_{mode}_SS.lib, _TT.lib and _FF.lib:")
        for words, names in sorted(coverage["SS"].items()):
            add(f"  {words}: {', '.join(names)}")
    coverage = {corner: group_pins(lib_arcs(os.path.join(handoff, "lib", f"cab_part_{corner}.lib")))
                for corner in CORNERS}
    if any(coverage[corner] != coverage["SS"] for corner in CORNERS):
        fail("the partition's models cover different pins at different corners")
    add("")
    add("Pins of cab_part_SS.lib, _TT.lib and _FF.lib:")
    for words, names in sorted(coverage["SS"].items()):
        add(f"  {words}: {', '.join(names)}")
    add("")

    add("Netlists (netlist/)")
    add("-------------------")
    add("The final Verilog of each level, without fill and tap cells and without supply")
    add("pins. cab_top.v instantiates cab_part by module name and holds no definition of it.")
    for level in LEVELS:
        for line in netlists[level]:
            if line.startswith("netlist"):
                add(f"  {line[len('netlist '):]}")
    add("")

    add("Parasitics (spef/)")
    add("------------------")
    add("The kit has one RC extraction set, so one file serves every corner.")
    for note in source_notes:
        add(f"  {note}")
    for level in LEVELS:
        for line in netlists[level]:
            if line.startswith("spef"):
                words = line.split()
                add(f"  {words[2]}: every driver with loads annotated on the netlist "
                    f"({words[4]} drivers without loads)")
    add("")

    add("Constraints (sdc/)")
    add("------------------")
    add("One file per level and mode, written by OpenSTA's write_sdc from the signed-off")
    add("constraints of that mode and read back at SS, where it must time as they did.")
    add("Each file's header gives the clock arrivals that its port budgets count from at")
    add("SS, TT and FF. Mean arrivals and worst slacks in ps:")
    add("")
    add(f"  {'level':9} {'mode':8} {'clock':6} {'SS':>7} {'TT':>7} {'FF':>7}   {'setup SS':>8} {'hold FF':>8}")
    for level in LEVELS:
        for mode in MODES:
            for clock in figures[(level, mode, "SS")]["clocks"]:
                means = [figures[(level, mode, corner)]["clocks"][clock]["mean_ps"] for corner in CORNERS]
                add(f"  {level:9} {mode:8} {clock:6} {means[0]:>7} {means[1]:>7} {means[2]:>7}   "
                    f"{float(checks[(level, mode)]['setup_slack_ps']):8.1f} "
                    f"{float(figures[(level, mode, 'FF')]['hold_slack_ps']):8.1f}")
    add("")

    add("Scan (scan/)")
    add("------------")
    add(f"The scan description of the test port, copied from {arguments.scan}. The chain")
    add("check traced every chain of both final layouts in the order of their chain")
    add("lists, and the description made again from those lists equals these files:")
    for line in scan:
        add(f"  {line}")
    add("")

    add("IR drop (ir/)")
    add("-------------")
    add(f"The results of the IR drop check on these layouts ({arguments.ir}), per case,")
    add("rail and level, and the drop maps:")
    add(f"  {', '.join(ir)}")
    summary = os.path.join(handoff, "ir", "summary.txt")
    verdicts = [line for line in read_lines(summary) if line.startswith("IR drop")]
    if not verdicts:
        fail(f"{summary} gives no verdict")
    add(f"  {verdicts[-1]}")
    add("")

    add("Read-back")
    add("---------")
    add("Each view was read back before the hand-off was written: the layouts in KLayout,")
    add("the abstracts and models in OpenROAD, where a harness places the top's abstract")
    add("with its model of each mode and corner, the netlists with their parasitics in")
    add("OpenSTA, and each constraint file on its layout.")
    add("")
    add("Each model was compared with flat timing of the same mode and corner (OpenSTA,")
    add("both netlists and the parasitics above, the signed-off constraints). Both sides")
    add("give every port a zero budget on its clock, without uncertainty, and the")
    add("signed-off driving cell and load. At an input the figure is the setup or hold")
    add("that the port needs around the edge at the clock pin, at an output the arrival")
    add("after the launching edge. Gap is the model's figure less the flat one at the")
    add("port where they differ most, and every port must agree within 10 ps.")
    add("")
    notes.extend(line.replace(f"handoff {arguments.release}: ", "", 1) for line in comparison)
    add("")

    with open(os.path.join(handoff, "README.txt"), "w") as output:
        output.write("\n".join(notes) + "\n")

    # Manifest
    files = []
    for folder, _, names in os.walk(handoff):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), handoff)
            if relative != "MANIFEST.txt":
                files.append(relative)
    lines = [
        f"Luino-CAB hand-off manifest, release {arguments.release}",
        f"commit {commit()}",
        f"layouts {arguments.part} {arguments.top}",
        "",
        "sha256                                                            file  (made by)",
    ]
    for relative in sorted(files):
        lines.append(f"{sha256(os.path.join(handoff, relative))}  {relative}  "
                     f"({maker(relative, spef_origins, arguments)})")
    with open(os.path.join(handoff, "MANIFEST.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"handoff {arguments.release}: wrote {os.path.join(handoff, 'README.txt')} and the manifest of "
          f"{len(files)} files")


if __name__ == "__main__":
    main()
