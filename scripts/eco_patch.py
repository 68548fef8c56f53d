#!/usr/bin/env python3
"""Work out a functional ECO of a routed netlist from the netlist of the patched RTL, and write it as odb edits.

usage: eco_patch.py --old ROUTED.v --new PATCHED.v --liberty LIB... --edits EDITS.tcl --report REPORT.txt
                    [--hold PORT=VALUE...] [--clocks PORT,...] [--new-registers PATTERN...]
                    [--ignore OUTPUT_PATTERN...] [--patterns N] [--seed N]
"""
import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import Counter, defaultdict

sys.setrecursionlimit(200000)

INVERTER = "INVx1_ASAP7_75t_R"
TIE = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}
PREFIX = "eco_"


class EcoError(Exception):
    pass


# cell views: pin directions and functions, flip-flops and clock gates

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ff = None
        self.latch = False
        self.clock_gate = False
        self.kind = None
        self.evaluate = None

    def direction(self, pin):
        base = pin.split("[")[0]
        entry = self.pins.get(pin) or self.pins.get(base)
        return entry["direction"] if entry else None

    def is_clock(self, pin):
        entry = self.pins.get(pin) or self.pins.get(pin.split("[")[0]) or {}
        return entry.get("clock") == "true" or entry.get("clock_gate_clock_pin") == "true"


GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
PIN_ATTRIBUTES = {"direction", "function", "clock", "clock_gate_enable_pin", "clock_gate_test_pin",
                  "clock_gate_clock_pin", "clock_gate_out_pin", "state_function"}


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                name = name.strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None:
                    pin = cell.pins.setdefault(name, {})
                elif kind == "ff" and cell is not None:
                    cell.ff = {"variables": [part.strip() for part in name.split(",")]}
                elif kind in ("latch", "statetable") and cell is not None and not cell.clock_gate:
                    cell.latch = True
                extra = line.count("{") - 1
                stack.extend(["?"] * extra)
                for _ in range(line.count("}")):
                    stack.pop()
                continue
            stack.extend(["?"] * line.count("{"))
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.groups()
                where = stack[-1] if stack else None
                if where in ("pin", "bus") and key in PIN_ATTRIBUTES:
                    pin[key] = value
                elif where == "ff" and key in ("next_state", "clocked_on", "clear", "preset"):
                    cell.ff[key] = value
                elif where == "cell" and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                    cell.latch = False
            for _ in range(line.count("}")):
                kind = stack.pop()
                if kind == "cell":
                    classify(cell)
                    cell = None
                elif kind in ("pin", "bus"):
                    pin = None


def classify(cell):
    outputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "output"]
    inputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "input"]
    cell.inputs = inputs
    cell.outputs = outputs
    if cell.clock_gate:
        cell.kind = "clock_gate"
        cell.enables = [name for name, pin in cell.pins.items()
                        if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true"]
    elif cell.ff:
        cell.kind = "register"
        if "clear" in cell.ff or "preset" in cell.ff:
            cell.kind = "unsupported"
    elif cell.latch:
        cell.kind = "unsupported"
    elif outputs and all("function" in cell.pins[name] for name in outputs):
        cell.kind = "logic"
        functions = [cell.pins[name]["function"] for name in outputs]
        if len(outputs) == 1 and functions[0] in ("0", "1"):
            cell.kind = "tie"
            cell.constant = int(functions[0])
        cell.evaluate = compile_functions(functions, inputs, cell.name)
    elif outputs or inputs:
        cell.kind = "macro"
    else:
        cell.kind = "physical"
    if cell.kind == "register":
        variables = cell.ff["variables"]
        cell.evaluate_outputs = compile_functions([cell.pins[name]["function"] for name in outputs], variables,
                                                  cell.name)
        cell.next_state = compile_functions([cell.ff["next_state"]], inputs, cell.name)
        data = [name for name in inputs if name == "D"]
        if not data:
            cell.kind = "unsupported"
            return
        probe = {name: 0 for name in inputs}
        probe["D"] = 1
        high = cell.next_state(1, *[probe[name] for name in inputs])[0]
        probe["D"] = 0
        low = cell.next_state(1, *[probe[name] for name in inputs])[0]
        if high == low:
            raise EcoError(f"{cell.name}: next state does not follow D with the other inputs at 0")
        cell.inverted = high == 0


TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()&*|+^])")


def compile_functions(texts, variables, cell_name):
    code = []
    for text in texts:
        tokens = TOKEN.findall(text)
        if "".join(tokens) != re.sub(r"\s+", "", text):
            raise EcoError(f"{cell_name}: cannot read function {text!r}")
        position = [0]

        def peek():
            return tokens[position[0]] if position[0] < len(tokens) else None

        def take():
            position[0] += 1
            return tokens[position[0] - 1]

        def expression():
            terms = [exclusive()]
            while peek() in ("+", "|"):
                take()
                terms.append(exclusive())
            return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

        def exclusive():
            terms = [product()]
            while peek() == "^":
                take()
                terms.append(product())
            return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

        def product():
            factors = [factor()]
            while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
                if peek() in ("*", "&"):
                    take()
                factors.append(factor())
            return "(" + " & ".join(factors) + ")" if len(factors) > 1 else factors[0]

        def factor():
            token = take()
            if token == "!":
                value = f"(mask ^ {factor()})"
            elif token == "(":
                value = expression()
                if take() != ")":
                    raise EcoError(f"{cell_name}: unbalanced function {text!r}")
            elif token == "0":
                value = "0"
            elif token == "1":
                value = "mask"
            elif token in variables:
                value = "v_" + re.sub(r"\W", "_", token)
            else:
                raise EcoError(f"{cell_name}: function {text!r} names {token}, which is not an input")
            while peek() == "'":
                take()
                value = f"(mask ^ {value})"
            return value

        code.append(expression())
        if position[0] != len(tokens):
            raise EcoError(f"{cell_name}: cannot read function {text!r}")
    arguments = ", ".join(["mask"] + ["v_" + re.sub(r"\W", "_", name) for name in variables])
    return eval(f"lambda {arguments}: ({', '.join(code)},)")


# gate-level Verilog, flat, with names kept as the database spells them

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]")


def database_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_net = {}
        self.instances = {}
        self.names = set()
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = VERILOG_TOKEN.findall(text)
        ranges = {}
        aliases = []
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise EcoError(f"{path}: expected {value!r} near {' '.join(tokens[position:position + 8])}")
            position += 1

        def bits(start):
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                result = []
                while True:
                    result.extend(bits(position))
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect("}")
                    return result
            if "'" in token:
                position += 1
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            position += 1
            name = database_name(token)
            if position < len(tokens) and tokens[position] == "[":
                index = tokens[position + 1]
                if tokens[position + 2] == ":":
                    high, low = int(index), int(tokens[position + 3])
                    position += 5
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                position += 3
                return [f"{name}[{index}]"]
            if name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(database_name(tokens[position]))
                    position += 1
                position += 1
                for name in names:
                    if span:
                        ranges[name] = span
                        step = -1 if span[0] >= span[1] else 1
                        members = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
                    else:
                        members = [name]
                    if token == "inout":
                        raise EcoError(f"{path}: inout port {name} is not supported")
                    if token != "wire":
                        for member in members:
                            self.ports[member] = token
            elif token == "assign":
                position += 1
                left = bits(position)
                expect("=")
                right = bits(position)
                expect(";")
                if len(left) != len(right):
                    raise EcoError(f"{path}: assign of unequal widths near {left[0]}")
                aliases.extend(zip(left, right))
            else:
                cell = token
                name = database_name(tokens[position + 1])
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    if tokens[position] == ")":
                        members = []
                    else:
                        members = bits(position)
                    expect(")")
                    if len(members) == 1:
                        pins[pin] = members[0]
                    else:
                        width = len(members)
                        for offset, member in enumerate(members):
                            pins[f"{pin}[{width - 1 - offset}]"] = member
                position += 1
                expect(";")
                if name in self.instances:
                    raise EcoError(f"{path}: instance {name} appears twice")
                self.instances[name] = Instance(name, cell, pins)

        # an assigned port shares the net on the other side, as it does in the database
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            left_root, right_root = find(left), find(right)
            if left_root == right_root:
                continue
            if self.ports.get(right_root) == "output" or (right_root in self.ports and left_root not in self.ports):
                left_root, right_root = right_root, left_root
            parent[left_root] = right_root
        for port in self.ports:
            self.port_net[port] = find(port)
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                instance.pins[pin] = find(net)
        for instance in self.instances.values():
            self.names.add(instance.name)
            self.names.update(instance.pins.values())
        self.names.update(self.port_net.values())


# the connectivity and values of one netlist under random patterns

class Design:
    def __init__(self, netlist, cells, options, sources):
        self.netlist = netlist
        self.cells = cells
        self.options = options
        self.sources = sources
        self.build()

    def cell(self, instance):
        cell = self.cells.get(instance.cell)
        if cell is None:
            if any(net is not None for net in instance.pins.values()):
                raise EcoError(f"{self.netlist.path}: no Liberty view of {instance.cell} ({instance.name})")
            return None
        return cell

    def build(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.clock_gates = {}
        self.macros = {}
        self.logic = []
        for instance in self.netlist.instances.values():
            cell = self.cell(instance)
            if cell is None or cell.kind == "physical":
                continue
            if cell.kind == "unsupported":
                raise EcoError(f"{instance.name}: cell {cell.name} is not supported (latch or set/reset flop)")
            for pin, net in instance.pins.items():
                if net is None or net.startswith("1'b"):
                    continue
                direction = cell.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{self.netlist.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
                else:
                    raise EcoError(f"{instance.name}: {cell.name} has no pin {pin}")
            if cell.kind == "register":
                key = register_key(instance.name)
                if key in self.registers:
                    raise EcoError(f"{self.netlist.path}: two registers are named {key}")
                self.registers[key] = instance
            elif cell.kind == "clock_gate":
                self.clock_gates[instance.name] = instance
            elif cell.kind == "macro":
                self.macros[instance.name] = instance
            else:
                self.logic.append(instance)
        for port, direction in self.netlist.ports.items():
            net = self.netlist.port_net[port]
            if direction == "input":
                if net in self.driver:
                    raise EcoError(f"{self.netlist.path}: input {port} is driven inside")
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        self.order = self.levelize()

    def levelize(self):
        waiting = {}
        users = defaultdict(list)
        ready = []
        for instance in self.logic:
            cell = self.cells[instance.cell]
            count = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                driver = self.driver.get(net)
                if driver and driver[0] != "port" and self.cells[driver[0].cell].kind in ("logic", "tie"):
                    count += 1
                    users[driver[0].name].append(instance)
            waiting[instance.name] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for user in users[instance.name]:
                waiting[user.name] -= 1
                if waiting[user.name] == 0:
                    ready.append(user)
        if len(order) != len(self.logic):
            stuck = sorted(name for name, count in waiting.items() if count > 0)
            raise EcoError(f"{self.netlist.path}: combinational loop through {len(stuck)} cells, such as "
                           f"{', '.join(stuck[:5])}")
        return order

    def simulate(self, patterns, seed):
        """Values and supports of every net; register states, inputs and macro outputs are the free variables."""
        mask = (1 << patterns) - 1
        value = {"1'b0": 0, "1'b1": mask}
        support = {"1'b0": 0, "1'b1": 0}
        tainted = set()
        self.source_bits = 0
        holds = self.options.hold
        clocks = self.options.clocks
        for port, direction in self.netlist.ports.items():
            if direction != "input":
                continue
            net = self.netlist.port_net[port]
            if port in holds:
                value[net] = mask if holds[port] else 0
                support[net] = 0
                tainted.add(net)
            elif port in clocks:
                value[net] = 0
                support[net] = 0
                tainted.add(net)
            else:
                value[net], support[net] = self.sources.variable(("port", port), patterns, seed)
                self.source_bits |= support[net]
        for key, instance in self.registers.items():
            cell = self.cells[instance.cell]
            state, bit = self.sources.variable(("register", key), patterns, seed)
            self.source_bits |= bit
            first = state ^ mask if cell.inverted else state
            outputs = cell.evaluate_outputs(mask, first, first ^ mask)
            for pin, result in zip(cell.outputs, outputs):
                net = instance.pins.get(pin)
                if net is not None:
                    value[net] = result
                    support[net] = bit
        for instance in self.clock_gates.values():
            for pin in self.cells[instance.cell].outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    value[net] = 0
                    support[net] = 0
                    tainted.add(net)
        for instance in self.macros.values():
            cell = self.cells[instance.cell]
            for pin, net in instance.pins.items():
                if net is not None and cell.direction(pin) == "output":
                    value[net], support[net] = self.sources.variable(("macro", instance.name, pin), patterns, seed)
                    self.source_bits |= support[net]
        for instance in self.order:
            cell = self.cells[instance.cell]
            arguments = []
            bits = 0
            dirty = False
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is None:
                    raise EcoError(f"{instance.name}: input {pin} is open")
                if net not in value:
                    value[net] = 0
                    support[net] = 0
                    tainted.add(net)
                arguments.append(value[net])
                bits |= support[net]
                dirty = dirty or net in tainted
            results = cell.evaluate(mask, *arguments)
            for pin, result in zip(cell.outputs, results):
                net = instance.pins.get(pin)
                if net is not None:
                    value[net] = result
                    support[net] = bits
                    if dirty:
                        tainted.add(net)
        for net in list(self.loads):
            if net not in value:
                value[net] = 0
                support[net] = 0
                tainted.add(net)
        self.mask = mask
        self.value = value
        self.support = support
        self.tainted = tainted

    def evaluator(self, columns, mask):
        """Values of nets by their cones alone, for the given values of the sources (by index) and 0 elsewhere."""
        index = self.sources.index
        memo = {"1'b0": 0, "1'b1": mask}

        def value(net):
            if net is None:
                return 0
            if net in memo:
                return memo[net]
            driver = self.driver.get(net)
            result = 0
            if driver is None:
                pass
            elif driver[0] == "port":
                port = driver[1]
                if port in self.options.hold:
                    result = mask if self.options.hold[port] else 0
                elif port not in self.options.clocks:
                    result = columns.get(index.get(("port", port)), 0)
            else:
                instance, pin = driver
                cell = self.cells[instance.cell]
                if cell.kind == "register":
                    state = columns.get(index.get(("register", register_key(instance.name))), 0)
                    first = state ^ mask if cell.inverted else state
                    outputs = cell.evaluate_outputs(mask, first, first ^ mask)
                    result = outputs[cell.outputs.index(pin)]
                elif cell.kind == "macro":
                    result = columns.get(index.get(("macro", instance.name, pin)), 0)
                elif cell.kind in ("logic", "tie"):
                    outputs = cell.evaluate(mask, *[value(instance.pins.get(name)) for name in cell.inputs])
                    result = outputs[cell.outputs.index(pin)]
            memo[net] = result
            return result

        return value

    def exhaustive(self, point, variables):
        """A point's function over every assignment of the given sources, with all other sources at 0."""
        patterns = 1 << len(variables)
        mask = (1 << patterns) - 1
        columns = {}
        for position, index in enumerate(variables):
            length = 2 << position
            word = ((1 << (length // 2)) - 1) << (length // 2)
            while length < patterns:
                word |= word << length
                length *= 2
            columns[index] = word & mask
        value = self.evaluator(columns, mask)

        kind = point[0]
        if kind == "register":
            instance = self.registers[point[1]]
            cell = self.cells[instance.cell]
            result = cell.next_state(mask, *[value(instance.pins.get(name)) for name in cell.inputs])[0]
            return result ^ mask if cell.inverted else result
        if kind == "clock_gate":
            instance = self.clock_gates[point[1]]
            result = 0
            for pin in self.cells[instance.cell].enables:
                result |= value(instance.pins.get(pin))
            return result
        if kind == "macro":
            return value(self.macros[point[1]].pins.get(point[2]))
        return value(self.netlist.port_net[point[1]])

    def points(self):
        """Next state of each register, enable of each clock gate, inputs of each macro and each output port."""
        found = {}
        mask = self.mask
        for key, instance in self.registers.items():
            cell = self.cells[instance.cell]
            arguments = [self.value.get(instance.pins.get(pin), 0) for pin in cell.inputs]
            nxt = cell.next_state(mask, *arguments)[0]
            if cell.inverted:
                nxt ^= mask
            found[("register", key)] = (nxt, self.support.get(instance.pins.get("D"), 0))
        for name, instance in self.clock_gates.items():
            cell = self.cells[instance.cell]
            enable = 0
            bits = 0
            for pin in cell.enables:
                enable |= self.value.get(instance.pins.get(pin), 0)
                bits |= self.support.get(instance.pins.get(pin), 0)
            found[("clock_gate", name)] = (enable, bits)
        for name, instance in self.macros.items():
            cell = self.cells[instance.cell]
            for pin, net in instance.pins.items():
                if cell.direction(pin) == "input" and not cell.is_clock(pin):
                    found[("macro", name, pin)] = (self.value.get(net, 0), self.support.get(net, 0))
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in self.options.ignore):
                net = self.netlist.port_net[port]
                found[("port", port)] = (self.value.get(net, 0), self.support.get(net, 0))
        return found


def register_key(name):
    return name.split("$")[0]


def plain(name):
    return name.replace("\\", "")


class Sources:
    """The same random values for the same free variable in both netlists, at mixed densities of ones."""

    DENSITIES = (0, 0, 1, -1, 2, -2, 3, -3)

    def __init__(self):
        self.index = {}
        self.keys = {}
        self.values = {}

    def column(self, index, patterns, seed):
        return self.variable(self.keys[index], patterns, seed)[0]

    def variable(self, key, patterns, seed):
        if key not in self.index:
            self.keys[len(self.index)] = key
            self.index[key] = len(self.index)
        bit = 1 << self.index[key]
        cached = self.values.get((key, patterns, seed))
        if cached is None:
            generator = random.Random(f"{seed}:{key}")
            block = patterns // len(self.DENSITIES)
            cached = 0
            for slot, density in enumerate(self.DENSITIES):
                word = generator.getrandbits(block)
                for _ in range(abs(density)):
                    other = generator.getrandbits(block)
                    word = word & other if density > 0 else word | other
                cached |= word << (slot * block)
            self.values[(key, patterns, seed)] = cached
        return cached, bit


# the patch

class Patch:
    def __init__(self, old, new, cells, options):
        self.old = old
        self.new = new
        self.cells = cells
        self.options = options
        self.mask = old.mask
        self.created_nets = []
        self.created_instances = []
        self.new_flops = {}
        self.rewired = []
        self.removed_instances = []
        self.removed_nets = []
        self.reused = {}
        self.memo = {}
        self.active = set()
        self.inverters = {}
        self.copies = {}
        self.constants = {}
        self.names = set(old.netlist.names)
        self.index = defaultdict(list)
        self.by_support = defaultdict(list)
        self.resubstituted = 0
        for net, value in old.value.items():
            if net in old.tainted or net.startswith("1'b") or net not in old.driver:
                continue
            self.index[(value, old.support[net])].append(net)
            self.by_support[old.support[net]].append(net)

    def exclude(self, nets):
        for net in nets:
            if net in self.old.value and net in self.old.support:
                key = (self.old.value[net], self.old.support[net])
                if net in self.index.get(key, ()):
                    self.index[key].remove(net)
                if net in self.by_support.get(key[1], ()):
                    self.by_support[key[1]].remove(net)

    def fresh(self, name):
        candidate = PREFIX + name
        count = 1
        while candidate in self.names:
            candidate = f"{PREFIX}{name}_{count}"
            count += 1
        self.names.add(candidate)
        return candidate

    def rank(self, net):
        """Inputs are read behind their port buffers, and other functions at the root of their buffer trees."""
        driver = self.old.driver[net]
        if driver[0] == "port":
            return (1, 0, 0, net)
        buffered = re.match(r"(BUF|INV|HB)", driver[0].cell) is not None
        return (0, buffered, len(self.old.loads.get(net, ())), net)

    def existing(self, value, bits):
        candidates = self.index.get((value, bits))
        if not candidates:
            return None
        return min(candidates, key=self.rank)

    def new_net(self, name):
        net = self.fresh(name)
        self.created_nets.append(net)
        return net

    def new_instance(self, cell, name, pins):
        instance = (self.fresh(name) if name is not None else None, cell, pins)
        self.created_instances.append(instance)
        return instance

    def complement(self, net):
        if net not in self.inverters:
            output = self.new_net(f"inverted_{len(self.inverters)}")
            self.new_instance(INVERTER, f"inverter_{len(self.inverters)}", {"A": net, "Y": output})
            self.inverters[net] = output
        return self.inverters[net]

    def constant(self, level):
        if level not in self.constants:
            ties = sorted(net for net, driver in self.old.driver.items()
                          if driver[0] != "port" and self.cells[driver[0].cell].kind == "tie"
                          and self.cells[driver[0].cell].constant == level)
            if ties:
                self.constants[level] = ties[0]
            else:
                cell, pin = TIE[level]
                output = self.new_net(f"tie_{level}")
                self.new_instance(cell, f"tie_{level}", {pin: output})
                self.constants[level] = output
        return self.constants[level]

    def realize(self, net):
        """A net of the database that carries the function of a net of the new netlist."""
        if net in self.memo:
            return self.memo[net]
        if net in self.active:
            raise EcoError(f"combinational loop through net {net} of the new netlist")
        new = self.new
        if net.startswith("1'b"):
            result = self.constant(int(net[-1]))
            self.memo[net] = result
            return result
        value, bits = new.value[net], new.support[net]
        if net not in new.tainted:
            found = self.existing(value, bits)
            if found is not None:
                self.memo[net] = found
                self.reused[net] = found
                return found
            found = self.existing(value ^ self.mask, bits)
            if found is not None:
                result = self.complement(found)
                self.memo[net] = result
                self.reused[net] = f"!{found}"
                return result
        driver = new.driver.get(net)
        if driver is None:
            raise EcoError(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance == "port":
            if pin not in self.old.netlist.port_net or self.old.netlist.ports[pin] != "input":
                raise EcoError(f"input {pin} of the new netlist has no counterpart in the routed netlist")
            result = self.old.netlist.port_net[pin]
            self.memo[net] = result
            return result
        cell = self.cells[instance.cell]
        if cell.kind == "register":
            key = register_key(instance.name)
            if key in self.old.registers:
                result = self.register_output(self.old.registers[key], pin)
            elif key in self.new_flops:
                result = self.new_flops[key]["outputs"][pin]
            else:
                raise EcoError(f"register {plain(instance.name)} feeds the patch but is in neither netlist's list")
            self.memo[net] = result
            return result
        if cell.kind in ("macro", "clock_gate"):
            counterpart = self.old.netlist.instances.get(instance.name)
            if counterpart is None or counterpart.pins.get(pin) is None:
                raise EcoError(f"{cell.kind} output {plain(instance.name)}/{pin} has no counterpart in the routed "
                               "netlist")
            result = counterpart.pins[pin]
            self.memo[net] = result
            return result
        if cell.kind == "tie":
            result = self.constant(cell.constant)
            self.memo[net] = result
            return result
        if net not in new.tainted:
            result = self.resubstitute(net)
            if result is not None:
                self.memo[net] = result
                return result
        if instance.name in self.copies:
            pins = self.copies[instance.name]
            pins[pin] = self.new_net(net)
            self.memo[net] = pins[pin]
            return pins[pin]
        self.active.add(net)
        pins = {}
        for input_pin in cell.inputs:
            source = instance.pins.get(input_pin)
            if source is None:
                raise EcoError(f"{instance.name}: input {input_pin} is open in the new netlist")
            pins[input_pin] = self.realize(source)
        self.active.discard(net)
        pins[pin] = self.new_net(net)
        self.memo[net] = pins[pin]
        self.copies[instance.name] = pins
        self.new_instance(instance.cell, instance.name, pins)
        return pins[pin]

    def fanin(self, net, depth=8, limit=400):
        found = []
        seen = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = self.new.driver.get(current)
                if driver is None or driver[0] == "port" or self.cells[driver[0].cell].kind != "logic":
                    continue
                for pin in self.cells[driver[0].cell].inputs:
                    source = driver[0].pins.get(pin)
                    if source is None or source in seen or source.startswith("1'b") or source in self.new.tainted:
                        continue
                    seen.add(source)
                    following.append(source)
                    found.append(source)
                    if len(found) >= limit:
                        return found
            frontier = following
        return found

    def resubstitute(self, net):
        """An unmatched function as one gate over a net of the routed netlist and a net of the new one's cone.

        A patched RTL often gates an old function with a new condition, which synthesis then folds into the old
        logic (a clear merged into a multiplexer's selects, say). Copying that logic would rebuild it whole, where
        one gate on the old net does."""
        value = self.new.value[net]
        bits = self.new.support[net]
        mask = self.mask
        old_bits = bits & self.old.source_bits
        olds = self.by_support.get(old_bits, [])[:64]
        if not olds:
            return None
        helpers = [(candidate, self.new.value[candidate], self.new.support[candidate]) for candidate in self.fanin(net)]
        found = []
        for old in olds:
            old_value = self.old.value[old]
            for old_inverted in (0, 1):
                g = old_value ^ mask if old_inverted else old_value
                conjunction = value & ~g & mask == 0 and bin(g).count("1") >= 16
                disjunction = g & ~value & mask == 0 and bin(g ^ mask).count("1") >= 16
                if not (conjunction or disjunction):
                    continue
                for helper, helper_value, helper_bits in helpers:
                    if helper_bits | bits != bits or (helper_bits | old_bits) != bits:
                        continue
                    for helper_inverted in (0, 1):
                        h = helper_value ^ mask if helper_inverted else helper_value
                        if conjunction and g & h == value:
                            operation = "and"
                        elif disjunction and (g | h) == value:
                            operation = "or"
                        else:
                            continue
                        cost = old_inverted + helper_inverted + (0 if helper in self.memo else 1)
                        found.append((cost, operation, old, old_inverted, helper, helper_inverted))
        best = None
        for candidate in sorted(found)[:8]:
            if self.confirm(net, bits, *candidate[1:]):
                best = candidate
                break
        if best is None:
            return None
        _, operation, old, old_inverted, helper, helper_inverted = best
        first = self.complement(old) if old_inverted else old
        second = self.realize(helper)
        if helper_inverted:
            second = self.complement(second)
        output = self.new_net(net)
        cell = "AND2x2_ASAP7_75t_R" if operation == "and" else "OR2x2_ASAP7_75t_R"
        self.new_instance(cell, f"gate_{self.resubstituted}", {"A": first, "B": second, "Y": output})
        self.resubstituted += 1
        self.reused[net] = old
        return output

    def confirm(self, net, bits, operation, old, old_inverted, helper, helper_inverted):
        """A relation seen on the patterns, tried again on many more over the cones involved.

        It holds only where the old net leaves the result open, which for a wide decode can be a few patterns
        in a thousand, so it stands only where that is so for enough of the new ones."""
        patterns = self.options.patterns * 16
        mask = (1 << patterns) - 1
        columns = {}
        for position in range(bits.bit_length()):
            if bits >> position & 1:
                columns[position] = self.old.sources.column(position, patterns, self.options.seed + 7)
        new_value = self.new.evaluator(columns, mask)
        old_value = self.old.evaluator(columns, mask)
        f = new_value(net)
        g = old_value(old) ^ (mask if old_inverted else 0)
        h = new_value(helper) ^ (mask if helper_inverted else 0)
        if operation == "and":
            return g & h == f and bin(g).count("1") >= 1024
        return g | h == f and bin(g ^ mask).count("1") >= 1024

    def register_output(self, instance, pin):
        net = instance.pins.get(pin)
        if net is None:
            net = self.new_net(f"{register_key(instance.name)}_{pin}")
            self.rewired.append((instance.name, pin, None, net))
            instance.pins[pin] = net
        return net

    def add_registers(self, keys):
        for key in keys:
            instance = self.new.registers[key]
            cell = self.cells[instance.cell]
            outputs = {}
            pins = {}
            for pin in cell.outputs:
                if instance.pins.get(pin) is not None:
                    outputs[pin] = self.new_net(f"{register_key(instance.name)}_{pin}")
                    pins[pin] = outputs[pin]
                    self.memo[instance.pins[pin]] = outputs[pin]
            if instance.name in self.names:
                raise EcoError(f"new register {plain(instance.name)} clashes with a name of the routed netlist")
            self.names.add(instance.name)
            record = (instance.name, instance.cell, pins)
            self.created_instances.append(record)
            self.new_flops[key] = {"name": instance.name, "outputs": outputs, "pins": pins,
                                   "clock": self.clock_of(instance)}

    def clock_of(self, instance):
        net = instance.pins.get("CLK")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.new.driver.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                return driver[1]
            cell = self.cells[driver[0].cell]
            clock_inputs = [pin for pin in cell.inputs if cell.is_clock(pin)] or cell.inputs
            net = driver[0].pins.get(clock_inputs[0])
        raise EcoError(f"new register {plain(instance.name)} has no clock from a port")


def sink_pins(design, point):
    """The pins of a design that carry a comparison point; a clock gate's test enable stays on scan_en."""
    kind = point[0]
    if kind == "register":
        instance = design.registers[point[1]]
        return [(instance.name, "D")]
    if kind == "clock_gate":
        instance = design.clock_gates[point[1]]
        cell = design.cells[instance.cell]
        return [(instance.name, pin) for pin in cell.enables if cell.pins[pin].get("clock_gate_test_pin") != "true"]
    if kind == "macro":
        return [(point[1], point[2])]
    return [("port", point[1])]


def target_net(design, point):
    kind = point[0]
    if kind == "register":
        return design.registers[point[1]].pins.get("D")
    if kind == "clock_gate":
        instance = design.clock_gates[point[1]]
        cell = design.cells[instance.cell]
        enables = [pin for pin in cell.enables if cell.pins[pin].get("clock_gate_test_pin") != "true"]
        return instance.pins.get(enables[0])
    if kind == "macro":
        return design.macros[point[1]].pins.get(point[2])
    return design.netlist.port_net[point[1]]


def describe(point):
    if point[0] == "register":
        return f"register {plain(point[1])}"
    if point[0] == "clock_gate":
        return f"clock gate {plain(point[1])}"
    if point[0] == "macro":
        return f"macro pin {plain(point[1])}/{point[2]}"
    return f"output {point[1]}"


def single_input_buffer(cell):
    return cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1


def run(options):
    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    old_netlist = Netlist(options.old)
    new_netlist = Netlist(options.new)
    sources = Sources()
    old = Design(old_netlist, cells, options, sources)
    new = Design(new_netlist, cells, options, sources)
    old.simulate(options.patterns, options.seed)
    new.simulate(options.patterns, options.seed)

    # registers pair by name; new ones must be announced
    missing = sorted(plain(key) for key in old.registers if key not in new.registers)
    if missing:
        raise EcoError(f"{len(missing)} registers of the routed netlist have no match in the new one, such as "
                       f"{', '.join(missing[:5])}")
    added = sorted(key for key in new.registers if key not in old.registers)
    unannounced = [plain(key) for key in added
                   if not any(fnmatch.fnmatchcase(plain(key), pattern) for pattern in options.new_registers)]
    if unannounced:
        raise EcoError(f"{len(unannounced)} registers of the new netlist match none of the routed one and are not "
                       f"announced as new, such as {', '.join(unannounced[:5])}")
    old_points = old.points()
    new_points = new.points()
    for point in new_points:
        if point not in old_points and not (point[0] == "register" and point[1] in added):
            raise EcoError(f"{describe(point)} of the new netlist has no counterpart in the routed one")
    for point in old_points:
        if point not in new_points:
            raise EcoError(f"{describe(point)} of the routed netlist has no counterpart in the new one")

    # a point whose inputs are few is decided over all their values, the rest by the random patterns; a
    # function that reads other inputs than before but agrees on every pattern is reported
    changed = []
    support_only = []
    exact = 0
    for point, (value, bits) in sorted(old_points.items()):
        new_value, new_bits = new_points[point]
        both = bits | new_bits
        width = bin(both).count("1")
        if width <= options.exact_inputs or (bits != new_bits and width <= options.exact_inputs_differing):
            variables = [position for position in range(both.bit_length()) if both >> position & 1]
            exact += 1
            if old.exhaustive(point, variables) != new.exhaustive(point, variables):
                changed.append(point)
        elif value != new_value:
            changed.append(point)
        elif bits != new_bits:
            support_only.append(point)

    patch = Patch(old, new, cells, options)
    patch.add_registers(added)

    # pins to rewire: each changed point's pin, moved up through buffers and inverters whose every load takes
    # the same new function, so that buffer trees, hold buffers and port drivers stay
    requests = []
    for point in changed:
        net = target_net(new, point)
        polarity = 0
        if point[0] == "register":
            polarity = int(cells[old.registers[point[1]].cell].inverted != cells[new.registers[point[1]].cell].inverted)
        for sink in sink_pins(old, point):
            requests.append((sink, net, polarity))
    for key in added:
        flop = new.registers[key]
        requests.append(((flop.name, "D"), flop.pins.get("D"), 0))
    pin_net = {}
    for name, instance in old_netlist.instances.items():
        for pin, net in instance.pins.items():
            pin_net[(name, pin)] = net
    for port in old_netlist.ports:
        pin_net[("port", port)] = old_netlist.port_net[port]
    moved = True
    while moved:
        moved = False
        by_net = defaultdict(list)
        for request in requests:
            sink = request[0]
            if sink[0] == "port" or sink[0] in old_netlist.instances:
                by_net[pin_net[sink]].append(request)
        for net, group in by_net.items():
            targets = {(target, polarity) for _, target, polarity in group}
            if len(targets) != 1 or net not in old.driver:
                continue
            loads = {(load[0], load[1]) if load[0] == "port" else (load[0].name, load[1]) for load in old.loads[net]}
            if loads != {request[0] for request in group}:
                continue
            driver = old.driver[net]
            if driver[0] == "port" or not single_input_buffer(cells[driver[0].cell]):
                continue
            cell = cells[driver[0].cell]
            value = cell.evaluate(1, 1)[0]
            target, polarity = targets.pop()
            polarity ^= 0 if value == 1 else 1
            requests = [request for request in requests if request not in group]
            requests.append(((driver[0].name, cell.inputs[0]), target, polarity))
            moved = True

    # nets behind a rewired pin take the new function, so their present values must not be reused
    downstream = set()
    work = [old_netlist.instances[sink[0]] for sink, _, _ in requests if sink[0] in old_netlist.instances]
    while work:
        instance = work.pop()
        cell = cells[instance.cell]
        if cell.kind != "logic":
            continue
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None or net in downstream:
                continue
            downstream.add(net)
            work.extend(load[0] for load in old.loads.get(net, ()) if load[0] != "port")
    patch.exclude(downstream)

    for sink, target, polarity in sorted(requests, key=lambda request: (request[0][0], request[0][1])):
        if target is None:
            raise EcoError(f"{sink[0]}/{sink[1]} has no net in the new netlist")
        if polarity:
            value, bits = new.value[target] ^ patch.mask, new.support[target]
            found = patch.existing(value, bits) if target not in new.tainted else None
            net = found if found is not None else patch.complement(patch.realize(target))
        else:
            net = patch.realize(target)
        if sink[0] == "port":
            if pin_net[sink] != net:
                raise EcoError(f"output {sink[1]} changes but is driven straight from logic that other loads share, "
                               "which the patch cannot rewire")
            continue
        if sink[0] in old_netlist.instances and pin_net[sink] == net:
            continue
        patch.rewired.append((sink[0], sink[1], pin_net.get(sink), net))

    apply_and_sweep(patch, old_netlist, cells)
    verify(patch, old_netlist, new, cells, options, sources)
    write_edits(patch, options.edits)
    write_report(patch, changed, support_only, added, exact, options.report)
    print(f"eco_patch: {len(changed)} points changed, {len(added)} registers added, "
          f"{len(patch.created_instances)} cells added, {len(patch.removed_instances)} cells removed, "
          f"{len(set(patch.reused.values()))} nets reused")


def apply_and_sweep(patch, netlist, cells):
    """Apply the edits to the routed netlist in memory and remove the logic that no longer drives anything."""
    for name, cell, pins in patch.created_instances:
        netlist.instances[name] = Instance(name, cell, dict(pins))
    for name, pin, _, net in patch.rewired:
        netlist.instances[name].pins[pin] = net
    loads = Counter()
    driver = {}
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        for pin, net in instance.pins.items():
            if net is None:
                continue
            if cell.direction(pin) == "input":
                loads[net] += 1
            elif cell.direction(pin) == "output":
                driver[net] = instance
    for net in netlist.port_net.values():
        loads[net] += 1
    work = [old for _, _, old, _ in patch.rewired if old is not None]
    removed = set()
    while work:
        net = work.pop()
        if loads[net] > 0 or net not in driver:
            continue
        instance = driver[net]
        cell = cells[instance.cell]
        if instance.name in removed or cell.kind not in ("logic", "tie"):
            continue
        outputs = [instance.pins.get(pin) for pin in cell.outputs if instance.pins.get(pin) is not None]
        if any(loads[output] > 0 for output in outputs):
            continue
        removed.add(instance.name)
        patch.removed_instances.append((instance.name, instance.cell, dict(instance.pins)))
        patch.removed_nets.extend(outputs)
        for pin in cell.inputs:
            source = instance.pins.get(pin)
            if source is not None and not source.startswith("1'b"):
                loads[source] -= 1
                work.append(source)
    for name in removed:
        del netlist.instances[name]


def verify(patch, netlist, new, cells, options, sources):
    """Simulate the patched netlist afresh, with other patterns, against the new one at every point."""
    patched = Design(netlist, cells, options, sources)
    seed = options.seed + 1
    patterns = options.patterns * 2
    patched.simulate(patterns, seed)
    new.simulate(patterns, seed)
    found = patched.points()
    expected = new.points()
    wrong = [describe(point) for point in expected if point not in found or found[point][0] != expected[point][0]]
    if wrong:
        raise EcoError(f"the patched netlist differs from the new one at {len(wrong)} points, such as "
                       f"{', '.join(wrong[:5])}")


def tcl_word(name):
    if re.search(r"[{}\s]", name):
        raise EcoError(f"name {name!r} cannot be written as a Tcl word")
    return "{" + name + "}"


def write_edits(patch, path):
    lines = [
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "",
        "proc eco_net {name} {",
        "  set net [$::block findNet $name]",
        "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }",
        "  return $net",
        "}",
        "",
        "proc eco_instance {name} {",
        "  set inst [$::block findInst $name]",
        "  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }",
        "  return $inst",
        "}",
        "",
        "proc eco_connect {inst pin net} {",
        "  set iterm [$inst findITerm $pin]",
        "  if {$iterm eq \"NULL\"} { error \"eco: [$inst getName] has no pin $pin\" }",
        "  if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }",
        "  if {$net ne \"\"} { $iterm connect [eco_net $net] }",
        "}",
        "",
        "# new nets",
    ]
    for net in patch.created_nets:
        lines.append(f"odb::dbNet_create $block {tcl_word(net)}")
    lines += ["", "# new cells"]
    for name, cell, pins in patch.created_instances:
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {tcl_word(name)}]")
        lines.append(f"if {{$inst eq \"NULL\"}} {{ error \"eco: cannot create {name}\" }}")
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect $inst {pin} {tcl_word(net)}")
    lines += ["", "# rewired pins"]
    for name, pin, _, net in patch.rewired:
        lines.append(f"eco_connect [eco_instance {tcl_word(name)}] {pin} {tcl_word(net)}")
    lines += ["", "# logic left without loads"]
    for name, _, _ in patch.removed_instances:
        lines.append(f"odb::dbInst_destroy [eco_instance {tcl_word(name)}]")
    for net in patch.removed_nets:
        lines.append(f"odb::dbNet_destroy [eco_net {tcl_word(net)}]")
    lines += ["", "# for the stage: new flops and their clocks, new cells, and nets whose pins changed"]
    flops = " ".join(f"{tcl_word(flop['name'])} {flop['clock']}" for flop in patch.new_flops.values())
    lines.append(f"set eco_new_flops [dict create {flops}]")
    lines.append("set eco_new_cells {" + " ".join(tcl_word(name) for name, _, _ in patch.created_instances) + "}")
    touched = set()
    for name, cell, pins in patch.created_instances:
        touched.update(pins.values())
    for _, _, old, net in patch.rewired:
        touched.update(net for net in (old, net) if net is not None)
    for _, _, pins in patch.removed_instances:
        touched.update(net for net in pins.values() if net is not None and not net.startswith("1'b"))
    touched -= set(patch.removed_nets)
    lines.append("set eco_touched_nets {" + " ".join(tcl_word(net) for net in sorted(touched)) + "}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_report(patch, changed, support_only, added, exact, path):
    kinds = Counter(point[0] for point in changed)
    registers = sorted(plain(point[1]) for point in changed if point[0] == "register")
    groups = Counter(re.sub(r"\[\d+\]", "[*]", name) for name in registers)
    created = Counter(cell for _, cell, _ in patch.created_instances)
    removed = Counter(cell for _, cell, _ in patch.removed_instances)
    reused = sorted(set(patch.reused.values()))
    lines = [
        "points whose function changed",
        f"  registers {kinds['register']}, outputs {kinds['port']}, clock gates {kinds['clock_gate']}, "
        f"macro pins {kinds['macro']}",
    ]
    lines += [f"  {count:5d}  {group}" for group, count in sorted(groups.items())]
    lines += [f"         {describe(point)}" for point in changed if point[0] != "register"]
    lines += ["", f"points decided over all values of their inputs {exact}",
              f"points that read other inputs than before but agree on every pattern, taken as unchanged "
              f"{len(support_only)}"]
    lines += [f"         {describe(point)}" for point in support_only]
    lines += ["", f"registers added {len(added)}"]
    lines += [f"         {plain(patch.new_flops[key]['name'])} on {patch.new_flops[key]['clock']}" for key in added]
    lines += ["", f"cells added {len(patch.created_instances)}",
              f"  of them gates of an old net with a net of the new cone: {patch.resubstituted}, and inverters of "
              f"reused nets: {len(patch.inverters)}"]
    lines += [f"  {count:5d}  {cell}" for cell, count in sorted(created.items())]
    lines += ["", f"cells removed {len(patch.removed_instances)}"]
    lines += [f"  {count:5d}  {cell}" for cell, count in sorted(removed.items())]
    lines += ["", f"pins rewired {len(patch.rewired)}", f"nets reused {len(reused)}"]
    lines += [f"         {net}" for net in reused]
    lines += ["", "cells removed, by name"] + [f"         {name}" for name, _, _ in patch.removed_instances]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--clocks", default="")
    parser.add_argument("--new-registers", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=[])
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--exact-inputs", type=int, default=12)
    parser.add_argument("--exact-inputs-differing", type=int, default=22)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    options.hold = {port: int(level) for port, level in (item.split("=") for item in options.hold)}
    options.clocks = set(filter(None, options.clocks.split(",")))
    try:
        run(options)
    except EcoError as error:
        print(f"eco_patch: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
