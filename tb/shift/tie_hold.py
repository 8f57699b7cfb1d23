# Hold flag tie
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_logic

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("case")
parser.add_argument("output")
parser.add_argument("--library", nargs="+", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"tie hold: {message}")


# Read the flag to tie
case = re.search(r"^flop (\S+)$", open(arguments.case).read(), re.M)
if not case:
    fail(f"{arguments.case} names no flop")
word = case.group(1)

# Find the flag and the state that a shift leaves it in
try:
    cells = netlist_logic.read_library(arguments.library)
    part = netlist_logic.read_netlist(arguments.netlist).get("cab_part")
    if part is None:
        fail(f"{arguments.netlist} holds no cab_part")
    design = netlist_logic.Design(cells, part)
    flags = design.flops_named(word)
    if len(flags) != 1:
        fail(f"{len(flags)} flops of {arguments.netlist} are named like {word}, not one")
    flag = flags[0]
    set_qn = design.next_qn(flag, {"test_mode": 1, "scan_en": 1}, {})
except netlist_logic.NetlistError as error:
    fail(str(error))
if set_qn is None:
    fail(f"{flag} takes no known state in a shift")

# Pick the input value that leaves the flag cleared under either scan enable
cell, connections = part.instances[flag]
library = netlist_logic.library_cell(cells, cell)
if not {"D", "SI", "SE"} <= set(connections):
    fail(f"{flag} ({cell}) has no D, SI and SE pins")
tie = None
for value in (0, 1):
    next_states = set()
    for scan_enable in (0, 1):
        pins = {"D": value, "SI": value, "SE": scan_enable}
        state = netlist_logic.evaluate_function(library["next"], pins.get)
        first, second = library["state"]
        next_states.add(netlist_logic.evaluate_function(
            library["outputs"]["QN"], lambda variable: state if variable == first else 1 - state))
    if next_states == {1 - set_qn}:
        tie = value
if tie is None:
    fail(f"no constant on D and SI keeps {flag} cleared")

# Tie D and SI in a copy of the netlist
text = open(arguments.netlist).read()
instance = re.compile(r"(\\" + re.escape(flag) + r" \s*\()([^;]*)(\);)", re.S)
found = instance.search(text)
if not found:
    fail(f"{flag} not found in the text of {arguments.netlist}")
pins = found.group(2)
for pin in ("D", "SI"):
    pins, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}(1'b{tie})", pins)
    if count != 1:
        fail(f"{flag} has {count} {pin} connections")
text = text[:found.start(2)] + pins + text[found.end(2):]
open(arguments.output, "w").write(text)
print(f"tie hold: {flag} D and SI tied to 1'b{tie}, so its QN stays {1 - set_qn} where a shift sets {set_qn}")
