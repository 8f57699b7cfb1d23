# Scan tables for the shift testbench
import re
import sys

PARTS = 4
CHAINS = 16

segments_path, chains_path, output_dir = sys.argv[1:4]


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

# Write the flop places and the probes that read them
places = []
for (p, k) in expected:
    for place, name in enumerate(part_flops[k], 1):
        places.append((p, k, place, f"u_part{p}.\\{name} ", f"u_part{p}/{name}"))
    offset = len(part_flops[k])
    for place, name in enumerate(segment_flops[(p, k)], 1):
        places.append((p, k, offset + place, f"\\{name} ", name))
with open(f"{output_dir}/places.txt", "w") as table:
    for p, k, place, _, name in places:
        table.write(f"{p} {k} {place} {name}\n")
with open(f"{output_dir}/shift_probes.sv", "w") as probes:
    probes.write("// Scan flop probes, written by tb/shift/scan_tables.py\n")
    probes.write("`timescale 1ns/1ps\n")
    probes.write("package shift_probe_pkg;\n")
    probes.write(f"  localparam int PROBE_COUNT = {len(places)};\n")
    probes.write("endpackage\n\n")
    probes.write("module shift_probes (\n")
    probes.write(f"  output wire [{len(places) - 1}:0] chain_qn,\n")
    probes.write(f"  output wire [{len(mask_names) - 1}:0] mask_qn\n);\n\n")
    for index, (_, _, _, path, _) in enumerate(places):
        probes.write(f"  assign chain_qn[{index}] = shift_tb.dut.{path}.QN;\n")
    for index, name in enumerate(mask_names):
        probes.write(f"  assign mask_qn[{index}] = shift_tb.dut.\\{name} .QN;\n")
    probes.write("\nendmodule\n")
print(f"scan tables: {len(rows)} chains, {len(places)} chain flops, longest {longest}, from {segments_path}")
