# Scan link swap
import re
import sys

netlist_path, chains_path, case_path, output_path = sys.argv[1:5]

# Read the chain and the two places to swap
case = re.search(r"^chain (\d+) places (\d+) (\d+)$", open(case_path).read(), re.M)
if not case:
    sys.exit(f"swap: {case_path} names no chain and places")
chain_wanted, first_place, second_place = (int(value) for value in case.groups())

# Find the two flops in the partition chain
places = {}
chain = None
for line in open(chains_path):
    header = re.match(r"Chain (\d+), from", line)
    if header:
        chain = int(header.group(1))
        continue
    entry = re.match(r"\s+(\d+) (\S+)$", line)
    if entry and chain == chain_wanted:
        places[int(entry.group(1))] = entry.group(2)
if first_place not in places or second_place not in places:
    sys.exit(f"swap: chain {chain_wanted} has no places {first_place} and {second_place} in {chains_path}")
first = places[first_place]
second = places[second_place]

# Exchange their scan inputs
text = open(netlist_path).read()
scan_inputs = {}
for name in (first, second):
    pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"swap: flop {name} not found in {netlist_path}")
    scan_inputs[name] = (pattern, found.group(2))
for name, other in ((first, second), (second, first)):
    pattern = scan_inputs[name][0]
    text = pattern.sub(lambda match: match.group(1) + scan_inputs[other][1] + match.group(3), text, count=1)
open(output_path, "w").write(text)
print(f"swap: scan inputs of chain {chain_wanted} places {first_place} and {second_place} exchanged ({first}, {second})")
