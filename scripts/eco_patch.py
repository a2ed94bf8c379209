#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist.

usage: eco_patch.py --implemented V --resynthesized V --old-kept V --new-kept V
                    --points NAME... --patch TCL --report TXT --liberty LIB...

Compares the implemented netlist (routed, with scan and buffers) with the
netlist synthesized from the patched RTL, register by register, by random
simulation from the register outputs, ports and macro outputs.

The change is first made at its rectification points: RTL signals, kept as
nets in a synthesis of the old and of the patched RTL, whose function the
patch changes. Each implemented net that carries a point's old function
hands its loads to a rebuilt net with the new one. The next state of each
register that still differs, and of each new register, is then rebuilt
from the resynthesized gates. Every rebuilt function reuses an implemented
net that already carries it, and gates left without a load are swept. The
patched netlist is simulated again against the resynthesized one.

The patch goes out as Tcl lists for the layout's ECO stage. It is only a
proposal: the equivalence checks prove it.
"""

import argparse
import random
import subprocess
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
SEED = 20261220

# The patterns come in segments. In each segment every register field
# (the bits of one name) draws its bits with a chance of a 1 picked for that
# field: even, sparse or dense. Fields that are equal, such as an index
# against the last streamed index, then meet often enough to be seen, also
# where synthesis keeps one of them inverted.
SEGMENT_COUNT = 64
BIASES = (0, 4, -4, 6, -6)


def biased_bits(size, terms):
    bits = random.getrandbits(size)
    for _ in range(abs(terms) - 1):
        if terms > 0:
            bits &= random.getrandbits(size)
        else:
            bits |= random.getrandbits(size)
    return bits


def field_of(key):
    name = key[1] if len(key) > 1 else ""
    return re.sub(r"\[\d+\]$", "", name)


def random_words(keys):
    size = WIDTH // SEGMENT_COUNT
    fields = sorted({field_of(key) for key in keys})
    words = {key: 0 for key in keys}
    for segment in range(SEGMENT_COUNT):
        bias = {field: random.choice(BIASES) for field in fields}
        for key in keys:
            words[key] |= biased_bits(size, bias[field_of(key)]) << (segment * size)
    return words

HELD_LOW = ("scan_en", "scan_mode")
CHANGED_UNIT = "u_seq."
CANDIDATES = 4
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbpq?|dllrq|dlhq|dlhr|dfrbp)_")


# Liberty: pin directions and output functions
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\"?(\w+)\"?\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        pins = {}
        functions = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\"?(\w+)\"?\)\s*\{", body):
            pin_name = pin.group(1)
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            pins[pin_name] = direction.group(1) if direction else "input"
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", chunk.split("\n    }")[0])
            if function and pins[pin_name] == "output":
                functions[pin_name] = function.group(1)
        for bus in re.finditer(r"\n\s*bus\s*\(\"?(\w+)\"?\)\s*\{", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 2000])
            pins[bus.group(1)] = direction.group(1) if direction else "input"
        cells[name] = {"pins": pins, "functions": functions}
    return cells


def compile_function(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", text)) - {"MASK"})
    code = compile(f"({text}) & MASK", expression, "eval")
    return names, code


# Verilog netlist: one flat module of cell instances
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = text[text.index("module"):text.index("endmodule")]
    ports = {}
    for direction, bus, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module):
        for name in names.split(","):
            name = name.strip()
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    token = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    for match in re.finditer(r"\n\s*([A-Za-z_]\w*)\s+" + token + r"\s*\((.*?)\);", module, flags=re.S):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("wire", "input", "output", "module"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^)]*?)\s*\)", body):
            pin_name, net = pin.group(1), pin.group(2).strip()
            if net.startswith("{"):
                bits = [item.strip() for item in net[1:-1].split(",")]
                for position, bit in enumerate(bits):
                    if bit:
                        pins[f"{pin_name}[{len(bits) - 1 - position}]"] = clean(bit)
            elif net:
                pins[pin_name] = clean(net)
        instances[name] = (master, pins)
    return ports, instances


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def verilog_name(name, ports):
    if name in ports or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def write_verilog(path, source, ports, instances, cells):
    """The patched netlist, with the header and ports of the source."""
    text = open(source).read()
    module = re.search(r"module\s+\w+\s*\(.*?\);", text, re.S).group(0)
    declarations = re.findall(r"^\s*(?:input|output)\b[^;]*;", text, re.M)
    nets = set()
    for master, pins in instances.values():
        nets.update(pins.values())
    with open(path, "w") as out:
        out.write("// Generated by scripts/eco_patch.py: the implemented netlist with the ECO patch\n")
        out.write(module + "\n")
        for line in declarations:
            out.write(line.strip() + "\n")
        for net in sorted(nets - set(ports)):
            out.write(f"  wire {verilog_name(net, ports)};\n")
        for name, (master, pins) in instances.items():
            buses = defaultdict(dict)
            plain = []
            for pin, net in pins.items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    buses[match.group(1)][int(match.group(2))] = net
                else:
                    plain.append((pin, net))
            items = [f".{pin}({verilog_name(net, ports)})" for pin, net in plain]
            for bus, bits in buses.items():
                width = max(bits) + 1
                joined = ", ".join(verilog_name(bits[i], ports) if i in bits else "1'b0" for i in range(width - 1, -1, -1))
                items.append(f".{bus}({{{joined}}})")
            out.write(f"  {master} {verilog_name(name, {})} ({', '.join(items)});\n")
        out.write("endmodule\n")


def register_key(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, cells, parsed=None):
        self.ports, self.instances = parsed if parsed else read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.macros = set()
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"eco_patch: FAIL, no Liberty cell {master} for {name}")
            if master.startswith("RM_"):
                self.macros.add(name)
            if SEQUENTIAL.match(master):
                self.registers[register_key(name)] = name
            for pin, net in pins.items():
                direction = cell["pins"].get(pin.split("[")[0], "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_cut(self, name):
        master = self.instances[name][0]
        return name in self.macros or SEQUENTIAL.match(master) or master == "sg13g2_slgcp_1"

    def simulate(self, cut_values):
        values = dict(cut_values)
        order = []
        state = {}

        def visit(net):
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in values:
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    values[current] = 0
                    continue
                instance = driver[0]
                if self.is_cut(instance):
                    values[current] = cut_values.get(current, 0)
                    continue
                master, pins = self.instances[instance]
                if expanded:
                    evaluate(instance, master, pins)
                    continue
                if state.get(instance) == "open":
                    raise SystemExit(f"eco_patch: FAIL, combinational loop through {instance}")
                state[instance] = "open"
                stack.append((current, True))
                for pin, input_net in pins.items():
                    if self.cells[master]["pins"].get(pin, "input") != "output" and input_net not in values:
                        stack.append((input_net, False))

        def evaluate(instance, master, pins):
            state[instance] = "done"
            for pin, function in self.cells[master]["functions"].items():
                if pin not in pins:
                    continue
                names, code = compiled(master, pin, function)
                scope = {"MASK": MASK}
                for input_name in names:
                    scope[input_name] = values.get(pins.get(input_name, ""), 0)
                values[pins[pin]] = eval(code, scope)
            order.append(instance)

        self.visit = visit
        self.values = values
        return visit


COMPILED = {}


def compiled(master, pin, function):
    key = (master, pin)
    if key not in COMPILED:
        COMPILED[key] = compile_function(function)
    return COMPILED[key]


def cut_nets(netlist, random_source):
    """Random words for ports, register outputs and macro outputs, by key."""
    keyed = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            keyed[("port", port)] = port
    for key, name in netlist.registers.items():
        master, pins = netlist.instances[name]
        for pin in ("Q", "Q_N"):
            if pin in pins:
                keyed[("register", key, pin)] = pins[pin]
    for name in netlist.macros:
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if netlist.cells[master]["pins"].get(pin.split("[")[0]) == "output":
                keyed[("macro", name, pin)] = net
    for name, (master, pins) in netlist.instances.items():
        if master == "sg13g2_slgcp_1" and "GCLK" in pins:
            keyed[("gate", name)] = pins["GCLK"]
    return keyed


class Cnf:
    """Clauses of gate netlists, with cut points shared by key."""

    def __init__(self, cells):
        self.cells = cells
        self.count = 0
        self.clauses = []
        self.shared = {}
        self.tables = {}

    def variable(self):
        self.count += 1
        return self.count

    def table(self, master, pin, function):
        key = (master, pin)
        if key not in self.tables:
            names, code = compile_function(function)
            rows = []
            for row in range(1 << len(names)):
                scope = {"MASK": 1}
                for position, name in enumerate(names):
                    scope[name] = (row >> position) & 1
                rows.append(eval(code, scope) & 1)
            self.tables[key] = (names, rows)
        return self.tables[key]

    def encode(self, netlist, keys, nets):
        """Variables of nets of a netlist, with their cones down to the cuts."""
        by_net = {net: key for key, net in keys.items()}
        variables = {}
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in variables:
                stack.pop()
                continue
            key = by_net.get(net)
            driver = netlist.driver.get(net)
            if key is not None or driver is None or netlist.is_cut(driver[0]):
                if key is None:
                    key = ("open", id(netlist), net)
                if key not in self.shared:
                    self.shared[key] = self.variable()
                    if key[0] == "port" and key[1] in HELD_LOW:
                        self.clauses.append([-self.shared[key]])
                variables[net] = self.shared[key]
                stack.pop()
                continue
            instance, out_pin = driver
            master, pins = netlist.instances[instance]
            names, rows = self.table(master, out_pin, self.cells[master]["functions"][out_pin])
            waiting = [pins[name] for name in names if pins.get(name) not in variables]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            output = self.variable()
            variables[net] = output
            inputs = [variables[pins[name]] for name in names]
            for row, result in enumerate(rows):
                clause = [-v if (row >> position) & 1 else v for position, v in enumerate(inputs)]
                clause.append(output if result else -output)
                self.clauses.append(clause)
        return variables

    def differ(self, pairs):
        """A clause that some pair of variables differs."""
        flags = []
        for a, b in pairs:
            flag = self.variable()
            self.clauses += [[-flag, a, b], [-flag, -a, -b]]
            flags.append(flag)
        self.clauses.append(flags)

    def solve(self, path):
        with open(path, "w") as out:
            out.write(f"p cnf {self.count} {len(self.clauses)}\n")
            for clause in self.clauses:
                out.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(["z3", "-dimacs", path], capture_output=True, text=True, timeout=1800)
        lines = result.stdout.split("\n")
        if lines[0].startswith("s UNSATISFIABLE"):
            return None
        if not lines[0].startswith("s SATISFIABLE"):
            raise SystemExit(f"eco_patch: FAIL, the solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
        model = set()
        for line in lines[1:]:
            if line.startswith("v "):
                model.update(int(item) for item in line[2:].split() if item != "0")
        return model


def read_trace(path, nets, clock="clk_vec"):
    """Values of nets just before each rising clock edge of a VCD."""
    names = {}
    widths = {}
    scope = []
    lines = open(path)
    for line in lines:
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var") and len(scope) == 2:
            parts = line.split()
            width, code, name = int(parts[2]), parts[3], parts[4].lstrip("\\")
            if width == 1:
                names.setdefault(code, []).append(name)
            else:
                widths[code] = (name, width)
        elif line.startswith("$enddefinitions"):
            break
    wanted = set(nets)
    bit_names = {}
    for code, (name, width) in widths.items():
        bit_names[code] = [f"{name}[{width - 1 - i}]" for i in range(width)]
    clock_codes = {code for code, items in names.items() if clock in items}
    current = {}
    pending = []
    words = defaultdict(int)
    edges = 0

    def close_block():
        nonlocal edges
        rose = any(code in clock_codes and bit == "1" and current.get(clock) == 0 for code, bit in pending)
        if rose and edges < WIDTH // 4:
            for net in wanted:
                if current.get(net):
                    words[net] |= 1 << edges
            edges += 1
        for code, bit in pending:
            if code in names:
                for name in names[code]:
                    current[name] = 1 if bit == "1" else 0
            else:
                for name, value_bit in zip(bit_names.get(code, []), bit.rjust(len(bit_names.get(code, [])), "0")):
                    current[name] = 1 if value_bit == "1" else 0
        pending.clear()

    for line in lines:
        if line.startswith("#"):
            close_block()
        elif line[:1] in "01xz" and len(line) > 1:
            pending.append((line[1:].strip(), line[0]))
        elif line[:1] == "b":
            bits, code = line[1:].split()
            pending.append((code, bits))
    close_block()
    return words, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--implemented", required=True)
    parser.add_argument("--resynthesized", required=True)
    parser.add_argument("--old-kept", required=True)
    parser.add_argument("--new-kept", required=True)
    parser.add_argument("--points", nargs="*", default=[])
    parser.add_argument("--trace", help="VCD of a run of the resynthesized netlist")
    parser.add_argument("--rebuild", nargs="*", default=[],
                        help="registers rebuilt whatever the simulation shows")
    parser.add_argument("--netlist", help="patched netlist to write")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    cells = {}
    for liberty in arguments.liberty:
        cells.update(read_liberty(liberty))
    old = Netlist(arguments.implemented, cells)
    new = Netlist(arguments.resynthesized, cells)
    old_kept = Netlist(arguments.old_kept, cells)
    new_kept = Netlist(arguments.new_kept, cells)
    report = open(arguments.report, "w")

    def say(text):
        print(f"eco_patch: {text}")
        report.write(text + "\n")

    def fail(text):
        say(f"FAIL, {text}")
        report.close()
        sys.exit(1)

    say(f"implemented {len(old.instances)} cells, {len(old.registers)} registers; "
        f"resynthesized {len(new.instances)} cells, {len(new.registers)} registers")

    # Same random words for the cut points of every netlist
    random.seed(SEED)
    keyed = {}
    for netlist in (old, new, old_kept, new_kept):
        keyed[id(netlist)] = cut_nets(netlist, random)
    every_key = set()
    for keys in keyed.values():
        every_key |= set(keys)
    words = random_words(sorted(every_key, key=str))
    if arguments.trace:
        new_keys = keyed[id(new)]
        traced, edges = read_trace(arguments.trace, set(new_keys.values()))
        low = (1 << edges) - 1
        for key in words:
            net = new_keys.get(key)
            words[key] = (words[key] & ~low) | (traced.get(net, 0) & low)
        say(f"patterns: {edges} clock edges of the trace and {WIDTH - edges} random ones")
    for key in words:
        if key[0] == "port" and key[1] in HELD_LOW:
            words[key] = 0
    # Derivation, then a proof of the patched register inputs against the
    # resynthesized ones. A counterexample becomes one more pattern, and the
    # patch is derived again.
    counterexamples = 0
    while True:
        for netlist in (old, new, old_kept, new_kept):
            netlist.simulate({net: words[key] for key, net in keyed[id(netlist)].items()})

        def value(netlist, net):
            netlist.visit(net)
            return netlist.values[net]

        def next_states(netlist):
            states = {}
            for key, name in netlist.registers.items():
                states[key] = value(netlist, netlist.instances[name][1]["D"])
            return states

        def observed(netlist):
            """Outputs, macro inputs and clock gate enables, by name."""
            items = {}
            for port, direction in netlist.ports.items():
                if direction == "output" and not port.startswith("scan_out"):
                    items[f"port {port}"] = value(netlist, port)
            for name in netlist.macros:
                master, pins = netlist.instances[name]
                for pin, net in pins.items():
                    if cells[master]["pins"].get(pin.split("[")[0]) != "output" and "BIST" not in pin:
                        items[f"macro {name}/{pin}"] = value(netlist, net)
            for name, (master, pins) in netlist.instances.items():
                if master == "sg13g2_slgcp_1":
                    items[f"clock gate {name}"] = value(netlist, pins["GATE"])
            return items

        new_states = next_states(new)
        old_states = next_states(old)
        added = sorted(set(new.registers) - set(old.registers))
        gone = sorted(set(old.registers) - set(new.registers))
        changed = sorted(key for key in new.registers if key in old.registers and new_states[key] != old_states[key])
        say(f"registers with a changed next state: {len(changed)}, added: {len(added)}")
        for key in added:
            say(f"  added {key}")
        if gone:
            fail("registers would be removed: " + ", ".join(gone))
        new_observed = observed(new)
        old_observed = observed(old)
        moved = [item for item, word in new_observed.items() if old_observed.get(item) != word]
        if moved:
            fail("outputs other than register inputs changed: " + ", ".join(moved[:10]))

        # Every implemented function, by its simulated value
        # Constants are left out, because scan_en and scan_mode read 0 here and
        # must never stand in for a tie. A net driven by logic is preferred to a
        # repair buffer's copy of it.
        def functions_of(netlist):
            for name, (master, pins) in netlist.instances.items():
                for pin, net in pins.items():
                    if cells[master]["pins"].get(pin.split("[")[0]) == "output":
                        netlist.visit(net)
            table = defaultdict(list)
            for preferred in (True, False):
                for net, word in netlist.values.items():
                    if word in (0, MASK) or not (net in netlist.driver or net in netlist.ports):
                        continue
                    driver = netlist.driver.get(net)
                    buffered = driver is not None and re.match(r"sg13g2_(buf|dlygate)", netlist.instances[driver[0]][0])
                    if preferred == (not buffered) and len(table[word]) < CANDIDATES:
                        table[word].append(net)
            return table

        # A net is reused only once the solver has proved it equal to the
        # one it stands for, since equal simulated values are no proof.
        proofs = {}
        cut_keys = {}

        def proven(left_netlist, left_net, right_netlist, right_net, invert=False):
            key = (id(left_netlist), left_net, id(right_netlist), right_net, invert)
            if key not in proofs:
                for netlist in (left_netlist, right_netlist):
                    if id(netlist) not in cut_keys:
                        cut_keys[id(netlist)] = cut_nets(netlist, random)
                cnf = Cnf(cells)
                left = cnf.encode(left_netlist, cut_keys[id(left_netlist)], [left_net])[left_net]
                right = cnf.encode(right_netlist, cut_keys[id(right_netlist)], [right_net])[right_net]
                cnf.differ([(left, -right if invert else right)])
                proofs[key] = cnf.solve(arguments.patch + ".cnf") is None
            return proofs[key]

        have = functions_of(old)
        reuse_from = [old]
        made = {}
        added_outputs = {new.instances[new.registers[key]][1]["Q"] for key in added}

        new_cells = []
        new_nets = []
        connections = []
        counter = [0]

        def fresh(kind):
            counter[0] += 1
            return f"eco1_{kind}_{counter[0]}"

        def add_cell(master, inputs, out_pin):
            cell = fresh("cell")
            output = fresh("net")
            new_cells.append((cell, master))
            new_nets.append(output)
            for pin, net in inputs.items():
                connections.append((cell, pin, net))
            connections.append((cell, out_pin, output))
            return output

        def realize(source, net):
            """An implemented net with the function of a net of source."""
            word = value(source, net)
            if word in (0, MASK):
                tie, pin = ("sg13g2_tielo", "L_LO") if word == 0 else ("sg13g2_tiehi", "L_HI")
                return add_cell(tie, {}, pin)
            if (id(source), net) in made:
                return made[(id(source), net)]
            for candidate in have.get(word, []):
                if proven(reuse_from[0], candidate, source, net):
                    return candidate
            inverse = ~word & MASK
            for candidate in have.get(inverse, []):
                if proven(reuse_from[0], candidate, source, net, invert=True):
                    output = add_cell("sg13g2_inv_1", {"A": candidate}, "Y")
                    made[(id(source), net)] = output
                    return output
            if net in source.ports:
                return net
            if source is new and net in added_outputs:
                return net
            instance, out_pin = source.driver[net]
            master, pins = source.instances[instance]
            if source.is_cut(instance):
                fail(f"{net} comes from {instance}, which the implementation lacks")
            inputs = {}
            for pin, input_net in pins.items():
                if cells[master]["pins"].get(pin, "input") != "output":
                    inputs[pin] = realize(source, input_net)
            output = add_cell(master, inputs, out_pin)
            made[(id(source), net)] = output
            return output

        # New registers' outputs are nets of their own
        for key in added:
            output = new.instances[new.registers[key]][1]["Q"]
            new_nets.append(output)

        # Rectification points
        moves = []
        for point in arguments.points:
            for net in sorted(n for n in old_kept.driver if n == point or n.startswith(point + "[")):
                if net not in new_kept.driver or net not in old_kept.driver:
                    fail(f"point {net} is not a net of both kept netlists")
                before = value(old_kept, net)
                after = value(new_kept, net)
                if before == after:
                    say(f"  point {net}: unchanged")
                    continue
                # Nets with the old function, or its inverse, hand over their loads
                inverse = ~before & MASK
                targets = {}
                for n, word in old.values.items():
                    if n not in old.driver or word not in (before, inverse):
                        continue
                    if proven(old, n, old_kept, net, invert=word == inverse):
                        targets[n] = word == inverse
                if not targets:
                    fail(f"point {net}: no implemented net carries its old function")
                replacement = realize(new_kept, net)
                inverted = None
                count = 0
                # A target driven by a buffer or inverter of another target
                # follows its root, so its tree and places stay as they are.
                roots = {}
                for target, is_inverse in targets.items():
                    instance = old.driver[target][0]
                    master, pins = old.instances[instance]
                    feeds = [n for p, n in pins.items() if cells[master]["pins"].get(p) != "output"]
                    if re.match(r"sg13g2_(buf|dlygate|inv)", master) and feeds and feeds[0] in targets:
                        continue
                    roots[target] = is_inverse
                for target, is_inverse in sorted(roots.items()):
                    if is_inverse and inverted is None:
                        inverted = add_cell("sg13g2_inv_1", {"A": replacement}, "Y")
                    for instance, pin in old.loads.get(target, []):
                        moves.append((instance, pin, target, inverted if is_inverse else replacement))
                        count += 1
                say(f"  point {net}: {len(targets)} implemented nets ({sum(targets.values())} inverted), "
                    f"{len(roots)} of them roots, {count} loads moved to {replacement}")

        # Patched netlist so far, and the registers that still differ
        def patched(extra_rewires):
            instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
            for cell, master in new_cells:
                instances[cell] = (master, {})
            for cell, pin, net in connections:
                instances[cell][1][pin] = net
            for instance, pin, before, after in moves + extra_rewires:
                instances[instance][1][pin] = after
            return instances

        def simulate_patched(instances):
            netlist = Netlist(None, cells, (old.ports, instances))
            netlist.simulate({net: words[key] for key, net in cut_nets(netlist, random).items()})
            return netlist

        stage = simulate_patched(patched([]))

        # Nets behind the moved loads now carry new functions, so the
        # functions to reuse are taken again from the patched netlist.
        have = functions_of(stage)
        reuse_from[0] = stage
        stage_states = next_states(stage)
        remaining = sorted(key for key in new.registers if key in stage.registers and (
            stage_states[key] != new_states[key]
            or any(key == name or key.startswith(name + "[") for name in arguments.rebuild)))
        say(f"registers still differing after the points: {len(remaining)}")
        for key in remaining:
            say(f"  rebuilt {key}")

        rewired = []
        for key in remaining:
            source = realize(new, new.instances[new.registers[key]][1]["D"])
            name = old.registers[key]
            if source != old.instances[name][1]["D"]:
                rewired.append((name, "D", old.instances[name][1]["D"], source))
        added_registers = []
        for key in added:
            name = new.registers[key]
            master, pins = new.instances[name]
            data = realize(new, pins["D"])
            reset = realize(new, pins["RESET_B"])
            added_registers.append((name, master, data, reset, pins["Q"]))

        # Gates whose outputs lose every load
        load_count = {net: len(loads) for net, loads in old.loads.items()}
        for instance, pin, before, after in moves + rewired:
            load_count[before] -= 1
        for cell, pin, net in connections:
            if net in load_count:
                load_count[net] += 1
        for name, master, data, reset, output in added_registers:
            for net in (data, reset):
                if net in load_count:
                    load_count[net] += 1
        swept = []
        pending = [net for net, count in load_count.items() if count == 0]
        while pending:
            net = pending.pop()
            driver = old.driver.get(net)
            if driver is None or net in old.ports:
                continue
            instance = driver[0]
            if old.is_cut(instance) or instance in swept:
                continue
            master, pins = old.instances[instance]
            outputs = [n for p, n in pins.items() if cells[master]["pins"].get(p) == "output"]
            if any(load_count.get(n, 0) > 0 for n in outputs):
                continue
            swept.append(instance)
            for pin, input_net in pins.items():
                if cells[master]["pins"].get(pin, "input") != "output":
                    load_count[input_net] -= 1
                    if load_count[input_net] == 0:
                        pending.append(input_net)

        # The whole patch, simulated against the resynthesized netlist
        instances = patched(rewired)
        for name, master, data, reset, output in added_registers:
            instances[name] = (master, {"D": data, "RESET_B": reset, "Q": output, "CLK": "clk_vec"})
        for instance in swept:
            del instances[instance]
        final = simulate_patched(instances)
        final_states = next_states(final)
        wrong = sorted(key for key in new.registers if final_states.get(key) != new_states[key])
        final_observed = observed(final)
        wrong += [item for item, word in new_observed.items() if final_observed.get(item) != word]
        if wrong:
            fail("the patched netlist still differs: " + ", ".join(wrong[:10]))
        say(f"patched netlist matches the resynthesized one at all {len(final_states)} registers "
            f"and {len(final_observed)} outputs, on {WIDTH} patterns")
        if arguments.netlist:
            write_verilog(arguments.netlist, arguments.implemented, old.ports, instances, cells)


        # Registers and macro inputs of the changed unit, and every register
        # whose input cone the patch touched, compared by the solver
        touched = set(new_nets)
        for instance, pin, before, after in moves + rewired:
            touched.add(after)
        checked = []
        final_keys = cut_nets(final, random)
        new_keys = keyed[id(new)]
        for key, name in sorted(new.registers.items()):
            final_data = final.instances[final.registers[key]][1]["D"]
            if key.startswith(CHANGED_UNIT) or final_data in touched:
                checked.append((final_data, new.instances[name][1]["D"]))
        for name in sorted(new.macros):
            if name.startswith(CHANGED_UNIT) or name.startswith(("u_lbuf", "u_lstate")):
                master, pins = new.instances[name]
                for pin, net in pins.items():
                    if cells[master]["pins"].get(pin.split("[")[0]) != "output" and "BIST" not in pin:
                        checked.append((final.instances[name][1][pin], net))
        cnf = Cnf(cells)
        left = cnf.encode(final, final_keys, [a for a, b in checked])
        right = cnf.encode(new, new_keys, [b for a, b in checked])
        cnf.differ([(left[a], right[b]) for a, b in checked])
        model = cnf.solve(arguments.patch + ".cnf")
        if model is None:
            say(f"proof: the patched netlist equals the resynthesized one at {len(checked)} register "
                f"and macro inputs, from equal register, port and macro outputs")
            break
        counterexamples += 1
        differing = [(a, b) for a, b in checked if (left[a] in model) != (right[b] in model)]
        say(f"counterexample {counterexamples} at " + ", ".join(f"{a}/{b}" for a, b in differing[:4]))
        opened = [key for key in cnf.shared if key[0] == "open"]
        if opened:
            say(f"  inputs the simulation does not drive: {opened[:6]}")
        if counterexamples > 40:
            fail("the patch still differs after 40 counterexamples")
        position = WIDTH - counterexamples
        for key in words:
            variable = cnf.shared.get(key)
            if variable is None:
                continue
            bit = 1 if variable in model else 0
            words[key] = (words[key] & ~(1 << position)) | (bit << position)
        say(f"counterexample {counterexamples}: derived again with it as one more pattern")
    usage = defaultdict(int)
    for cell, master in new_cells:
        usage[master] += 1
    say(f"cells to add: {len(new_cells)} gates and {len(added_registers)} registers")
    say("  " + ", ".join(f"{master} {count}" for master, count in sorted(usage.items())))
    say(f"pins reconnected: {len(moves) + len(rewired)}")
    say(f"cells swept: {len(swept)}")
    usage = defaultdict(int)
    for instance in swept:
        usage[old.instances[instance][0]] += 1
    say("  " + ", ".join(f"{master} {count}" for master, count in sorted(usage.items())))

    # Patch for the layout's ECO stage
    def braced(item):
        return "{" + str(item) + "}"

    with open(arguments.patch, "w") as patch:
        patch.write("# Generated by scripts/eco_patch.py; do not edit\n")
        patch.write("set eco_new_nets {\n")
        for net in new_nets:
            patch.write(f"  {braced(net)}\n")
        patch.write("}\nset eco_new_cells {\n")
        for cell, master in new_cells:
            patch.write(f"  {{{braced(cell)} {master}}}\n")
        patch.write("}\nset eco_connections {\n")
        for cell, pin, net in connections:
            patch.write(f"  {{{braced(cell)} {pin} {braced(net)}}}\n")
        patch.write("}\nset eco_rewired {\n")
        for name, pin, before, after in moves + rewired:
            patch.write(f"  {{{braced(name)} {pin} {braced(before)} {braced(after)}}}\n")
        patch.write("}\nset eco_new_registers {\n")
        for name, master, data, reset, output in added_registers:
            patch.write(f"  {{{braced(name)} {master} {braced(data)} {braced(reset)} {braced(output)}}}\n")
        patch.write("}\nset eco_swept {\n")
        for instance in swept:
            patch.write(f"  {braced(instance)}\n")
        patch.write("}\n")
    report.close()


if __name__ == "__main__":
    main()
