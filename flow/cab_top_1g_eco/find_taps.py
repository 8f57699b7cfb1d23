#!/usr/bin/env python3
# Tap finder for the refusal-cause change

import argparse
import collections
import gzip
import random
import re
import sys

# Register names of the block
ADDR = "u_reg_core/access_addr"
WDATA = "u_reg_core/access_wdata"
VALID = "u_reg_core/access_valid"
WRITE = "u_reg_core/access_we"
ACK_DATA = "u_reg_core/ack_rdata"
RESET = "u_reset_sync/rst"
BLOCKED = "u_regs/blocked"
ENABLE = "u_regs/enable"
BASE = "u_regs/base"
COUNTER = "u_regs/counter"
RESTING = "u_regs/resting"
NEW_FLOP = "range_refused"
FLOP_OUTPUT = "eco_range_refused"

# Register map and field widths of cab_regs
ADDR_STATUS = 0x000
ADDR_ENABLE = 0x001
BASE_PAGE = 0x01
COUNTER_PAGE = 0x02
RESTING_PAGE = 0x03
NUM_COUNTER = 11
REFUSED_COUNTER = 9
BASE_BITS = 14
RESTING_BITS = 13
BASE_MAX = 16128
READ_BIT = 4

# Ports held low in functional mode
FUNCTIONAL_LOW = ("scan_en", "scan_mask_en", "test_mode")

# Prefixes of the register block
BLOCK = ("u_regs/", "u_reg_core/")

# Spare cluster contents by kind. A three-input gate takes the four-input
# kind's place with one input tied.
CLUSTER = collections.OrderedDict([
    ("SDFHx1", 2), ("NAND2", 2), ("NOR2", 2), ("NAND4", 1), ("NOR4", 1),
    ("INV", 2), ("AO22", 1), ("XOR2", 1), ("BUF", 1), ("TIEHI", 1), ("TIELO", 1),
])

# Spare masters of each gate kind, at the level's common VT. A three-input
# gate is a four-input spare with its last input left on the tie.
SPARE_MASTERS = {
    "NAND2": "NAND2x1", "NOR2": "NOR2x1", "NAND3": "NAND4xp75", "NAND4": "NAND4xp75",
    "NOR3": "NOR4xp75", "NOR4": "NOR4xp75", "INV": "INVx1", "AO22": "AO22x1",
    "XOR2": "XOR2x1", "SDFHx1": "SDFHx1",
}
SPARE_VT = "_ASAP7_75t_R"
MASTER_SLOT = {master: kind for kind, master in SPARE_MASTERS.items() if kind[-1] not in "3"}

# Spare inputs of these masters sit on the cluster's high tie, all others
# on the low one
TIED_HIGH = {"NAND2x1", "NAND4xp75", "INVx1", "AO22x1"}

# Longest new connection aimed at, in um
REACH = 30.0


def fail(message):
    print(f"find_taps: FAIL {message}")
    sys.exit(1)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Boolean functions of Liberty, compiled to bitwise Python over vectors

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def compile_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        value = parse_primary()
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def parse_primary():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return value
        if token == "1":
            return "M"
        if token == "0":
            return "0"
        return f"v_{token}"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    names = sorted(set(re.findall(r"\bv_(\w+)", expression)))
    code = eval(f"lambda M, {', '.join(['v_' + n for n in names] + ['**_'])}: {expression}")
    return names, code


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.sequential = False

    def output(self, pin, values, mask):
        names, code = self.outputs[pin]
        return code(mask, **{"v_" + n: values.get(n, 0) for n in names})


def read_liberty(paths):
    cells = {}
    cell_line = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_line = re.compile(r"^\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)")
    direction_line = re.compile(r"^\s*direction\s*:\s*(\w+)")
    function_line = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    state_line = re.compile(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(([^)]*)\)")
    next_line = re.compile(r"^\s*next_state\s*:\s*\"([^\"]*)\"")
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as liberty:
            for line in liberty:
                match = cell_line.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_line.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_line.match(line)
                if match and pin:
                    if match.group(1) == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif match.group(1) in ("output", "inout"):
                        cell.outputs.setdefault(pin, None)
                    continue
                match = function_line.match(line)
                if match and pin and pin in cell.outputs:
                    cell.outputs[pin] = compile_function(match.group(1))
                    continue
                match = state_line.match(line)
                if match:
                    cell.sequential = True
                    if match.group(1) == "ff":
                        cell.state = [match.group(2).replace(" ", "").split(","), None]
                    pin = None
                    continue
                match = next_line.match(line)
                if match and cell.state is not None:
                    cell.state[1] = compile_function(match.group(1))
    return cells


# Verilog netlist as the flow writes it: one module, named connections

VERILOG_TOKEN = re.compile(
    r"\s*(?://[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.))",
    re.S)


def verilog_tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped:
            yield escaped[1:]
        elif name:
            yield name
        elif number:
            yield number
        elif symbol and not symbol.isspace():
            yield symbol


class Netlist:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path):
    with open_text(path) as source:
        tokens = list(verilog_tokens(source.read()))
    netlist = Netlist()
    position = 0
    modules = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def skip_to(symbol):
        nonlocal position
        while tokens[position] != symbol:
            position += 1
        position += 1

    def read_range():
        if tokens[position] != "[":
            return None
        take()
        high = int(take())
        take()
        low = int(take())
        take()
        return high, low

    def read_net():
        token = take()
        if token == "{":
            nets = []
            while True:
                nets.extend(read_net())
                if take() == "}":
                    return nets
        if "'" in token:
            return ["1'b1" if token.endswith("1") else "1'b0"]
        if position < len(tokens) and tokens[position] == "[":
            take()
            bit = take()
            take()
            return [f"{token}[{bit}]"]
        if token in netlist.buses:
            high, low = netlist.buses[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    while position < len(tokens):
        token = take()
        if token == "module":
            modules += 1
            if modules > 1:
                fail(f"{path} has more than one module: write it flat")
            skip_to(";")
        elif token in ("input", "output", "inout", "wire"):
            bits = read_range()
            while True:
                name = take()
                if bits:
                    netlist.buses[name] = bits
                if token != "wire":
                    high, low = bits if bits else (None, None)
                    names = [name] if bits is None else [
                        f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    for bit_name in names:
                        netlist.ports[bit_name] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = read_net()
            take()
            right = read_net()
            take()
            netlist.assigns.extend(zip(left, right))
        elif token == "endmodule":
            continue
        else:
            name = take()
            if name == "#":
                skip_to(")")
                name = take()
            take()
            connections = {}
            while True:
                symbol = take()
                if symbol == ")":
                    break
                if symbol == ",":
                    continue
                pin = take()
                take()
                nets = [] if tokens[position] == ")" else read_net()
                take()
                connections[pin] = nets
            take()
            netlist.instances[name] = (token, connections)
    return netlist


# Connectivity of the netlist over the Liberty cells

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.flops = {}
        self.boxes = {}
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        unknown = []
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None or not cell.sequential and None in cell.outputs.values():
                unknown.append((name, connections))
                continue
            if cell.sequential:
                self.flops[name] = master
            for pin, nets in connections.items():
                for net in nets:
                    net = self.net(net)
                    if pin in cell.outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[self.net(port)].append(("PORT", port))
        for name, connections in unknown:
            self.boxes[name] = netlist.instances[name][0]
            for pin, nets in connections.items():
                for net in nets:
                    net = self.net(net)
                    if net in self.driver:
                        self.loads[net].append((name, pin))
                    else:
                        self.driver[net] = (name, pin)

    def net(self, name):
        return self.alias.get(name, name)

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        return self.net(nets[0]) if nets else None

    def master(self, instance):
        if instance == "PORT":
            return "port"
        return self.netlist.instances[instance][0]

    def is_source(self, net):
        instance, _ = self.driver.get(net, ("UNDRIVEN", None))
        return instance in ("PORT", "UNDRIVEN") or instance in self.flops or instance in self.boxes

    def fanin(self, nets):
        # Gates and sources of the cones behind some nets, in evaluation order
        order = []
        seen = set()
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                stack.append((net, True))
                if self.is_source(net):
                    continue
                instance, _ = self.driver[net]
                for pin in self.cells[self.master(instance)].inputs:
                    input_net = self.pin_net(instance, pin)
                    if input_net is not None and input_net not in seen:
                        stack.append((input_net, False))
        return order


def register_of(instance):
    name = instance.split("$")[0]
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# Random vectors, biased so that the rare decodes occur often

class Vectors:
    def __init__(self, design, width, seed):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.planes = {}
        self.fields = {}
        self.values = {}

    def bits(self, probability):
        if probability == 0.5:
            return self.random.getrandbits(self.width)
        plane = 0
        for index in range(self.width):
            if self.random.random() < probability:
                plane |= 1 << index
        return plane

    def field(self, register, draw, count):
        if register not in self.fields:
            words = [draw(self.random) for _ in range(self.width)]
            self.fields[register] = words
            for bit in range(count):
                plane = 0
                for index, word in enumerate(words):
                    if word >> bit & 1:
                        plane |= 1 << index
                self.planes[(register, bit)] = plane
        return self.fields[register]

    def state(self, register, bit=None):
        key = (register, bit)
        if key not in self.planes:
            if register == ADDR:
                self.field(ADDR, draw_address, 12)
            elif register == WDATA:
                self.field(WDATA, draw_word, 32)
            elif register in (VALID, WRITE):
                self.planes[key] = self.bits(0.75)
            elif register == RESET:
                self.planes[key] = self.bits(0.2)
            else:
                self.planes[key] = self.bits(0.5)
        return self.planes[key]

    def source(self, net):
        instance, pin = self.design.driver.get(net, ("UNDRIVEN", None))
        if instance == "PORT":
            return 0 if pin in FUNCTIONAL_LOW else self.bits(0.5)
        cell = self.design.cells[self.design.flops[instance]] if instance in self.design.flops else None
        if cell and cell.state and cell.state[1]:
            return flop_output(cell, pin, self.state(*register_of(instance)), self.mask)
        return self.bits(0.5)

    def evaluate(self, order, fixed=None):
        values = dict(fixed or {})
        for net in order:
            if net in values:
                continue
            if self.design.is_source(net):
                if net not in self.values:
                    self.values[net] = self.source(net)
                values[net] = self.values[net]
                continue
            instance, pin = self.design.driver[net]
            cell = self.design.cells[self.design.master(instance)]
            inputs = {name: values.get(self.design.pin_net(instance, name), 0) for name in cell.inputs}
            values[net] = cell.output(pin, inputs, self.mask)
        return values


def flop_output(cell, pin, stored, mask):
    # A register's output after a functional clock edge that took this data
    (first, second), (names, code) = cell.state
    inputs = {"v_" + name: 0 for name in names}
    inputs["v_D"] = stored
    state = code(mask, **inputs)
    return cell.output(pin, {first: state, second: mask ^ state}, mask)


def draw_address(generator):
    # STATUS and BASE often, their one-bit neighbours, the other pages, any
    roll = generator.random()
    base = BASE_PAGE << 4 | generator.getrandbits(4)
    if roll < 0.25:
        return ADDR_STATUS
    if roll < 0.5:
        return base
    if roll < 0.65:
        return generator.choice((ADDR_STATUS, base)) ^ 1 << generator.randrange(12)
    if roll < 0.75:
        return generator.choice((ADDR_ENABLE, ADDR_ENABLE + 1))
    if roll < 0.9:
        return generator.choice((COUNTER_PAGE, RESTING_PAGE)) << 4 | generator.getrandbits(4)
    return generator.getrandbits(12)


def draw_word(generator):
    # Words on both sides of 16128, each high bit alone, the middle bits nearly all set
    roll = generator.random()
    low_byte = generator.getrandbits(8)
    if roll < 0.15:
        return generator.getrandbits(32)
    if roll < 0.3:
        return generator.getrandbits(14)
    if roll < 0.5:
        return 0x3F00 | (low_byte if generator.random() < 0.7 else 0)
    if roll < 0.6:
        return BASE_MAX + generator.choice((-1, 0, 1))
    if roll < 0.75:
        tail = generator.getrandbits(14) if generator.random() < 0.5 else 0
        return 1 << generator.randrange(14, 32) | tail
    if roll < 0.9:
        return 0x3F00 ^ 1 << generator.randrange(8, 14) | low_byte
    return 0


# Reference: cab_regs over the register planes

def equal_planes(vectors, register, bits, value):
    plane = vectors.mask
    for bit in range(bits):
        state = vectors.state(register, bit)
        plane &= state if value >> bit & 1 else vectors.mask ^ state
    return plane


class Reference:
    def __init__(self, vectors):
        mask = vectors.mask
        state = vectors.state
        index = [equal_planes(vectors, ADDR, 4, value) for value in range(16)]

        def page_is(value):
            plane = mask
            for bit in range(8):
                member = state(ADDR, bit + 4)
                plane &= member if value >> bit & 1 else mask ^ member
            return plane

        self.status_select = equal_planes(vectors, ADDR, 12, ADDR_STATUS)
        enable_select = equal_planes(vectors, ADDR, 12, ADDR_ENABLE)
        base_select = page_is(BASE_PAGE)
        counter_select = page_is(COUNTER_PAGE)
        resting_select = page_is(RESTING_PAGE)

        self.wdata = [state(WDATA, bit) for bit in range(32)]
        self.above = 0
        for position, word in enumerate(vectors.fields[WDATA]):
            if word > BASE_MAX:
                self.above |= 1 << position

        blocked = 0
        for instrument in range(16):
            blocked |= index[instrument] & state(BLOCKED, instrument)
        write = state(VALID) & state(WRITE)
        self.base_refused = write & base_select & (blocked | self.above)

        self.read_data = enable_select & state(ENABLE, READ_BIT)
        for instrument in range(16):
            self.read_data |= base_select & index[instrument] & state(BASE, instrument * BASE_BITS + READ_BIT)
            self.read_data |= (resting_select & index[instrument]
                               & state(RESTING, instrument * RESTING_BITS + READ_BIT))
        for counter in range(NUM_COUNTER):
            self.read_data |= counter_select & index[counter] & state(COUNTER, counter * 32 + READ_BIT)

        self.reset = state(RESET)
        self.valid = state(VALID)
        self.acknowledged = state(ACK_DATA, READ_BIT)


# Tap search

def popcount(plane):
    return bin(plane).count("1")


def endpoints(design, net, limit=4000):
    # Registers and other ends that a net reaches through gates, scan paths left out
    ends = set()
    seen = {net}
    queue = collections.deque([net])
    while queue:
        if len(seen) > limit:
            ends.add("(beyond the search limit)")
            break
        for instance, pin in design.loads[queue.popleft()]:
            if instance in design.flops:
                if pin == "D":
                    ends.add(instance)
            elif instance == "PORT" or instance in design.boxes:
                ends.add(instance)
            else:
                for output in design.cells[design.master(instance)].outputs:
                    out_net = design.pin_net(instance, output)
                    if out_net and out_net not in seen:
                        seen.add(out_net)
                        queue.append(out_net)
    return ends


class Candidate:
    def __init__(self, design, net, polarity):
        self.net = net
        self.polarity = polarity
        self.driver, self.pin = design.driver.get(net, ("UNDRIVEN", None))
        self.master = design.master(self.driver) if self.driver in design.netlist.instances else self.driver
        self.loads = len(design.loads[net])
        self.ends = endpoints(design, net)
        self.inside = all(end.startswith(BLOCK) for end in self.ends) and (
            self.driver not in design.flops or self.driver.startswith(BLOCK))
        self.distance = None

    def rank(self):
        return (not self.inside, self.loads, self.polarity != "true", self.distance or 0.0, self.net)

    def describe(self):
        text = (f"{self.net:<16} {self.polarity:<10} {self.master:<22} {self.driver:<44} "
                f"loads {self.loads:>3}  {'block' if self.inside else 'outside'}")
        if self.distance is not None:
            text += f"  {self.distance:6.1f} um from the block's mean"
        return text


class Tap:
    def __init__(self, name, plane, cone, register=None):
        self.name = name
        self.plane = plane
        self.cone = cone
        self.register = register
        self.candidates = []
        self.split = []
        self.unproven = []

    def best(self, polarity=None):
        choices = [c for c in self.candidates if polarity in (None, c.polarity)]
        return min(choices, key=Candidate.rank) if choices else None

    def nets(self):
        # The chosen net of each polarity, as the design takes them
        chosen = {}
        for polarity, value in (("true", True), ("complement", False)):
            candidate = self.best(polarity)
            chosen[value] = candidate.net if candidate else None
        return chosen


def search(design, tap, orders, sets):
    # Nets of the cone equal to the target or its complement on the first set
    (first, _, values), = sets[:1]
    mask = first.mask
    found = []
    for net in orders[tap.cone]:
        value = values.get(net)
        if value == tap.plane[0]:
            found.append((net, "true"))
        elif value == mask ^ tap.plane[0]:
            found.append((net, "complement"))
    tap.candidates = [Candidate(design, net, polarity) for net, polarity in found]

    # Nets that the first set could not tell apart must agree on the second
    vectors, _, values = sets[1]
    for candidate in tap.candidates:
        wanted = tap.plane[1] if candidate.polarity == "true" else vectors.mask ^ tap.plane[1]
        if values.get(candidate.net) != wanted:
            tap.split.append(candidate)
    tap.candidates = [c for c in tap.candidates if c not in tap.split]

    # A register's copies must lead back to it through buffers and inverters
    if tap.register:
        for candidate in list(tap.candidates):
            origin = trace_register(design, candidate.net)
            polarity = None
            if origin and register_of(origin[0]) == tap.register:
                cell = design.cells[design.flops[origin[0]]]
                ones = flop_output(cell, origin[1], 1, 1) ^ origin[2]
                polarity = "true" if ones == 1 else "complement"
            if polarity != candidate.polarity:
                tap.unproven.append(candidate)
                tap.candidates.remove(candidate)


def trace_register(design, net):
    # The register behind a chain of buffers and inverters, with the parity
    parity = 0
    while not design.is_source(net):
        instance, pin = design.driver[net]
        cell = design.cells[design.master(instance)]
        if len(cell.inputs) != 1:
            return None
        values = [cell.output(pin, {cell.inputs[0]: bit}, 1) for bit in (0, 1)]
        if values == [1, 0]:
            parity ^= 1
        elif values != [0, 1]:
            return None
        net = design.pin_net(instance, cell.inputs[0])
    instance, pin = design.driver.get(net, ("UNDRIVEN", None))
    return (instance, pin, parity) if instance in design.flops else None


def exhaustive(design, net, polarity, bits, wdata_nets, function):
    # The net against a function of the word's bits over every value of its support
    width = 1 << len(bits)
    mask = (1 << width) - 1
    states = {}
    for position, bit in enumerate(sorted(bits)):
        period = 1 << (position + 1)
        block = ((1 << (period // 2)) - 1) << (period // 2)
        plane = 0
        for start in range(0, width, period):
            plane |= block << start
        states[bit] = plane
    values = {}
    for source, bit in wdata_nets.items():
        if bit in bits:
            instance, pin = design.driver[source]
            values[source] = flop_output(design.cells[design.flops[instance]], pin, states[bit], mask)
    for item in design.fanin([net]):
        if item in values:
            continue
        if design.is_source(item):
            return False
        instance, pin = design.driver[item]
        cell = design.cells[design.master(instance)]
        inputs = {name: values.get(design.pin_net(instance, name), 0) for name in cell.inputs}
        values[item] = cell.output(pin, inputs, mask)
    wanted = function([states.get(bit, 0) for bit in range(32)], mask)
    return values[net] == (wanted if polarity == "true" else mask ^ wanted)


def support_bits(design, order, wdata_nets):
    # Register bits of the written word that each net of the cone reads
    support = {}
    for net in order:
        if design.is_source(net):
            support[net] = {wdata_nets[net]} if net in wdata_nets else None
            continue
        instance, _ = design.driver[net]
        bits = set()
        for pin in design.cells[design.master(instance)].inputs:
            inner = support.get(design.pin_net(instance, pin), set())
            if inner is None:
                bits = None
                break
            bits |= inner
        support[net] = bits
    return support


HIGH = frozenset(range(14, 32))
MIDDLE = frozenset(range(8, 14))
LOW = frozenset(range(0, 8))


def partial_functions(bits, wdata, mask):
    # Parts of the range compare that a net on these bits may carry
    def any_of(group):
        plane = 0
        for bit in group:
            plane |= wdata[bit]
        return plane

    def all_of(group):
        plane = mask
        for bit in group:
            plane &= wdata[bit]
        return plane

    functions = []
    if bits <= HIGH or bits <= LOW:
        functions.append((("zero", bits), mask ^ any_of(bits)))
    if bits <= MIDDLE:
        functions.append((("all", bits), all_of(bits)))
    if MIDDLE | LOW <= bits:
        product = all_of(MIDDLE) & any_of(LOW)
        functions.append((("above", bits & HIGH), any_of(bits & HIGH) | product))
    return functions


def partial_name(key):
    kind, bits = key
    if kind == "above" and not bits:
        return "compare_product"
    span = f"{max(bits)}_{min(bits)}" if bits else ""
    return f"compare_{kind}_{span}"


def find_partials(design, orders, sets, wdata_nets):
    # Parts of the existing range compare in the refusal cone
    order = orders["refused"]
    support = support_bits(design, order, wdata_nets)
    partials = {}
    for net in order:
        bits = support[net]
        if not bits or len(bits) < 2:
            continue
        bits = frozenset(bits)
        matched = None
        for key, plane in partial_functions(bits, sets[0][1].wdata, sets[0][0].mask):
            value = sets[0][2].get(net)
            if value == plane:
                matched = key, "true"
            elif value == sets[0][0].mask ^ plane:
                matched = key, "complement"
            if matched:
                break
        if not matched:
            continue
        key, polarity = matched
        if key not in partials:
            tap = Tap(partial_name(key), None, "refused")
            tap.key = key
            partials[key] = tap
        partials[key].candidates.append(Candidate(design, net, polarity))

    # Prove each part over every value of the bits it reads, or where they
    # are too many, hold it to the second set
    for key, tap in partials.items():
        bits = key[1] | (MIDDLE | LOW if key[0] == "above" else frozenset())
        for candidate in list(tap.candidates):
            if len(bits) <= 20:
                good = exhaustive(design, candidate.net, candidate.polarity, bits, wdata_nets,
                                  lambda planes, mask: dict(partial_functions(bits, planes, mask))[key])
            else:
                plane = dict(partial_functions(bits, sets[1][1].wdata, sets[1][0].mask))[key]
                wanted = plane if candidate.polarity == "true" else sets[1][0].mask ^ plane
                good = sets[1][2].get(candidate.net) == wanted
            if not good:
                tap.split.append(candidate)
                tap.candidates.remove(candidate)
    return partials


def flop_data(design, predicate):
    nets = []
    for instance in sorted(design.flops):
        register, bit = register_of(instance)
        if predicate(register, bit):
            net = design.pin_net(instance, "D")
            if net:
                nets.append(net)
    return nets


# Gate design on the taps

class Leaf:
    def __init__(self, name, nets):
        self.name = name
        self.nets = nets


def leaf(name, nets):
    return ("leaf", Leaf(name, nets))


def negate(expression):
    return ("not", expression)


class Builder:
    def __init__(self, fanin, choices=None):
        self.fanin = fanin
        self.choices = {} if choices is None else choices
        self.decided = {}
        self.gates = []
        self.inverted = {}

    def clone(self):
        copy = Builder(self.fanin, self.choices)
        copy.decided = dict(self.decided)
        copy.gates = list(self.gates)
        copy.inverted = dict(self.inverted)
        return copy

    def gate(self, kind, inputs):
        output = f"eco_refusal_{len(self.gates) + 1}"
        self.gates.append((kind, list(inputs), output))
        return output

    def invert(self, net):
        if net not in self.inverted:
            self.inverted[net] = self.gate("INV", [net])
        return self.inverted[net]

    def kinds(self):
        return collections.Counter(kind for kind, _, _ in self.gates)

    def cost(self):
        counts = self.kinds()
        return (clusters_needed(counts), len(self.gates),
                sum(n for kind, n in counts.items() if kind[-1] in "34"))

    def free(self, expression, want):
        # True when the signal exists in this polarity without a gate
        while expression[0] == "not":
            expression = expression[1]
            want = not want
        return expression[0] == "leaf" and expression[1].nets.get(want) is not None

    def build(self, expression, want, path):
        kind = expression[0]
        if kind == "not":
            return self.build(expression[1], not want, path)
        if kind == "leaf":
            nets = expression[1].nets
            if nets.get(want):
                return nets[want]
            if nets.get(not want):
                return self.invert(nets[not want])
            raise ValueError(f"no net for {expression[1].name}")
        children = expression[1]
        if len(children) == 1:
            return self.build(children[0], want, path)

        # Gate type and width at this node: as chosen, else the widest gate
        # that gives the wanted polarity without an inverter
        choice = self.choices.get(path, ("NOR" if want else "NAND", self.fanin))
        self.decided[path] = choice
        return self.build_top(children, choice, want, path)

    def build_top(self, children, choice, want, path):
        # A NAND takes the inputs as they are, a NOR takes their complements
        top, width = choice
        need = top == "NAND"
        direct = [c for c in children if c[0] == "and" or self.free(c, need) or not self.free(c, not need)]
        pooled = [c for c in children if c not in direct]
        groups = [pooled[i:i + self.fanin] for i in range(0, len(pooled), self.fanin)]
        if not direct and len(groups) == 1:
            # A group of every input is this gate again: invert the inputs instead
            direct, groups = children, []
        inputs = direct + [group[0] if len(group) == 1 else ("and", group) for group in groups]
        if len(inputs) > width:
            chunks = [inputs[i:i + width] for i in range(0, len(inputs), width)]
            chunked = ("and", [chunk[0] if len(chunk) == 1 else ("and", chunk) for chunk in chunks])
            return self.build(chunked, want, path + ("chunk",))
        nets = [self.build(child, need, path + (index,)) for index, child in enumerate(inputs)]
        output = self.gate(f"{top}{len(nets)}", nets)
        gives = top == "NOR"
        return output if gives == want else self.invert(output)


def clusters_needed(counts):
    # Fewest clusters that hold the gates. A slot left over may stand in for
    # a narrower gate of its kind with inputs tied, and a spare NAND2, NOR2
    # or XOR2 for an inverter.
    demand = collections.Counter(counts)
    clusters = 0
    while True:
        clusters += 1
        supply = {slot: number * clusters for slot, number in CLUSTER.items()}
        spare = collections.Counter()
        fits = True
        for wide, narrow in (("NAND4", "NAND2"), ("NOR4", "NOR2")):
            need = demand[wide] + demand[wide[:-1] + "3"]
            fits &= need <= supply[wide]
            left = supply[wide] - need
            short = max(0, demand[narrow] - supply[narrow])
            fits &= short <= left
            spare[narrow] = max(0, supply[narrow] - demand[narrow])
        spare["XOR2"] = supply["XOR2"] - demand["XOR2"]
        fits &= spare["XOR2"] >= 0
        fits &= demand["INV"] <= supply["INV"] + spare["NAND2"] + spare["NOR2"] + spare["XOR2"]
        for slot in ("SDFHx1", "AO22", "BUF"):
            fits &= demand[slot] <= supply[slot]
        if fits or clusters > 64:
            return clusters


def compare_expression(partials, wdata, use_partials):
    # The complement of the range compare as an AND of parts and bits
    def word_bit(bit):
        return leaf(f"wdata_{bit}", wdata[bit])

    def cover(bits, kind):
        # Largest existing groups first, single bits for the rest
        children = []
        left = set(bits)
        groups = sorted((key for key in partials if key[0] == kind and key[1] <= left),
                        key=lambda key: -len(key[1])) if use_partials else []
        for key in groups:
            if key[1] <= left and partials[key].candidates:
                children.append(("leaf", Leaf(partials[key].name, partials[key].nets())))
                left -= key[1]
        return children, left

    children = []
    high = set(HIGH)
    tops = sorted((key for key in partials if key[0] == "above" and partials[key].candidates),
                  key=lambda key: -len(key[1])) if use_partials else []
    if tops:
        children.append(negate(("leaf", Leaf(partials[tops[0]].name, partials[tops[0]].nets()))))
        high -= tops[0][1]
    else:
        middle, middle_left = cover(MIDDLE, "all")
        middle += [word_bit(bit) for bit in sorted(middle_left, reverse=True)]
        low, low_left = cover(LOW, "zero")
        low += [negate(word_bit(bit)) for bit in sorted(low_left, reverse=True)]
        children.append(negate(("and", middle + [negate(("and", low))])))
    parts, high_left = cover(high, "zero")
    children = parts + [negate(word_bit(bit)) for bit in sorted(high_left, reverse=True)] + children
    return ("and", children)


def refusal_design(taps, partials, fanin, use_partials, choices=None):
    builder = Builder(fanin, choices)
    wdata = [taps[f"wdata_{bit}"].nets() for bit in range(32)]
    refused = leaf("base_refused", taps["base_refused"].nets())
    value = leaf(NEW_FLOP, {True: FLOP_OUTPUT})

    # Complement of the compare, then the refusal taken with it
    not_above = builder.build(compare_expression(partials, wdata, use_partials), True, ("compare",))
    taken = builder.build(("and", [refused, negate(leaf("not_above", {True: not_above}))]), True, ("taken",))

    # Hold the value unless a refusal loads the compare. The flop takes the
    # complement of the next value, so its QN carries the value itself.
    tie = builder.gate("TIEHI", [])
    held = [builder.build(negate(refused), True, ()), builder.build(value, True, ())]
    loaded = builder.gate("AO22", held + [taken, tie])
    data = builder.build(("and", [negate(leaf("reset", taps["reset"].nets())),
                                  leaf("loaded", {True: loaded})]), False, ("data",))

    # STATUS bit 4. The old read data is 0 whenever STATUS is read, so an
    # XOR merges the two terms as an OR would.
    status_select = leaf("status_select", taps["status_select"].nets())
    status = builder.build(("and", [status_select, value]), True, ("status",))
    splice = taps["read_data"].best()
    read = builder.gate("XOR2", [splice.net, status])
    return builder, data, read, splice



def best_design(taps, partials, fanin, use_partials):
    # Change one gate choice at a time while the design gets cheaper
    choices = {}
    best = refusal_design(taps, partials, fanin, use_partials, choices)
    improved = True
    while improved:
        improved = False
        for path, (top, width) in sorted(best[0].decided.items(), key=str):
            for option in [(t, w) for t in ("NOR", "NAND") for w in sorted({2, fanin})]:
                if option == (top, width):
                    continue
                trial_choices = dict(best[0].decided)
                trial_choices[path] = option
                trial = refusal_design(taps, partials, fanin, use_partials, trial_choices)
                if trial[0].cost() < best[0].cost():
                    best = trial
                    improved = True
                    break
            if improved:
                break
    return best


# Gate lists as the layout stage reads them: master, output and the signal
# on each pin, a signal being a tap with its polarity, another gate's
# output or the pin's tie

def network_of(builder, data, read, splice, taps, cells):
    signal = {}
    ties = set()
    for kind, _, output in builder.gates:
        if kind == "TIEHI":
            ties.add(output)
        else:
            signal[output] = f"refusal_{len(signal) + 1}"
    signal[FLOP_OUTPUT] = NEW_FLOP
    for tap in taps.values():
        for polarity in ("true", "complement"):
            chosen = tap.best(polarity)
            if chosen:
                signal.setdefault(chosen.net, f"{tap.name},{polarity}")
    gates = []
    for kind, inputs, output in builder.gates:
        if kind == "TIEHI":
            continue
        master = SPARE_MASTERS[kind]
        pins = cells[master + SPARE_VT].inputs
        wired = []
        for pin, net in zip(pins, inputs + [None] * len(pins)):
            if net is None or net in ties:
                if net in ties and master not in TIED_HIGH:
                    raise ValueError(f"{master} has no high tie for {output}")
                wired.append((pin, "tie"))
            else:
                wired.append((pin, signal[net]))
        gates.append((master, signal[output], wired))
    gates.append((SPARE_MASTERS["SDFHx1"], NEW_FLOP, [("D", signal[data])]))
    return gates, (signal[read], signal[splice.net])


def tcl_words(text):
    # Split a Tcl list, braces grouping
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_gates(path):
    # The change_gates and change_moved_loads lists of a gate file
    text = open(path).read()
    lists = {}
    for name in ("change_gates", "change_moved_loads"):
        start = text.find(f"set {name} {{")
        if start < 0:
            fail(f"{path} sets no {name}")
        position = text.index("{", start)
        depth = 0
        for end in range(position, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        lists[name] = text[position + 1:end]
    gates = []
    for entry in tcl_words(lists["change_gates"]):
        master, output, pins = tcl_words(entry)
        words = tcl_words(pins)
        gates.append((master, output, list(zip(words[::2], words[1::2]))))
    moved = tuple(tcl_words(lists["change_moved_loads"]))
    return gates, moved


def check_network(design, cells, sets, gates, moved, taps, orders):
    # Next state and read data of the gates against cab_regs, on every vector
    faults = []
    flops = [(output, dict(pins)["D"]) for master, output, pins in gates if master.startswith("SDF")]
    if len(flops) != 1:
        return [f"{len(flops)} flops in the gates, one expected"]
    value_signal, data_signal = flops[0]
    read_signal, splice_signal = moved

    def tap_net(signal):
        name, _, polarity = signal.partition(",")
        chosen = taps[name].best(polarity) if name in taps else None
        return chosen.net if chosen else None

    splice_net = tap_net(splice_signal)
    if splice_net is None:
        return [f"no tap {splice_signal} for the moved loads"]
    ack_instance = next(i for i in design.flops if register_of(i) == (ACK_DATA, READ_BIT))
    ack_data = design.pin_net(ack_instance, "D")
    flop = cells[SPARE_MASTERS["SDFHx1"] + SPARE_VT]
    for number, (vectors, reference, values) in enumerate(sets, 1):
        mask = vectors.mask
        planes = {value_signal: vectors.bits(0.5)}
        pending = [gate for gate in gates if not gate[0].startswith("SDF")]
        while pending:
            ready = []
            for master, output, pins in pending:
                inputs = {}
                for pin, signal in pins:
                    if signal == "tie":
                        inputs[pin] = mask if master in TIED_HIGH else 0
                    elif "," in signal:
                        net = tap_net(signal)
                        if net is None:
                            return [f"{output} reads {signal}, which no tap gives"]
                        inputs[pin] = values[net]
                    elif signal in planes:
                        inputs[pin] = planes[signal]
                    else:
                        break
                else:
                    cell = cells.get(master + SPARE_VT)
                    if cell is None:
                        return [f"no Liberty cell for the spare {master}"]
                    planes[output] = cell.output(next(iter(cell.outputs)), inputs, mask)
                    ready.append(output)
            if not ready:
                return [f"gates {' '.join(g[1] for g in pending)} read signals that nothing gives"]
            pending = [gate for gate in pending if gate[1] not in ready]
        value = planes[value_signal]

        # Next state of the new flop
        following = flop_output(flop, "QN", planes[data_signal], mask)
        expected = (mask ^ reference.reset) & (
            (reference.base_refused & reference.above) | ((mask ^ reference.base_refused) & value))
        if following != expected:
            faults.append(f"set {number}: next state differs in {popcount(following ^ expected)} vectors")

        # Read data into the acknowledge register
        new_read = reference.read_data | (reference.status_select & value)
        wanted = new_read if splice_signal.endswith(",true") else mask ^ new_read
        if planes[read_signal] != wanted:
            faults.append(f"set {number}: read bit differs in {popcount(planes[read_signal] ^ wanted)} vectors")
        patched = vectors.evaluate(orders["ack4"], {splice_net: planes[read_signal]})
        taken = (reference.valid & new_read) | ((mask ^ reference.valid) & reference.acknowledged)
        if patched[ack_data] != taken:
            faults.append(f"set {number}: acknowledge register differs in "
                          f"{popcount(patched[ack_data] ^ taken)} vectors")
        print(f"find_taps: gates on set {number}: {vectors.width} vectors, "
              f"{popcount(reference.base_refused)} refusals, "
              f"{popcount(reference.status_select & value)} reads of a set bit")
    return faults


def network_counts(gates):
    return collections.Counter(MASTER_SLOT.get(master, master) for master, _, _ in gates)


# Placement

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def_places(path, sizes):
    places = {}
    die = None
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)"
                           r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open_text(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = tuple(n / units for n in numbers[:4])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes.get(master, (0.0, 0.0))
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    left, bottom = int(x) / units, int(y) / units
                    places[name.replace("\\", "")] = (master, left, bottom, left + width, bottom + height)
    return die, places


def centre(place):
    return ((place[1] + place[3]) / 2, (place[2] + place[4]) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def box_of(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def net_points(design, places, net):
    points = []
    for instance, _ in [design.driver.get(net, ("UNDRIVEN", None))] + design.loads[net]:
        if instance in places:
            points.append((instance, centre(places[instance])))
    return points


class Sites:
    # Where the design's gates may sit and how far each reaches its taps
    def __init__(self, design, places, gates, moved, tap_net):
        self.gates = gates
        outputs = {output: index for index, (_, output, _) in enumerate(gates)}
        self.links = set()
        self.taps = []
        for index, (_, output, pins) in enumerate(gates):
            reach = []
            for _, signal in pins:
                if signal in outputs:
                    self.links.add((outputs[signal], index))
                elif signal != "tie":
                    net = tap_net(signal)
                    reach.append([centre(places[i]) for i, _ in
                                  [design.driver.get(net, ("UNDRIVEN", None))] + design.loads[net] if i in places])
            if output == moved[0]:
                net = tap_net(moved[1])
                reach += [[centre(places[i])] for i, _ in design.loads[net] if i in places]
            self.taps.append(reach)
        self.points = [p for reach in self.taps for group in reach for p in group]
        self.slots = [MASTER_SLOT.get(master, master) for master, _, _ in gates]

    def fits(self, group):
        return clusters_needed(collections.Counter(self.slots[g] for g in group)) <= 1

    def costs(self, nodes):
        return [[max([min(manhattan(node, p) for p in group) for group in reach] or [0.0]) for node in nodes]
                for reach in self.taps]

    def place(self, nodes):
        # Best one or two clusters among the nodes: the longest new connection
        costs = self.costs(nodes)
        count = len(self.gates)
        best = (float("inf"), None)
        for mask in range(2 ** (count - 1)):
            first = [g for g in range(count) if not mask >> g & 1]
            second = [g for g in range(count) if mask >> g & 1]
            if not self.fits(first) or not self.fits(second):
                continue
            crossing = any((a in first) != (b in first) for a, b in self.links)
            near_first = [max(costs[g][n] for g in first) for n in range(len(nodes))]
            near_second = [max([costs[g][n] for g in second] or [0.0]) for n in range(len(nodes))]
            order_first = sorted(range(len(nodes)), key=near_first.__getitem__)
            order_second = sorted(range(len(nodes)), key=near_second.__getitem__)
            for a in order_first:
                if near_first[a] >= best[0]:
                    break
                for b in order_second:
                    if near_second[b] >= best[0]:
                        break
                    worst = max(near_first[a], near_second[b],
                                manhattan(nodes[a], nodes[b]) if crossing and second else 0.0)
                    if worst < best[0]:
                        best = (worst, (first, nodes[a], second, nodes[b] if second else None))
        return best


def free_nodes(points, blocked):
    return [p for p in points if not any(b[1] <= p[0] <= b[3] and b[2] <= p[1] <= b[4] for b in blocked)]


def standard_cell_areas(places, die):
    # West column, spine and east column around the partition macros
    parts = [p for p in places.values() if p[0] == "cab_part"]
    west_edge = min(p[1] for p in parts)
    east_edge = max(p[3] for p in parts)
    rows = sorted({(p[2], p[4]) for p in parts})
    columns = sorted({(p[1], p[3]) for p in parts})
    names = ("west column", "spine, across", "spine, along", "east column")
    areas = collections.OrderedDict((name, []) for name in names)
    for name, place in places.items():
        master = place[0]
        if master == "cab_part" or master.startswith(("fake", "FILLER", "TAPCELL", "DECAP")):
            continue
        x, y = centre(place)
        if x < west_edge:
            areas["west column"].append((x, y))
        elif x > east_edge:
            areas["east column"].append((x, y))
        elif len(rows) > 1 and rows[0][1] <= y <= rows[1][0]:
            areas["spine, across"].append((x, y))
        elif len(columns) > 1 and columns[0][1] <= x <= columns[1][0]:
            areas["spine, along"].append((x, y))
    return areas, parts


def layout_summary(places, die, lines):
    lines.append(f"  die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um")
    areas, _ = standard_cell_areas(places, die)
    for name, place in sorted(places.items()):
        if place[0] == "cab_part" or place[0].startswith("fake"):
            lines.append(f"  macro {name:<22} {place[0]:<18} x {place[1]:8.3f} .. {place[3]:8.3f}  "
                         f"y {place[2]:8.3f} .. {place[4]:8.3f}")
    for name, points in areas.items():
        if points:
            box = box_of(points)
            lines.append(f"  {name:<14} {len(points):>6} cells  x {box[0]:8.3f} .. {box[2]:8.3f}  "
                         f"y {box[1]:8.3f} .. {box[3]:8.3f}")
    block = [centre(place) for name, place in places.items() if name.startswith(BLOCK)]
    box = box_of(block)
    mean = (sum(p[0] for p in block) / len(block), sum(p[1] for p in block) / len(block))
    lines.append(f"  register block {len(block)} cells  x {box[0]:.3f} .. {box[2]:.3f}  "
                 f"y {box[1]:.3f} .. {box[3]:.3f}  centre {(box[0] + box[2]) / 2:.1f} {(box[1] + box[3]) / 2:.1f}  "
                 f"mean {mean[0]:.1f} {mean[1]:.1f}")
    words = [centre(place) for name, place in places.items() if register_of(name)[0] == WDATA]
    if words:
        spread = box_of(words)
        lines.append(f"  {WDATA} registers x {spread[0]:.1f} .. {spread[2]:.1f}  "
                     f"y {spread[1]:.1f} .. {spread[3]:.1f}")


def placement_report(design, places, die, gates, moved, tap_net, lines):
    # Places are worked out for designs of one or two clusters
    _, parts = standard_cell_areas(places, die)
    block = [centre(place) for name, place in places.items() if name.startswith(BLOCK)]
    box = box_of(block)
    clusters = clusters_needed(network_counts(gates))

    # Places of the taps that the design uses
    lines.append("  taps of the design (driver first):")
    used = sorted({signal for _, _, pins in gates for _, signal in pins if "," in signal})
    for signal in used:
        net = tap_net(signal)
        points = net_points(design, places, net)
        text = "  ".join(f"{instance} ({p[0]:.1f} {p[1]:.1f})" for instance, p in points[:5])
        more = f"  and {len(points) - 5} more" if len(points) > 5 else ""
        lines.append(f"    {signal:<24} {net:<10} {text}{more}")
    loads = [(i, centre(places[i])) for i, _ in design.loads[tap_net(moved[1])] if i in places]
    lines.append(f"    loads moved from {moved[1]}: " +
                 "  ".join(f"{i} ({p[0]:.1f} {p[1]:.1f})" for i, p in loads))

    # Ideal places on a fine grid, one or two clusters
    sites = Sites(design, places, gates, moved, tap_net)
    macros = [p for p in places.values() if p[0] == "cab_part" or p[0].startswith("fake")]
    span = box_of(sites.points)
    fine = free_nodes([(span[0] + i, span[1] + j) for i in range(int(span[2] - span[0]) + 1)
                       for j in range(int(span[3] - span[1]) + 1)], macros)
    one = min((max(row[0] for row in sites.costs([node])), node) for node in fine)
    where = "one cluster" if clusters == 1 else "every gate at one point, room aside"
    lines.append(f"  {where}: best at {one[1][0]:.0f} {one[1][1]:.0f}, longest new connection {one[0]:.1f} um")
    if clusters > 2:
        costs = sites.costs(fine)
        floor = max(min(row) for row in costs)
        lines.append(f"  {clusters} clusters needed, places not worked out. Each gate at its own best place "
                     f"still has a connection of {floor:.1f} um, links between gates aside.")
        return
    coarse = free_nodes([(span[0] + 2 * i, span[1] + 2 * j) for i in range(int((span[2] - span[0]) / 2) + 1)
                         for j in range(int((span[3] - span[1]) / 2) + 1)], macros)
    worst, (first, at_first, second, at_second) = sites.place(coarse)
    names = lambda group: " ".join(sites.gates[g][1] for g in group)
    lines.append(f"  two clusters: longest new connection {worst:.1f} um, {names(first)} at "
                 f"{at_first[0]:.0f} {at_first[1]:.0f}" +
                 (f", {names(second)} at {at_second[0]:.0f} {at_second[1]:.0f}" if second else ""))

    # Grids of clusters, each at its worst offset
    west = [m for m in macros if m[3] <= min(p[1] for p in parts)]
    west_block = [p for p in block if p[0] < min(q[1] for q in parts)]
    mean_x = sum(p[0] for p in west_block) / len(west_block)
    edges = sorted([(m[1], m[3]) for m in west])
    gap = (0.0, edges[0][0]) if edges else (0.0, min(p[1] for p in parts))
    for (left, right), (next_left, _) in zip(edges, edges[1:] + [(min(p[1] for p in parts), 0)]):
        if right <= mean_x <= next_left:
            gap = (right, next_left)
    column_x = (gap[0] + gap[1]) / 2
    lines.append(f"  channel of the register block: x {gap[0]:.1f} .. {gap[1]:.1f}, clusters at x {column_x:.1f}")
    lines.append("  grid                      pitch  clusters  longest new connection at the worst offset")
    for shape in ("column", "square"):
        for pitch in (10, 15, 20, 25, 30, 40):
            worst_offset = 0.0
            count = 0
            steps = 8 if shape == "column" else 4
            for step in range(steps):
                offset = pitch * step / steps
                if shape == "column":
                    ys = [box[1] + offset + pitch * k for k in range(int((box[3] - box[1]) / pitch) + 1)]
                    nodes = [(column_x, y) for y in ys]
                else:
                    nodes = free_nodes([(offset + pitch * i, offset + pitch * j)
                                        for i in range(int(die[2] / pitch) + 1)
                                        for j in range(int(die[3] / pitch) + 1)], macros)
                    nodes = [n for n in nodes if manhattan(n, one[1]) <= 3 * pitch + REACH]
                count = max(count, len(nodes))
                worst_offset = max(worst_offset, sites.place(nodes)[0])
            label = "column in the channel" if shape == "column" else "square grid"
            size = f"{count:>5}" if shape == "column" else "    -"
            lines.append(f"    {label:<24} {pitch:>4} um {size}     {worst_offset:6.1f} um")


def write_tcl(path, taps, gates, moved):
    with open(path, "w") as out:
        out.write("# Taps and gates of the refusal-cause change, written by find_taps.py\n\n")
        for tap in taps.values():
            best = tap.best()
            if best is None:
                continue
            out.write(f"set tap({tap.name}) {{{best.net} {best.polarity}}}\n")
            for polarity in ("true", "complement"):
                chosen = tap.best(polarity)
                if chosen:
                    out.write(f"set tap({tap.name},{polarity}) {{{chosen.net} {chosen.polarity}}}\n")
        out.write("\n# Gates on these taps, checked against cab_regs\n")
        out.write("set found_gates {\n")
        for master, output, pins in gates:
            wired = " ".join(f"{pin} {signal}" for pin, signal in pins)
            out.write(f"  {{{master} {output} {{{wired}}}}}\n")
        out.write("}\n")
        out.write(f"set found_moved_loads {{{moved[0]} {moved[1]}}}\n")


def main():
    parser = argparse.ArgumentParser(description="Find the nets that the refusal-cause change taps")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fanin", type=int, choices=(3, 4), default=4)
    parser.add_argument("--gates", help="a gate file of the change to check on the same vectors")
    arguments = parser.parse_args()

    # Read the kit and the netlist
    print("find_taps: reading Liberty")
    cells = read_liberty(arguments.liberty)
    for master in SPARE_MASTERS.values():
        if master + SPARE_VT not in cells:
            fail(f"Liberty has no {master + SPARE_VT} for the spares")
    print(f"find_taps: reading {arguments.netlist}")
    design = Design(read_netlist(arguments.netlist), cells)
    boxes = sorted(set(design.boxes.values()))
    print(f"find_taps: {len(design.netlist.instances)} instances, {len(design.flops)} registers, "
          f"black boxes {' '.join(boxes)}")
    for register in (ADDR, WDATA, VALID, WRITE, ACK_DATA, RESET, BLOCKED, COUNTER):
        if not any(register_of(i)[0] == register for i in design.flops):
            fail(f"no register {register} in the netlist")

    # Cones to search
    cones = {
        "refused": flop_data(design, lambda r, b: r == COUNTER and b is not None
                             and REFUSED_COUNTER * 32 <= b < REFUSED_COUNTER * 32 + 32),
        "ack": flop_data(design, lambda r, b: r == ACK_DATA),
        "ack4": flop_data(design, lambda r, b: r == ACK_DATA and b == READ_BIT),
        "block": flop_data(design, lambda r, b: r.startswith(BLOCK)),
    }
    orders = {name: design.fanin(nets) for name, nets in cones.items()}
    for name, order in orders.items():
        print(f"find_taps: cone {name}: {len(cones[name])} registers, {len(order)} nets")
    union = design.fanin([net for nets in cones.values() for net in nets])

    # Two independent vector sets: the second must agree with every match of the first
    sets = []
    for seed in (arguments.seed, arguments.seed + 1000):
        vectors = Vectors(design, arguments.vectors, seed)
        reference = Reference(vectors)
        sets.append((vectors, reference, vectors.evaluate(union)))
    print(f"find_taps: simulated {len(union)} nets over 2 x {arguments.vectors} vectors")

    # Search every tap
    def planes(attribute, bit=None):
        picked = [getattr(reference, attribute) for _, reference, _ in sets]
        return picked if bit is None else [p[bit] for p in picked]

    taps = collections.OrderedDict()
    taps["base_refused"] = Tap("base_refused", planes("base_refused"), "refused")
    taps["status_select"] = Tap("status_select", planes("status_select"), "ack")
    taps["read_data"] = Tap("read_data", planes("read_data"), "ack4")
    taps["reset"] = Tap("reset", planes("reset"), "block", (RESET, None))
    for bit in range(32):
        taps[f"wdata_{bit}"] = Tap(f"wdata_{bit}", planes("wdata", bit), "block", (WDATA, bit))
    faults = []
    ack_instance = next(i for i in design.flops if register_of(i) == (ACK_DATA, READ_BIT))
    for tap in taps.values():
        for number, plane in enumerate(tap.plane, 1):
            ones = popcount(plane)
            if min(ones, arguments.vectors - ones) < arguments.vectors // 100:
                faults.append(f"{tap.name}: set {number} holds it at one value in 99% of vectors")
        search(design, tap, orders, sets)
        if tap.name == "read_data":
            # Splice only where every load leads to the acknowledge register
            unsafe = [c for c in tap.candidates if c.ends != {ack_instance}]
            tap.candidates = [c for c in tap.candidates if c not in unsafe]
        for candidate in tap.split:
            faults.append(f"{tap.name}: {candidate.net} matched the first set but not the second, "
                          f"so the vectors cannot tell it from the target")
        if not tap.candidates:
            faults.append(f"{tap.name}: no net of the {tap.cone} cone carries it in either polarity")
        print(f"find_taps: {tap.name}: {len(tap.candidates)} candidates")
    if faults:
        for fault in faults:
            print(f"find_taps: {fault}")
        fail(f"{len(faults)} taps not found or ambiguous")

    # Parts of the existing compare
    wdata_nets = {}
    for instance in design.flops:
        register, bit = register_of(instance)
        if register == WDATA:
            for pin in design.cells[design.flops[instance]].outputs:
                wdata_nets[design.pin_net(instance, pin)] = bit
    partials = find_partials(design, orders, sets, wdata_nets)
    for key, tap in partials.items():
        print(f"find_taps: {tap.name}: {len(tap.candidates)} candidates")

    # Places, when the layout is given
    places = None
    if arguments.def_path:
        print(f"find_taps: reading {arguments.def_path}")
        die, places = read_def_places(arguments.def_path, read_lef_sizes(arguments.lef))
        block = [centre(place) for name, place in places.items() if name.startswith(BLOCK)]
        middle = (sum(p[0] for p in block) / len(block), sum(p[1] for p in block) / len(block))
        for tap in list(taps.values()) + list(partials.values()):
            for candidate in tap.candidates:
                if candidate.driver in places:
                    candidate.distance = manhattan(centre(places[candidate.driver]), middle)

    # Design on the taps, then on the register bits alone for comparison
    every_tap = collections.OrderedDict(list(taps.items()) +
                                        [(tap.name, tap) for tap in partials.values() if tap.candidates])
    designs = []
    for label, use_partials, fanin in (("on the taps found", True, arguments.fanin),
                                       ("on register bits only, three inputs", False, 3),
                                       ("on register bits only, four inputs", False, 4)):
        builder, data, read, splice = best_design(taps, partials, fanin, use_partials)
        gates, moved = network_of(builder, data, read, splice, every_tap, cells)
        print(f"find_taps: checking the design {label}")
        problems = check_network(design, cells, sets, gates, moved, every_tap, orders)
        counts = builder.kinds()
        counts["SDFHx1"] = 1
        del counts["TIEHI"]
        designs.append((f"Design {label}", gates, moved, counts, problems))
    if arguments.gates:
        gates, moved = read_gates(arguments.gates)
        print(f"find_taps: checking {arguments.gates}")
        problems = check_network(design, cells, sets, gates, moved, every_tap, orders)
        designs.append((f"Gates of {arguments.gates}", gates, moved, network_counts(gates), problems))

    # Report
    lines = [f"Taps of the refusal-cause change in {arguments.netlist}",
             f"{len(sets)} sets of {arguments.vectors} vectors, seeds {arguments.seed} and {arguments.seed + 1000}", ""]
    for tap in every_tap.values():
        best = tap.best()
        lines.append(f"{tap.name}: {best.net} {best.polarity}")
        for candidate in sorted(tap.candidates, key=Candidate.rank):
            lines.append(f"    {candidate.describe()}")
        for candidate in tap.split:
            lines.append(f"    dropped, a second check disagrees: {candidate.net}")
        for candidate in tap.unproven:
            lines.append(f"    dropped, equal in simulation only: {candidate.describe()}")
    for label, gates, moved, counts, problems in designs:
        lines.append("")
        lines.append(f"{label}: {sum(counts.values())} cells, {clusters_needed(counts)} clusters, "
                     f"{'checked' if not problems else 'FAILED'}")
        lines.append("  kinds: " + ", ".join(f"{kind} {n}" for kind, n in sorted(counts.items())))
        if label == designs[0][0] or label.startswith("Gates"):
            for master, output, pins in gates:
                lines.append(f"  {output:<14} {master:<10} " + " ".join(f"{pin} {signal}" for pin, signal in pins))
            lines.append(f"  loads of {moved[1]} move to {moved[0]}")
        for problem in problems:
            lines.append(f"  {problem}")

    def tap_net(signal):
        name, _, polarity = signal.partition(",")
        return every_tap[name].best(polarity).net

    if places is not None:
        lines.append("")
        lines.append("Layout")
        layout_summary(places, die, lines)
        for label, gates, moved, counts, problems in designs:
            if label == designs[0][0] or label.startswith("Gates") and not problems:
                lines.append("")
                lines.append(f"Places for the {label[0].lower()}{label[1:]}")
                placement_report(design, places, die, gates, moved, tap_net, lines)
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Fail on any design that does not match
    failed = [(label, problems) for label, _, _, _, problems in designs if problems]
    for label, problems in failed:
        for problem in problems:
            print(f"find_taps: {label}: {problem}")
    if failed:
        fail(f"{len(failed)} gate lists do not match cab_regs")
    write_tcl(arguments.tcl, every_tap, designs[0][1], designs[0][2])
    print(f"find_taps: wrote {arguments.tcl} and {arguments.report}")
    print("find_taps: PASS")


if __name__ == "__main__":
    main()
