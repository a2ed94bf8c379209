#!/usr/bin/env python3
# Reset crossing check: no register outside reset tree R takes data from a flop that R clears, except a synchronizer's first flop

import argparse
import glob
import itertools
import os
import re
import sys
from collections import defaultdict

DESCRIPTION = """\
Reads a flat gate-level netlist and the Liberty files of its cells, and checks
every crossing between reset trees in functional mode. A register that reset
tree R does not clear, and that belongs to another domain, must not take data
from a flop that R clears asynchronously, either through logic or through the
enable of a clock gate that clocks it. The first flop of a synchronizer (named
meta, feeding exactly one flop of its own clock and reset) is allowed.

A register with a reset belongs to the domain of its reset tree. A register
without reset belongs to the domain of its clock, because only logic of that
clock loads it and that logic is reset with its own tree. Scan data inputs are
inactive, since the scan enable is held at 0 with the other --constant ports."""

KIT_CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
KIT_MACROS = "ihp-sg13g2/libs.ref/*/lib/{cell}_slow_1p08V_125C.lib"


class CheckError(Exception):
    pass


# Liberty reading

LIBERTY_TOKEN = re.compile(
    r'\s+|/\*.*?\*/|//[^\n]*|\\\r?\n'
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r'|(?P<punct>[{}();:,])'
    r'|(?P<word>(?:[^\s{}();:,"\[\\]|\[[^\]]*\]|\\(?!\r?\n))+)',
    re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def attr(self, name, default=None):
        return self.attrs.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unreadable Liberty text")
        position = match.end()
        kind = match.lastgroup
        if kind == "string":
            tokens.append(("word", match.group()[1:-1].replace("\\\n", ""), match.start()))
        elif kind:
            tokens.append((kind, match.group(), match.start()))
    if position != len(text):
        raise CheckError(f"{path}: unreadable Liberty text at the end")
    return tokens


def read_liberty(path):
    text = open(path, errors="replace").read()
    tokens = liberty_tokens(text, path)
    root = Group("file", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def expect(kind, value=None):
        nonlocal index
        if index >= count or tokens[index][0] != kind or (value and tokens[index][1] != value):
            found = tokens[index][1] if index < count else "end of file"
            line = text.count("\n", 0, tokens[min(index, count - 1)][2]) + 1
            raise CheckError(f"{path}:{line}: Liberty syntax, expected {value or kind} before '{found}'")
        index += 1
        return tokens[index - 1][1]

    while index < count:
        kind, value, _ = tokens[index]
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: Liberty syntax, unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        if kind == "punct" and value == ";":
            index += 1
            continue
        name = expect("word")
        # A simple attribute takes one value, since some files leave out its semicolon
        if index < count and tokens[index][:2] == ("punct", ":"):
            index += 1
            stack[-1].attrs[name] = expect("word")
            continue
        expect("punct", "(")
        args = []
        while index < count and tokens[index][:2] != ("punct", ")"):
            if tokens[index][0] == "word":
                args.append(tokens[index][1])
            index += 1
        expect("punct", ")")
        if index < count and tokens[index][:2] == ("punct", "{"):
            index += 1
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attrs.setdefault(name, args)
    if len(stack) != 1:
        raise CheckError(f"{path}: Liberty syntax, unclosed group '{stack[-1].kind}'")
    return root


# Liberty boolean functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token in "(!01" or re.match(r"[A-Za-z_]", token))

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            if peek() in ("*", "&"):
                take()
            elif not starts_operand(peek()):
                return node
            node = ("and", node, parse_unary())

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise CheckError(f"Liberty function '{text}': unbalanced parenthesis")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"Liberty function '{text}' is not understood")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    if not text.strip():
        raise CheckError("empty Liberty function")
    node = parse_or()
    if position != len(tokens):
        raise CheckError(f"Liberty function '{text}' is not understood")
    return node


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, found)
    return found


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Function:
    """A Liberty function with its live inputs under constant inputs."""

    def __init__(self, text):
        self.text = text
        self.node = parse_function(text)
        self.inputs = sorted(variables(self.node))
        self.cache = {}

    def reduce(self, constants):
        """Returns (constant value or None, live inputs) for the given constant inputs."""
        key = tuple(sorted((name, value) for name, value in constants.items() if name in self.inputs))
        if key in self.cache:
            return self.cache[key]
        fixed = dict(key)
        free = [name for name in self.inputs if name not in fixed]
        if len(free) > 12:
            result = (None, free)
        else:
            table = {}
            for bits in itertools.product((0, 1), repeat=len(free)):
                values = dict(fixed)
                values.update(zip(free, bits))
                table[bits] = evaluate(self.node, values)
            outcomes = set(table.values())
            live = []
            for position, name in enumerate(free):
                for bits, value in table.items():
                    if bits[position] == 0:
                        flipped = bits[:position] + (1,) + bits[position + 1:]
                        if table[flipped] != value:
                            live.append(name)
                            break
            result = (outcomes.pop() if len(outcomes) == 1 else None, live)
        self.cache[key] = result
        return result


# Cell roles

class CellType:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.bus_bits = {}
        self.functions = {}
        self.state = set()
        self.clock = None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.gate_pins = {}
        self.clock_pins = []
        self.enable = None
        self.problem = None


def bus_width(library, bus_type):
    for group in library.children("type"):
        if group.args and group.args[0] == bus_type:
            first = int(group.attr("bit_from", "0"))
            last = int(group.attr("bit_to", "0"))
            step = -1 if first >= last else 1
            return list(range(first, last + step, step))
    raise CheckError(f"Liberty bus type {bus_type} is not defined")


def cell_types(path):
    library = read_liberty(path)
    libraries = library.children("library")
    if not libraries:
        raise CheckError(f"{path}: no library group")
    cells = {}
    for lib in libraries:
        for group in lib.children("cell"):
            try:
                cells[group.args[0]] = cell_type(lib, group)
            except CheckError as error:
                cell = CellType(group.args[0])
                cell.problem = str(error)
                cells[cell.name] = cell
    return cells


def cell_type(library, group):
    cell = CellType(group.args[0])
    pins = []
    for pin in group.children("pin"):
        pins.append((pin.args[0], pin))
    for bus in group.children("bus"):
        name = bus.args[0]
        bits = bus_width(library, bus.attr("bus_type"))
        cell.bus_bits[name] = [f"{name}[{bit}]" for bit in bits]
        for bit in cell.bus_bits[name]:
            cell.directions[bit] = bus.attr("direction")
        if bus.attr("clock") == "true":
            cell.clock_pins.extend(cell.bus_bits[name])
    for name, pin in pins:
        direction = pin.attr("direction")
        cell.directions[name] = direction
        if pin.attr("function"):
            cell.functions[name] = Function(pin.attr("function"))
        if pin.attr("three_state"):
            cell.problem = f"three-state output {name}"
        if pin.attr("clock") == "true":
            cell.clock_pins.append(name)
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.attr(role) == "true":
                cell.gate_pins[role] = name
    cell.directions = {name: direction for name, direction in cell.directions.items() if direction != "internal"}

    sequential = group.children("ff") + group.children("latch")
    if group.attr("clock_gating_integrated_cell"):
        cell.kind = "gate"
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"):
            if role not in cell.gate_pins:
                cell.problem = f"clock gate without a {role}"
        enables = [pin for role, pin in cell.gate_pins.items() if role in ("clock_gate_enable_pin", "clock_gate_test_pin")]
        cell.enable = Function(" + ".join(enables)) if enables else None
    elif group.children("memory"):
        cell.kind = "memory"
        if not cell.clock_pins:
            cell.problem = "memory without a clock pin"
    elif sequential:
        storage = sequential[0]
        cell.kind = storage.kind
        cell.state = set(storage.args)
        if storage.kind == "ff":
            cell.clock = Function(storage.attr("clocked_on", ""))
            cell.next_state = Function(storage.attr("next_state", ""))
        else:
            cell.clock = Function(storage.attr("enable", ""))
            cell.next_state = Function(storage.attr("data_in", ""))
        if storage.attr("clear"):
            cell.clear = Function(storage.attr("clear"))
        if storage.attr("preset"):
            cell.preset = Function(storage.attr("preset"))
        if len(sequential) > 1 or group.children("statetable"):
            cell.problem = "more than one storage group"
    elif group.children("statetable"):
        cell.kind = "unknown"
        cell.problem = "state table outside a clock gate"
    else:
        cell.kind = "comb"
    if "inout" in cell.directions.values():
        cell.problem = "bidirectional pin"
    for name, direction in cell.directions.items():
        if direction == "output" and cell.kind in ("comb", "ff", "latch") and name not in cell.functions:
            cell.problem = f"output {name} without a function"
        if direction not in ("input", "output", "inout"):
            cell.problem = f"pin {name} without a direction"
    if cell.kind in ("ff", "latch"):
        for name, function in cell.functions.items():
            if not set(function.inputs) <= cell.state:
                cell.problem = f"output {name} is not a function of the stored state"
    return cell


ASSIGN = CellType("assign")
ASSIGN.kind = "comb"
ASSIGN.directions = {"A": "input", "X": "output"}
ASSIGN.functions = {"X": Function("A")}


# Netlist reading

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;.:=#])",
    re.S)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = []
        self.driver = {}
        self.loads = defaultdict(list)

    def connect(self, instance, pin, net, direction):
        instance.pins[pin] = net
        if direction == "output":
            if net in self.driver or net.startswith("<"):
                raise CheckError(f"net {net} has a second driver, {instance.name}/{pin}")
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))


def verilog_tokens(text, path):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup:
            tokens.append((match.lastgroup, match.group()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: unreadable netlist text")
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        width = int(size) if size else 32
        return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit.lower() in "xz?":
            bits.extend(["x"] * per_digit)
        else:
            bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return bits


def read_netlist(path, libraries):
    tokens = verilog_tokens(open(path, errors="replace").read(), path)
    netlist = Netlist()
    index = 0
    count = len(tokens)

    def peek(offset=0):
        return tokens[index + offset] if index + offset < count else ("end", "")

    def take(value=None):
        nonlocal index
        token = peek()
        if token[0] == "end":
            raise CheckError(f"{path}: netlist ends early")
        if value is not None and token[1] != value:
            raise CheckError(f"{path}: netlist syntax, expected '{value}' before '{token[1]}'")
        index += 1
        return token

    def identifier():
        kind, value = take()
        if kind == "escaped":
            return value[1:]
        if kind == "name":
            return value
        raise CheckError(f"{path}: netlist syntax, expected a name before '{value}'")

    def number():
        kind, value = take()
        if kind != "number" or not value.isdigit():
            raise CheckError(f"{path}: netlist syntax, expected a number before '{value}'")
        return int(value)

    def bits_of(name):
        if name in netlist.buses:
            first, last = netlist.buses[name]
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [name]

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression())
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if kind == "number":
            take()
            return [f"<{bit}>" for bit in constant_bits(value)]
        name = identifier()
        if peek()[1] == "[":
            take("[")
            first = number()
            if peek()[1] == ":":
                take(":")
                last = number()
                take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            take("]")
            return [f"{name}[{first}]"]
        return bits_of(name)

    take("module")
    netlist.module = identifier()
    if peek()[1] == "(":
        take("(")
        while peek()[1] != ")":
            take()
        take(")")
    take(";")

    assigns = 0
    while True:
        kind, value = peek()
        if value == "endmodule":
            take()
            break
        if value in ("input", "output", "inout", "wire"):
            take()
            if value == "inout":
                raise CheckError(f"{path}: bidirectional port, which the check does not model")
            bus = None
            if peek()[1] == "[":
                take("[")
                first = number()
                take(":")
                last = number()
                take("]")
                bus = (first, last)
            while True:
                name = identifier()
                if bus:
                    netlist.buses[name] = bus
                if value == "input":
                    netlist.inputs.extend(bits_of(name))
                elif value == "output":
                    netlist.outputs.extend(bits_of(name))
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        if value == "assign":
            take()
            while True:
                left = expression()
                take("=")
                right = expression()
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    assigns += 1
                    instance = Instance(f"<assign {assigns}>", ASSIGN)
                    netlist.instances.append(instance)
                    netlist.connect(instance, "A", source, "input")
                    netlist.connect(instance, "X", target, "output")
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        if kind not in ("name", "escaped"):
            raise CheckError(f"{path}: netlist syntax, unexpected '{value}'")
        cell_name = identifier()
        if peek()[1] == "#":
            raise CheckError(f"{path}: parameterized instance of {cell_name}")
        name = identifier()
        cell = libraries.get(cell_name)
        if cell is None:
            raise CheckError(f"cell {cell_name} of {name} is in no Liberty file read")
        if cell.problem:
            raise CheckError(f"cell {cell_name} of {name} cannot be classified: {cell.problem}")
        instance = Instance(name, cell)
        netlist.instances.append(instance)
        take("(")
        while peek()[1] != ")":
            take(".")
            pin = identifier()
            take("(")
            bits = expression() if peek()[1] != ")" else []
            take(")")
            if peek()[1] == ",":
                take(",")
            if not bits:
                continue
            pin_bits = cell.bus_bits.get(pin, [pin])
            if len(pin_bits) != len(bits):
                raise CheckError(f"{name}/{pin}: {len(bits)} bits on a pin of {len(pin_bits)}")
            for pin_bit, net in zip(pin_bits, bits):
                direction = cell.directions.get(pin_bit)
                if direction is None:
                    raise CheckError(f"{name}: cell {cell_name} has no pin {pin_bit}")
                netlist.connect(instance, pin_bit, net, direction)
        take(")")
        take(";")
    if index != count:
        raise CheckError(f"{path}: text after endmodule")
    for port in netlist.inputs:
        if port in netlist.driver:
            raise CheckError(f"input port {port} is also driven inside the block")
        netlist.driver[port] = ("port", port)
    return netlist


# Analysis

class Register:
    def __init__(self, instance):
        self.instance = instance
        self.name = clean_name(instance.name)
        self.clock = None
        self.gates = []
        self.data_nets = []
        self.outputs = []
        self.trees = set()
        self.sources = set()
        self.domain = None
        self.idle = False


def clean_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", name).strip()


class Design:
    def __init__(self, netlist, constants):
        self.netlist = netlist
        self.values = {"<0>": 0, "<1>": 1}
        for port, value in constants.items():
            if port not in netlist.inputs:
                raise CheckError(f"--constant names {port}, which is no input port")
            self.values[port] = value
        self.live = {}
        self.registers = {}
        self.propagate_constants()

    def pin_values(self, instance):
        return {pin: self.values[net] for pin, net in instance.pins.items() if net in self.values}

    def propagate_constants(self):
        pending = [instance for instance in self.netlist.instances if instance.cell.kind == "comb"]
        while pending:
            instance = pending.pop()
            known = self.pin_values(instance)
            for pin, function in instance.cell.functions.items():
                net = instance.pins.get(pin)
                if net is None or net in self.values:
                    continue
                value, _ = function.reduce(known)
                if value is not None:
                    self.values[net] = value
                    for load, _ in self.netlist.loads.get(net, []):
                        if load.cell.kind == "comb":
                            pending.append(load)

    def live_inputs(self, instance, function):
        """Input nets of a function that can still change its value."""
        value, live = function.reduce(self.pin_values(instance))
        nets = []
        for pin in live:
            net = instance.pins.get(pin)
            if net is None:
                raise CheckError(f"{instance.name}: pin {pin} is unconnected but used")
            nets.append(net)
        return value, nets

    def comb_inputs(self, instance, pin):
        key = (id(instance), pin)
        if key not in self.live:
            self.live[key] = self.live_inputs(instance, instance.cell.functions[pin])[1]
        return self.live[key]

    def driver(self, net):
        if net in self.values:
            return ("const", self.values[net])
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise CheckError(f"net {net} has no driver")
        return driver

    def trace_clock(self, net, register):
        gates = []
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"{register}: clock path loops at {net}")
            seen.add(net)
            driver = self.driver(net)
            if driver[0] == "const":
                raise CheckError(f"{register}: clock is the constant {driver[1]}")
            if driver[0] == "port":
                return driver[1], gates
            instance, pin = driver
            cell = instance.cell
            if cell.kind == "gate" and pin == cell.gate_pins["clock_gate_out_pin"]:
                gates.append(instance)
                net = instance.pins[cell.gate_pins["clock_gate_clock_pin"]]
                continue
            if cell.kind == "comb":
                inputs = self.comb_inputs(instance, pin)
                if len(inputs) == 1:
                    net = inputs[0]
                    continue
            raise CheckError(f"{register}: clock comes through {instance.name} ({cell.name}), which is not a buffer, inverter or clock gate")

    def trace_reset(self, net, register):
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"{register}: reset path loops at {net}")
            seen.add(net)
            driver = self.driver(net)
            if driver[0] == "port":
                return {driver[1]}, []
            if driver[0] == "const":
                raise CheckError(f"{register}: reset traced to a constant")
            instance, pin = driver
            cell = instance.cell
            if cell.kind == "comb":
                inputs = self.comb_inputs(instance, pin)
                if len(inputs) == 1:
                    net = inputs[0]
                    continue
                raise CheckError(f"{register}: reset comes through {instance.name} ({cell.name}) with {len(inputs)} live inputs")
            if cell.kind == "ff":
                source = self.register(instance)
                if not source.trees:
                    raise CheckError(f"{register}: reset comes from {source.name}, which has no asynchronous reset")
                return source.trees, [source]
            raise CheckError(f"{register}: reset comes from {instance.name} ({cell.name}), which the check cannot follow")

    def register(self, instance):
        if id(instance) in self.registers:
            return self.registers[id(instance)]
        register = Register(instance)
        self.registers[id(instance)] = register
        cell = instance.cell
        if cell.kind == "memory":
            clocks = [instance.pins[pin] for pin in cell.clock_pins if pin in instance.pins and instance.pins[pin] not in self.values]
            roots = {}
            for net in clocks:
                root, gates = self.trace_clock(net, register.name)
                roots[root] = gates
            if len(roots) != 1:
                raise CheckError(f"{register.name}: memory with {len(roots)} clocks")
            register.clock, register.gates = next(iter(roots.items()))
            register.data_nets = [net for pin, net in instance.pins.items()
                                  if cell.directions[pin] == "input" and pin not in cell.clock_pins and net not in self.values]
            register.outputs = [net for pin, net in instance.pins.items() if cell.directions[pin] == "output"]
            return register

        # Spare flops have their clock tied off and load nothing, so they are
        # left out, as long as nothing reads them.
        value, clock_nets = self.live_inputs(instance, cell.clock)
        register.outputs = [net for pin, net in instance.pins.items() if cell.directions[pin] == "output"]
        if value is not None:
            register.idle = True
            for net in register.outputs:
                if self.netlist.loads.get(net) or net in self.netlist.outputs:
                    raise CheckError(f"{register.name}: clock tied off, but its output {net} is read")
            return register
        if len(clock_nets) != 1:
            raise CheckError(f"{register.name}: {len(clock_nets)} live clock pins")
        register.clock, register.gates = self.trace_clock(clock_nets[0], register.name)
        _, register.data_nets = self.live_inputs(instance, cell.next_state)
        for function in (cell.clear, cell.preset):
            if function is None:
                continue
            value, nets = self.live_inputs(instance, function)
            if value == 1:
                raise CheckError(f"{register.name}: held in reset")
            for net in nets:
                trees, sources = self.trace_reset(net, register.name)
                register.trees |= trees
                register.sources.update(source.name for source in sources)
        return register


def compress(names):
    groups = defaultdict(set)
    plain = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            groups[match.group(1)].add(int(match.group(2)))
        else:
            plain.append(name)
    result = sorted(plain)
    for base in sorted(groups):
        bits = sorted(groups[base], reverse=True)
        runs = []
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous - 1:
                previous = bit
                continue
            runs.append(f"{start}:{previous}" if start != previous else f"{start}")
            if bit is not None:
                start = previous = bit
        result.append(f"{base}[{','.join(runs)}]")
    return result


class ArgumentParser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"reset_crossings: {message}")
        print("reset_crossings: FAIL (bad arguments)")
        sys.exit(1)


def main():
    parser = ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file of the cells (repeat); by default the kit's slow standard cells under $PDK_ROOT "
                             "and, for each other cell, the kit's slow Liberty file of that name")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK=RESET",
                        help="clock port and the reset port of its tree (default clk_vec=rst_vec_n and clk_cfg=rst_cfg_n)")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="input held in functional mode (default scan_mode=0 and scan_en=0)")
    parser.add_argument("--synchronizer-first", default=r"(^|\.)meta(\[\d+\])?$", metavar="REGEX",
                        help="name of a synchronizer's first flop (default: a register named meta)")
    args = parser.parse_args()

    try:
        summary, offenders, counts = check(args)
    except CheckError as error:
        print(f"reset_crossings: error: {error}")
        print("reset_crossings: FAIL (the netlist could not be read or classified)")
        return 1
    except (OSError, UnicodeError) as error:
        print(f"reset_crossings: error: {error}")
        print("reset_crossings: FAIL (an input could not be read)")
        return 1

    for line in summary:
        print(line)
    for _, line in offenders:
        print(line)
    checked = f"{counts['flops']} flops and {counts['memories']} memories checked"
    if offenders:
        bits = sum(width for width, _ in offenders)
        print(f"reset_crossings: FAIL ({len(offenders)} registers of {bits} bits take data from another reset tree; {checked})")
        return 1
    print(f"reset_crossings: PASS (no register takes data from another reset tree; {checked})")
    return 0


def parse_pairs(items, defaults, what):
    pairs = {}
    for item in items or defaults:
        if "=" not in item:
            raise CheckError(f"{what} '{item}' is not NAME=VALUE")
        key, value = item.split("=", 1)
        pairs[key.strip()] = value.strip()
    return pairs


def load_libraries(paths, netlist_path):
    libraries = {}
    explicit = bool(paths)
    if not explicit:
        root = os.environ.get("PDK_ROOT")
        if not root:
            raise CheckError("no --liberty given and PDK_ROOT is not set")
        paths = [os.path.join(root, KIT_CELLS)]
    for path in paths:
        libraries.update(cell_types(path))
    if not explicit:
        text = open(netlist_path, errors="replace").read()
        used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M))
        for cell in sorted(used - set(libraries) - {"module", "input", "output", "wire", "assign"}):
            found = glob.glob(os.path.join(os.environ["PDK_ROOT"], KIT_MACROS.format(cell=cell)))
            if len(found) == 1:
                libraries.update(cell_types(found[0]))
    return libraries


def check(args):
    domains = parse_pairs(args.domain, ["clk_vec=rst_vec_n", "clk_cfg=rst_cfg_n"], "--domain")
    constants = {port: int(value) for port, value in
                 parse_pairs(args.constant, ["scan_mode=0", "scan_en=0"], "--constant").items()}
    trees = set(domains.values())
    if len(trees) != len(domains):
        raise CheckError("two clocks share one reset tree in --domain")
    tree_of_clock = domains
    first_flop = re.compile(args.synchronizer_first)

    libraries = load_libraries(args.liberty, args.netlist)
    netlist = read_netlist(args.netlist, libraries)
    design = Design(netlist, constants)

    registers = []
    idle = 0
    for instance in netlist.instances:
        if instance.cell.kind in ("ff", "latch", "memory"):
            register = design.register(instance)
            if register.idle:
                idle += 1
            else:
                registers.append(register)
    if not registers:
        raise CheckError("no registers found")
    for register in registers:
        if register.clock not in tree_of_clock:
            raise CheckError(f"{register.name}: clock {register.clock} is not named in --domain")
        unknown = register.trees - trees
        if unknown:
            raise CheckError(f"{register.name}: reset from {', '.join(sorted(unknown))}, which --domain does not name")
        register.domain = set(register.trees) if register.trees else {tree_of_clock[register.clock]}

    # Reset trees
    summary = []
    for clock, tree in domains.items():
        cleared = [register for register in registers if tree in register.trees]
        direct = sum(1 for register in cleared if not register.sources)
        synchronizers = sorted({source for register in cleared for source in register.sources})
        summary.append(f"tree {tree}, clock {clock}: {len(cleared)} flops cleared, {direct} by the port and the rest through "
                       f"{', '.join(synchronizers) if synchronizers else 'nothing else'}")
    if idle:
        summary.append(f"left out: {idle} flops whose clock is tied off (spare cells)")

    # Crossings
    offenders = []
    allowed = []
    for clock, tree in domains.items():
        sources = {net: register for register in registers if tree in register.trees for net in register.outputs}
        tainted = set(sources)
        pending = list(sources)
        while pending:
            net = pending.pop()
            for instance, pin in netlist.loads.get(net, []):
                if instance.cell.kind != "comb":
                    continue
                for output, function in instance.cell.functions.items():
                    out = instance.pins.get(output)
                    if out is None or out in tainted or out in design.values:
                        continue
                    if net in design.comb_inputs(instance, output):
                        tainted.add(out)
                        pending.append(out)

        found = defaultdict(lambda: {"bits": set(), "sources": set(), "via": set()})
        for register in registers:
            if tree in register.trees or tree in register.domain:
                continue
            paths = [("data", net) for net in register.data_nets]
            for gate in register.gates:
                _, enables = design.live_inputs(gate, gate.cell.enable)
                paths.extend((f"the enable of {clean_name(gate.name)}", net) for net in enables)
            hits = defaultdict(set)
            for via, start in paths:
                if start not in tainted:
                    continue
                seen = {start}
                pending = [start]
                while pending:
                    net = pending.pop()
                    if net in sources:
                        hits[via].add(sources[net].name)
                        continue
                    driver = design.driver(net)
                    if driver[0] != "const" and driver[0] != "port" and driver[0].cell.kind == "comb":
                        for source_net in design.comb_inputs(*driver):
                            if source_net in tainted and source_net not in seen:
                                seen.add(source_net)
                                pending.append(source_net)
            if not hits:
                continue
            if first_flop.search(register.name) and synchronizer_first(design, register):
                allowed.append(f"{register.name} ({tree})")
                continue
            match = re.match(r"^(.*)\[(\d+)\]$", register.name)
            base = match.group(1) if match else register.name
            reset = "reset " + ", ".join(sorted(register.trees)) if register.trees else "no reset"
            key = (base, register.clock, reset)
            entry = found[key]
            entry["bits"].add(register.name)
            for via, names in hits.items():
                entry["sources"] |= names
                entry["via"].add(via)
        for (base, clock_name, reset), entry in sorted(found.items()):
            name = ", ".join(compress(entry["bits"]))
            line = (f"{name}: domain {clock_name}, {reset}; takes {', '.join(compress(entry['sources']))} "
                    f"of tree {tree} through {' and '.join(sorted(entry['via']))}")
            offenders.append((len(entry["bits"]), line))
    summary.append(f"synchronizer first flops allowed: {', '.join(allowed) if allowed else 'none'}")
    counts = {"flops": sum(1 for register in registers if register.instance.cell.kind != "memory"),
              "memories": sum(1 for register in registers if register.instance.cell.kind == "memory")}
    return summary, offenders, counts


def synchronizer_first(design, register):
    """True when the flop feeds, through buffers alone, one flop of its own clock and reset."""
    if register.instance.cell.kind != "ff" or len(register.outputs) != 1:
        return False
    followers = []
    pending = [register.outputs[0]]
    while pending:
        net = pending.pop()
        for instance, pin in design.netlist.loads.get(net, []):
            cell = instance.cell
            if cell.kind == "comb":
                outputs = [out for out in cell.functions
                           if out in instance.pins and net in design.comb_inputs(instance, out)]
                if not outputs:
                    continue
                if len(design.comb_inputs(instance, outputs[0])) != 1 or len(outputs) != 1:
                    return False
                pending.append(instance.pins[outputs[0]])
            elif cell.kind in ("ff", "latch"):
                follower = design.register(instance)
                if net in follower.data_nets:
                    # A scan chain may stitch the flop to its own follower, whose
                    # data and scan inputs then both load it
                    if all(follower.name != known.name for known in followers):
                        followers.append(follower)
                elif pin not in cell.next_state.inputs:
                    return False
            else:
                return False
        if net in design.netlist.outputs:
            return False
    return (len(followers) == 1 and followers[0].clock == register.clock
            and followers[0].trees == register.trees)


if __name__ == "__main__":
    sys.exit(main())
