# Netlist logic for the shift testbench
import gzip
import re
import sys

sys.setrecursionlimit(20000)


class NetlistError(Exception):
    pass


# Parse one Liberty function
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", [parse_unary()])
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    def parse_atom():
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise NetlistError(f"unbalanced function: {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"unparsed function: {text}")
        return ("pin", token)

    node = parse_or()
    if position != len(tokens):
        raise NetlistError(f"unparsed function: {text}")
    return node


# Evaluate a function in three states (None is unknown)
def evaluate_function(node, value_of):
    kind, operands = node
    if kind == "const":
        return operands
    if kind == "pin":
        return value_of(operands)
    values = [evaluate_function(operand, value_of) for operand in operands]
    if kind == "not":
        return None if values[0] is None else 1 - values[0]
    if kind == "and":
        return 0 if 0 in values else (None if None in values else 1)
    if kind == "or":
        return 1 if 1 in values else (None if None in values else 0)
    if None in values:
        return None
    return sum(values) % 2


def function_pins(node):
    kind, operands = node
    if kind == "pin":
        return {operands}
    if kind == "const":
        return set()
    return set().union(*(function_pins(operand) for operand in operands))


# Read the cells of the Liberty files
# Each cell gets its input pins, the functions of its outputs, and for a
# flop the next state of its outputs.
def read_library(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if found:
                    cell = {"inputs": [], "outputs": {}, "state": None, "next": None, "sequential": False}
                    cells[found.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and pin is not None:
                    if found.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif found.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and pin is not None:
                    cell["outputs"][pin] = found.group(1)
                    continue
                found = re.match(r"\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell["state"] = (found.group(1), found.group(2))
                    cell["sequential"] = True
                    continue
                found = re.match(r"\s*next_state\s*:\s*\"(.*)\"", line)
                if found:
                    cell["next"] = parse_function(found.group(1))
                    continue
                if re.match(r"\s*(latch|statetable)\s*\(|\s*clock_gating_integrated_cell\s*:", line):
                    cell["sequential"] = True
    for cell in cells.values():
        cell["outputs"] = {pin: parse_function(text) if text else None for pin, text in cell["outputs"].items()}
    return cells


# Find the library cell of a netlist cell
# The low and super-low threshold cells carry the regular cell's function.
def library_cell(cells, name):
    if name in cells:
        return cells[name]
    return cells.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", name))


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}


# Read the modules of a structural netlist
# Names are kept without the escape, and every connection is split into bits.
def read_netlist(path):
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            modules[module.name] = module
            module = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "module":
            module = Module(unescape(statement[1]))
        elif module is not None and statement:
            read_statement(module, statement, path)
        statement = []
    return modules


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_statement(module, statement, path):
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        rest = statement[1:]
        bounds = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            bounds = (int(rest[1]), int(rest[3]))
            rest = rest[close + 1:]
        for name in (unescape(token) for token in rest if token != ","):
            if bounds is not None:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.ports[name] = keyword
        return
    if keyword == "assign":
        raise NetlistError(f"{path}: assign statements are not read ({' '.join(statement[:6])})")
    cell = unescape(keyword)
    name = unescape(statement[1])
    if statement[2] != "(":
        raise NetlistError(f"{path}: unparsed statement in {module.name}: {' '.join(statement[:8])}")
    connections = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != "." or statement[position + 2] != "(":
            raise NetlistError(f"{path}: unparsed connection of {name}: {' '.join(statement[position:position + 6])}")
        pin = statement[position + 1]
        depth = 1
        end = position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(statement[end], 0)
            end += 1
        connections[pin] = statement[position + 3:end - 1]
        position = end
    module.instances[name] = (cell, connections)


# Split an expression into its bits, most significant first
def expression_bits(module, tokens):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", token)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            bits.extend(("const", digit) for digit in digits[-int(constant.group(1)):])
            position += 1
            continue
        name = unescape(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            high = int(tokens[position + 2])
            if tokens[position + 3] == ":":
                low = int(tokens[position + 4])
                position += 6
            else:
                low = high
                position += 4
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            continue
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(name)
        position += 1
    return bits


# Bits of a port, most significant first
def port_bits(module, name):
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Design:
    # Join the top netlist and the partition netlist under the top's instances
    # A node is a scope (instance path with a trailing slash, empty for the
    # top) and a net of that scope's module.
    def __init__(self, cells, top, part=None, blocks=None):
        self.cells = cells
        self.top = top
        self.part = part
        self.blocks = blocks or {}
        self.scopes = {"": top}
        if part is not None:
            for name, (cell, _) in top.instances.items():
                if cell == part.name:
                    self.scopes[name + "/"] = part
        self.drivers = {}
        self.pin_nets = {}
        for module in {id(module): module for module in self.scopes.values()}.values():
            self.index(module)

    # List the driver of every net, and the bit nets of every pin
    def index(self, module):
        drivers = {}
        pin_nets = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    drivers[bit] = ("port", bit)
        for name, (cell, connections) in module.instances.items():
            outputs = self.output_pins(cell)
            for pin, tokens in connections.items():
                bits = expression_bits(module, tokens)
                pin_nets[(name, pin)] = bits
                if pin not in outputs:
                    continue
                pin_bit_names = self.pin_bit_names(cell, pin, len(bits))
                for net, pin_bit in zip(bits, pin_bit_names):
                    if not isinstance(net, tuple):
                        drivers[net] = ("cell", name, pin_bit)
        self.drivers[module.name] = drivers
        self.pin_nets[module.name] = pin_nets

    def output_pins(self, cell):
        library = library_cell(self.cells, cell)
        if library is not None:
            return set(library["outputs"])
        if self.part is not None and cell == self.part.name:
            return {port for port, direction in self.part.ports.items() if direction == "output"}
        if cell in self.blocks:
            return set(self.blocks[cell])
        return set()

    def pin_bit_names(self, cell, pin, width):
        if self.part is not None and cell == self.part.name:
            return port_bits(self.part, pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def module_of(self, scope):
        return self.scopes[scope]

    def instance(self, scope, name):
        return self.module_of(scope).instances[name]

    # Split a flop's full name into its scope and instance
    def locate(self, flop):
        for scope in sorted(self.scopes, key=len, reverse=True):
            if scope and flop.startswith(scope) and flop[len(scope):] in self.scopes[scope].instances:
                return scope, flop[len(scope):]
        if flop in self.top.instances:
            return "", flop
        raise NetlistError(f"no instance {flop} in the netlists")

    def is_flop(self, cell):
        library = library_cell(self.cells, cell)
        return library is not None and library["next"] is not None

    # Find every flop of the netlists whose name holds a word
    def flops_named(self, word):
        found = []
        for scope, module in self.scopes.items():
            for name, (cell, _) in module.instances.items():
                if word in name and self.is_flop(cell):
                    found.append(scope + name)
        return sorted(found)

    # Find every instance of the given cells
    def instances_of(self, cell_names):
        found = []
        for scope, module in self.scopes.items():
            for name, (cell, connections) in module.instances.items():
                if cell in cell_names:
                    found.append((scope + name, cell, connections))
        return sorted(found)

    # Value of one net, with flops and top ports set from a table
    # A net that a flop, a macro, a clock gate or an open port drives is
    # unknown unless the table sets it.
    def value(self, scope, net, ports, flops, memo):
        if isinstance(net, tuple):
            return {"0": 0, "1": 1}.get(net[1])
        key = (scope, net)
        if key in memo:
            return memo[key]
        memo[key] = None
        module = self.module_of(scope)
        driver = self.drivers[module.name].get(net)
        result = None
        if driver is None:
            result = None
        elif driver[0] == "port":
            if scope == "":
                result = ports.get(net)
            else:
                result = self.port_value(scope, net, ports, flops, memo)
        else:
            _, name, pin = driver
            cell, _ = module.instances[name]
            if self.part is not None and cell == self.part.name:
                result = self.value(scope + name + "/", pin, ports, flops, memo)
            else:
                library = library_cell(self.cells, cell)
                if library is None or library["outputs"].get(pin) is None and not library["sequential"]:
                    result = None
                elif library["sequential"]:
                    result = flops.get(scope + name) if pin == "QN" else None
                else:
                    result = evaluate_function(library["outputs"][pin],
                                               lambda input_pin: self.pin_value(scope, name, input_pin, ports, flops, memo))
        memo[key] = result
        return result

    # Value of a partition input port, from the net on the top's instance pin
    def port_value(self, scope, net, ports, flops, memo):
        parent_net = self.parent_net(scope, net)
        return None if parent_net is None else self.value("", parent_net, ports, flops, memo)

    # Net of the top that a partition input port bit is joined to
    def parent_net(self, scope, net):
        pin = net.partition("[")[0]
        bits = self.pin_nets[self.top.name].get((scope[:-1], pin), [])
        names = port_bits(self.part, pin)
        if net not in names or len(bits) != len(names):
            return None
        return bits[names.index(net)]

    def pin_value(self, scope, name, pin, ports, flops, memo):
        bits = self.pin_nets[self.module_of(scope).name].get((name, pin))
        if not bits or len(bits) != 1:
            return None
        return self.value(scope, bits[0], ports, flops, memo)

    # QN of a flop after one clock edge
    def next_qn(self, flop, ports, flops):
        scope, name = self.locate(flop)
        cell, _ = self.instance(scope, name)
        library = library_cell(self.cells, cell)
        if library is None or library["next"] is None or "QN" not in library["outputs"]:
            raise NetlistError(f"{flop} is not a flop with a QN output ({cell})")
        memo = {}
        state = evaluate_function(library["next"], lambda pin: self.pin_value(scope, name, pin, ports, flops, memo))
        function = library["outputs"]["QN"]
        first, second = library["state"]

        # Express QN through the state variables of the cell
        def state_value(variable):
            if variable == first:
                return state
            if variable == second:
                return None if state is None else 1 - state
            return None

        return evaluate_function(function, state_value)

    # Flops, macros and top ports that reach a flop's inputs through logic alone
    def input_cone(self, flop):
        scope, name = self.locate(flop)
        cell, _ = self.instance(scope, name)
        library = library_cell(self.cells, cell)
        found = set()
        seen = set()
        pending = []
        for pin in function_pins(library["next"]):
            for net in self.pin_nets[self.module_of(scope).name].get((name, pin), []):
                pending.append((scope, net))
        while pending:
            scope_here, net = pending.pop()
            if isinstance(net, tuple) or (scope_here, net) in seen:
                continue
            seen.add((scope_here, net))
            module = self.module_of(scope_here)
            driver = self.drivers[module.name].get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                if scope_here == "":
                    found.add(("port", net))
                elif self.parent_net(scope_here, net) is not None:
                    pending.append(("", self.parent_net(scope_here, net)))
                continue
            _, instance_name, pin = driver
            cell, _ = module.instances[instance_name]
            if self.part is not None and cell == self.part.name:
                pending.append((scope_here + instance_name + "/", pin))
                continue
            library_here = library_cell(self.cells, cell)
            if library_here is None or library_here["sequential"] or library_here["outputs"].get(pin) is None:
                found.add(("flop", scope_here + instance_name))
                continue
            for input_pin in function_pins(library_here["outputs"][pin]):
                for input_net in self.pin_nets[module.name].get((instance_name, input_pin), []):
                    pending.append((scope_here, input_net))
        return found


# Read the output ports of the SRAM simulation models
def read_models(paths):
    models = {}
    for path in paths:
        text = open(path).read()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not module:
            raise NetlistError(f"{path} declares no module")
        outputs = {}
        for found in re.finditer(r"output\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
            width = abs(int(found.group(1)) - int(found.group(2))) + 1 if found.group(1) else 1
            outputs[found.group(3)] = width
        models[module.group(1)] = outputs
    return models
