# Scan tables for the shift testbench
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_logic

PARTS = 4
CHAINS = 16

# Flops that close the SRAM read registers' clock gates after a shift
HOLD_FLAG = "read_hold"

# Top port values that the bench holds in shift and in capture
SHIFT_PORTS = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "rrst_n": 1}
CAPTURE_PORTS = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "rrst_n": 1}

# Depth of the reset pipeline that is followed back from each hold flag
RESET_DEPTH = 8

parser = argparse.ArgumentParser()
parser.add_argument("segments")
parser.add_argument("chains")
parser.add_argument("output_dir")
parser.add_argument("--top", required=True)
parser.add_argument("--part", required=True)
parser.add_argument("--library", nargs="+", required=True)
parser.add_argument("--models", nargs="+", required=True)
arguments = parser.parse_args()
segments_path = arguments.segments
chains_path = arguments.chains
output_dir = arguments.output_dir


def fail(message):
    sys.exit(f"scan tables: {message}")


# Read the partition chains
part_table = {}
part_flops = {}
chain = None
in_table = False
for number, line in enumerate(open(chains_path), 1):
    text = line.rstrip("\n")
    if re.match(r"Chain\s+Length\s+Parity\s+X$", text):
        in_table = True
        continue
    row = re.match(r"(\d+)\s+(\d+)\s+([01])\s+([X-])$", text)
    if in_table and row:
        part_table[int(row.group(1))] = (int(row.group(2)), int(row.group(3)), row.group(4) == "X")
        continue
    header = re.match(r"Chain (\d+), from scan_in\[(\d+)\] to scan_out\[(\d+)\]$", text)
    if header:
        in_table = False
        chain = int(header.group(1))
        part_flops[chain] = []
        continue
    entry = re.match(r"\s+(\d+) (\S+)$", text)
    if entry and chain is not None:
        if int(entry.group(1)) != len(part_flops[chain]) + 1:
            fail(f"{chains_path}:{number}: place {entry.group(1)} out of sequence")
        part_flops[chain].append(entry.group(2))
        continue
    if chain is not None and text.strip():
        fail(f"{chains_path}:{number}: unparsed line: {text}")
if sorted(part_table) != list(range(CHAINS)) or sorted(part_flops) != list(range(CHAINS)):
    fail(f"{chains_path} does not list partition chains 0 to {CHAINS - 1}")
for k in range(CHAINS):
    if len(part_flops[k]) != part_table[k][0]:
        fail(f"partition chain {k} lists {len(part_flops[k])} flops against length {part_table[k][0]}")

# Read the top segments
rows = {}
segment_flops = {}
load_cycles = None
mask_names = None
segment = None
in_table = False
for number, line in enumerate(open(segments_path), 1):
    text = line.rstrip("\n")
    load = re.match(r"A load takes (\d+) shift cycles", text)
    if load:
        load_cycles = int(load.group(1))
    masks = re.match(r"- (u_scan_compactor/mask)\[0\] to \1\[(\d+)\] \((\S+), (\d+) flops\)", text)
    if masks:
        mask_names = [f"{masks.group(1)}[{i}]{masks.group(3)}" for i in range(int(masks.group(2)) + 1)]
        if len(mask_names) != int(masks.group(4)):
            fail(f"{segments_path}:{number}: mask range and count disagree")
    if re.match(r"Partition\s+Chain\s+Partition\s+Segment\s+Total\s+Parity\s+Channel\s+X$", text):
        in_table = True
        continue
    row = re.match(r"(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([01])\s+(\d+)\s+([X-])$", text)
    if in_table and row:
        values = [int(value) for value in row.groups()[:7]]
        rows[(values[0], values[1])] = values[2:] + [row.group(8) == "X"]
        continue
    header = re.match(r"Segment \((\d+), (\d+)\), from u_part(\d+)/scan_out\[(\d+)\] to the compactor$", text)
    if header:
        in_table = False
        segment = (int(header.group(1)), int(header.group(2)))
        if segment != (int(header.group(3)), int(header.group(4))):
            fail(f"{segments_path}:{number}: segment heading names two chains")
        segment_flops[segment] = []
        continue
    entry = re.match(r"\s+(\d+) (\S+)$", text)
    if entry and segment is not None:
        if int(entry.group(1)) != len(segment_flops[segment]) + 1:
            fail(f"{segments_path}:{number}: place {entry.group(1)} out of sequence")
        segment_flops[segment].append(entry.group(2))
        continue
    if segment is not None and text.strip():
        fail(f"{segments_path}:{number}: unparsed line: {text}")
expected = [(p, k) for p in range(PARTS) for k in range(CHAINS)]
if sorted(rows) != expected or sorted(segment_flops) != expected:
    fail(f"{segments_path} does not list {PARTS * CHAINS} chains with their segments")
if load_cycles is None:
    fail(f"{segments_path} gives no shift length")
if mask_names is None or len(mask_names) != PARTS * CHAINS:
    fail(f"{segments_path} does not name the {PARTS * CHAINS} mask flops")

# Check the two files against each other
for (p, k), (part_length, segment_length, total, parity, channel, unknown) in rows.items():
    if part_length != part_table[k][0]:
        fail(f"chain ({p}, {k}) has partition length {part_length}, the partition lists {part_table[k][0]}")
    if unknown != part_table[k][2]:
        fail(f"chain ({p}, {k}) X flag differs from the partition's chain {k}")
    if len(segment_flops[(p, k)]) != segment_length or total != part_length + segment_length:
        fail(f"chain ({p}, {k}) segment length or total disagrees with its listing")
longest = max(row[2] for row in rows.values())
if longest != load_cycles:
    fail(f"shift length {load_cycles} differs from the longest chain, {longest}")

# Write the chain table
with open(f"{output_dir}/chains.txt", "w") as table:
    for (p, k), (part_length, segment_length, total, parity, channel, unknown) in sorted(rows.items()):
        table.write(f"{p} {k} {part_length} {segment_length} {total} {parity} {channel} {int(unknown)}\n")

# List the chain flops and the paths that the probes read
places = []
for (p, k) in expected:
    for place, name in enumerate(part_flops[k], 1):
        places.append((p, k, place, f"u_part{p}.\\{name} ", f"u_part{p}/{name}"))
    offset = len(part_flops[k])
    for place, name in enumerate(segment_flops[(p, k)], 1):
        places.append((p, k, offset + place, f"\\{name} ", name))
place_of = {name: (p, k, place) for p, k, place, _, name in places}

# Read the netlists, the cell functions and the SRAM models
try:
    cells = netlist_logic.read_library(arguments.library)
    models = netlist_logic.read_models(arguments.models)
    top = netlist_logic.read_netlist(arguments.top).get("cab_top")
    part = netlist_logic.read_netlist(arguments.part).get("cab_part")
    if top is None or part is None:
        fail(f"{arguments.top} and {arguments.part} must hold cab_top and cab_part")
    design = netlist_logic.Design(cells, top, part, {name: list(outputs) for name, outputs in models.items()})
except (OSError, netlist_logic.NetlistError) as error:
    fail(str(error))
print(f"scan tables: read {arguments.top} and {arguments.part}, {len(cells)} cell functions")


def scope_part(name):
    found = re.match(r"u_part(\d+)/", name)
    return int(found.group(1)) if found else -1


# Find the hold flags and the state that a shift leaves them in
holds = []
for flag in design.flops_named(HOLD_FLAG):
    if flag in place_of:
        fail(f"hold flag {flag} is on chain {place_of[flag][0]}.{place_of[flag][1]}, so a load would overwrite it")
    set_qn = design.next_qn(flag, SHIFT_PORTS, {})
    if set_qn is None:
        fail(f"hold flag {flag} takes no known state in a shift")
    holds.append((flag, set_qn))

# Follow each flag's reset back through the flops that feed it
# Every flop of that pipeline is loaded with the value that keeps the next
# one inactive, so that no number of capture pulses clears a flag.
required = {}
pending = [(flag, set_qn, 0) for flag, set_qn in holds]
while pending:
    flop, wanted, depth = pending.pop()
    if design.next_qn(flop, CAPTURE_PORTS, {flop: wanted}) == wanted:
        continue
    if depth == RESET_DEPTH:
        fail(f"the reset pipeline of the hold flags is deeper than {RESET_DEPTH} flops at {flop}")
    found = False
    for kind, leaf in sorted(design.input_cone(flop)):
        if kind != "flop" or leaf == flop:
            continue
        keeping = [value for value in (0, 1)
                   if design.next_qn(flop, CAPTURE_PORTS, {flop: wanted, leaf: value}) == wanted]
        if len(keeping) != 1:
            continue
        found = True
        if required.get(leaf, keeping[0]) != keeping[0]:
            fail(f"{leaf} must hold QN {required[leaf]} for one hold flag and {keeping[0]} for another")
        if leaf not in required:
            required[leaf] = keeping[0]
            pending.append((leaf, keeping[0], depth + 1))
    if not found:
        fail(f"no single flop that feeds {flop} keeps its QN at {wanted} through a capture pulse")

# Place every reset flop on its chain
# Flops at one place of chain k in all four copies share a load bit.
loads = {}
for flop, qn in sorted(required.items()):
    if flop not in place_of:
        fail(f"reset flop {flop} is on no chain, so no load can keep it inactive")
    p, k, place = place_of[flop]
    if loads.get((k, place), (qn, flop))[0] != qn:
        fail(f"{flop} and {loads[(k, place)][1]} share the load bit of chain {k} place {place} but need QN {qn} and {loads[(k, place)][0]}")
    loads[(k, place)] = (qn, flop)
with open(f"{output_dir}/holds.txt", "w") as table:
    for flag, set_qn in holds:
        table.write(f"{scope_part(flag)} {set_qn} {flag}\n")
with open(f"{output_dir}/resets.txt", "w") as table:
    for flop, qn in sorted(required.items()):
        p, k, place = place_of[flop]
        table.write(f"{k} {place} {qn} {flop}\n")

# Find the SRAM macros and the read data pins of their models
macros = []
for name, cell, connections in design.instances_of(set(models)):
    outputs = [(pin, width) for pin, width in models[cell].items() if pin in connections]
    if len(outputs) != 1:
        fail(f"macro {name} ({cell}) does not connect exactly one output of its model")
    pin, width = outputs[0]
    macros.append((scope_part(name), name, pin, width))
modelled = set(cells) | {part.name} | set(models)
for module_name, module in (("cab_top", top), ("cab_part", part)):
    for name, (cell, _) in module.instances.items():
        if netlist_logic.library_cell(cells, cell) is None and cell not in modelled:
            fail(f"{module_name} instance {name} is a {cell}, which has no simulation model in the bench")
if not any(p >= 0 for p, _, _, _ in macros) or not any(p < 0 for p, _, _, _ in macros):
    fail("the netlists hold no SRAM macro in the partition or in the top")
with open(f"{output_dir}/macros.txt", "w") as table:
    for p, name, pin, width in macros:
        table.write(f"{p} {width} {name}/{pin}\n")


def probe_path(name):
    part_match = re.match(r"(u_part\d+)/(.*)$", name)
    if part_match:
        return f"{part_match.group(1)}.\\{part_match.group(2)} "
    return f"\\{name} "


# Write the flop places and the probes that read them
# The X-chain flops' data inputs are read too, to count the unknowns that
# wait at them in capture.
x_places = [entry for entry in places if rows[(entry[0], entry[1])][5]]
if not x_places:
    fail(f"{segments_path} marks no X chain")
with open(f"{output_dir}/places.txt", "w") as table:
    for p, k, place, _, name in places:
        table.write(f"{p} {k} {place} {name}\n")
with open(f"{output_dir}/shift_probes.sv", "w") as probes:
    probes.write("// Scan flop probes, written by tb/shift/scan_tables.py\n")
    probes.write("`timescale 1ns/1ps\n")
    probes.write("package shift_probe_pkg;\n")
    probes.write(f"  localparam int PROBE_COUNT = {len(places)};\n")
    probes.write(f"  localparam int X_CHAIN_COUNT = {len(x_places)};\n")
    probes.write(f"  localparam int MACRO_COUNT = {len(macros)};\n")
    probes.write("endpackage\n\n")
    probes.write("module shift_probes (\n")
    probes.write(f"  output wire [{len(places) - 1}:0] chain_qn,\n")
    probes.write(f"  output wire [{len(x_places) - 1}:0] x_chain_d,\n")
    probes.write(f"  output wire [{len(mask_names) - 1}:0] mask_qn,\n")
    probes.write(f"  output wire [{len(macros) - 1}:0] macro_unknown\n);\n\n")
    for index, (_, _, _, path, _) in enumerate(places):
        probes.write(f"  assign chain_qn[{index}] = shift_tb.dut.{path}.QN;\n")
    for index, (_, _, _, path, _) in enumerate(x_places):
        probes.write(f"  assign x_chain_d[{index}] = shift_tb.dut.{path}.D;\n")
    for index, name in enumerate(mask_names):
        probes.write(f"  assign mask_qn[{index}] = shift_tb.dut.\\{name} .QN;\n")
    for index, (_, name, pin, width) in enumerate(macros):
        probes.write(f"  assign macro_unknown[{index}] = shift_tb.dut.{probe_path(name)}.{pin} === {{{width}{{1'bx}}}};\n")
    probes.write("\nendmodule\n")
print(f"scan tables: {len(rows)} chains, {len(places)} chain flops, longest {longest}, from {segments_path}")
print(f"scan tables: {len(holds)} hold flags, {len(required)} reset flops loaded inactive, {len(macros)} SRAM macros probed")
