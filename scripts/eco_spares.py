#!/usr/bin/env python3
"""Metal-only ECO patch: rewiring, and spare cells where rewiring is not enough.

usage: eco_spares.py --implemented V --layout DEF --resynthesized V --old-kept V
                     --new-kept V --points NAME... --patch TCL --report TXT
                     --netlist V --liberty LIB...

The change is made at its rectification points, RTL signals kept as nets in
a synthesis of the old and of the patched RTL. Each implemented net that
carries a point's old function, or its inverse, hands its loads to an
implemented net with the new function of the same polarity, which the
solver has to prove. Where only the inverse exists, a spare inverter makes
it, and where neither exists, the new function is built from the gates of
the patched RTL's synthesis, each on a free spare cell of its type near the
cells it joins. A gate type that no spare offers, or more gates of a type
than the free spares hold, stops the derivation.

A point's change is often too rare for random values to show (a stack that
spills with the stream empty, say), so the solver first finds values of the
register, port and macro outputs that make the old and new functions differ,
and these lead the simulation patterns.
"""

import argparse
import math
import random
import re
import sys
from collections import defaultdict

import eco_patch
from eco_patch import MASK, WIDTH, HELD_LOW, Cnf, Netlist, cut_nets, random_words

SEED = 20261221
SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
LEAD_PATTERNS = 64


def read_places(path):
    """Instance origins from the COMPONENTS section of a DEF, in DEF units."""
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(3)), int(match.group(4)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--implemented", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the implemented layout")
    parser.add_argument("--resynthesized", required=True)
    parser.add_argument("--old-kept", required=True)
    parser.add_argument("--new-kept", required=True)
    parser.add_argument("--points", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    report = open(arguments.report, "w")

    def say(text):
        print(f"eco_spares: {text}")
        report.write(text + "\n")

    def fail(text):
        say(f"FAIL, {text}")
        report.close()
        sys.exit(1)

    cells = {}
    for liberty in arguments.liberty:
        cells.update(eco_patch.read_liberty(liberty))

    # The design without its spares, which have no function until used
    ports, every_instance = eco_patch.read_netlist(arguments.implemented)
    spares = {name: item for name, item in every_instance.items() if SPARE.match(name)}
    design_instances = {name: item for name, item in every_instance.items() if name not in spares}
    old = Netlist(None, cells, (ports, design_instances))
    new = Netlist(arguments.resynthesized, cells)
    old_kept = Netlist(arguments.old_kept, cells)
    new_kept = Netlist(arguments.new_kept, cells)
    places = read_places(arguments.layout)
    free = defaultdict(list)
    for name, (master, pins) in spares.items():
        if not master.startswith("sg13g2_tie"):
            free[master].append(name)
    say(f"implemented {len(old.instances)} cells and {len(spares)} spare and tie cells; "
        f"resynthesized {len(new.instances)} cells")

    random.seed(SEED)
    keyed = {id(netlist): cut_nets(netlist, random) for netlist in (old, new, old_kept, new_kept)}
    every_key = set()
    for keys in keyed.values():
        every_key |= set(keys)
    words = random_words(sorted(every_key, key=str))

    # Leading patterns, from the solver: the old and the new function of
    # each point differ, or each takes either value.
    point_nets = []
    for point in arguments.points:
        nets = sorted(n for n in old_kept.driver if n == point or n.startswith(point + "["))
        if not nets:
            fail(f"point {point} is no net of the kept netlist of the old RTL")
        for net in nets:
            if net not in new_kept.driver:
                fail(f"point {net} is no net of the kept netlist of the patched RTL")
            point_nets.append(net)
    position = 0
    for net in point_nets:
        cnf = Cnf(cells)
        before = cnf.encode(old_kept, keyed[id(old_kept)], [net])[net]
        after = cnf.encode(new_kept, keyed[id(new_kept)], [net])[net]
        clauses = list(cnf.clauses)
        support = sorted(cnf.shared.values())
        flag = cnf.variable()
        differ = [[-flag, before, after], [-flag, -before, -after], [flag]]
        found = 0
        for goal in (differ, [[before]], [[-before]], [[after]], [[-after]]):
            for attempt in range(LEAD_PATTERNS):
                fixed = random.sample(support, len(support) * random.choice((1, 3, 5)) // 10)
                cnf.clauses = clauses + goal + [[v if random.getrandbits(1) else -v] for v in fixed]
                model = cnf.solve(arguments.patch + ".cnf")
                if model is None:
                    continue
                for key, variable in cnf.shared.items():
                    bit = 1 if variable in model else 0
                    words[key] = (words[key] & ~(1 << position)) | (bit << position)
                position += 1
                found += goal is differ
        cnf.clauses = clauses + differ
        if found == 0 and cnf.solve(arguments.patch + ".cnf") is None:
            say(f"point {net}: the patched RTL leaves its function as it was")
        else:
            say(f"point {net}: {found} patterns where its old and new functions differ")
    for key in words:
        if key[0] == "port" and key[1] in HELD_LOW:
            words[key] = 0
    say(f"patterns: {position} from the solver and {WIDTH - position} random ones")

    for netlist in (old, new, old_kept, new_kept):
        netlist.simulate({net: words[key] for key, net in keyed[id(netlist)].items()})

    def value(netlist, net):
        netlist.visit(net)
        return netlist.values[net]

    for net in list(old.driver):
        value(old, net)
    by_word = defaultdict(list)
    for net, word in old.values.items():
        if net in old.driver and not old.is_cut(old.driver[net][0]):
            by_word[word].append(net)

    proofs = {}

    def proven(left, left_net, right, right_net, invert=False):
        key = (id(left), left_net, id(right), right_net, invert)
        if key not in proofs:
            cnf = Cnf(cells)
            a = cnf.encode(left, keyed[id(left)], [left_net])[left_net]
            b = cnf.encode(right, keyed[id(right)], [right_net])[right_net]
            cnf.differ([(a, -b if invert else b)])
            proofs[key] = cnf.solve(arguments.patch + ".cnf") is None
        return proofs[key]

    def fanout_cone(nets):
        cone = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in cone:
                continue
            cone.add(net)
            for instance, pin in old.loads.get(net, []):
                if old.is_cut(instance):
                    continue
                master, pins = old.instances[instance]
                for out_pin, out_net in pins.items():
                    if cells[master]["pins"].get(out_pin) == "output":
                        pending.append(out_net)
        return cone

    def centre(names):
        points = [places[name] for name in names if name in places]
        if not points:
            return None
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    def distance(a, b):
        return math.inf if a is None or b is None else abs(a[0] - b[0]) + abs(a[1] - b[1])

    rewired = []
    used = []
    new_nets = []
    touched = set()

    def take_spare(master, near):
        if not free.get(master):
            fail(f"the change needs a {master}, and no free spare cell is one")
        best = min(free[master], key=lambda name: distance(places.get(name), near))
        free[master].remove(best)
        return best

    def spare_gate(master, inputs, near):
        """A spare cell of the master, its inputs moved off the tie nets."""
        name = take_spare(master, near)
        output = f"{arguments.prefix}_{name}"
        connections = {}
        for pin, direction in cells[master]["pins"].items():
            if direction == "output":
                connections[pin] = output
            else:
                connections[pin] = inputs[pin]
        used.append((name, master, connections))
        new_nets.append(output)
        return output

    def realize(source, net, near):
        """An implemented net with the function of a net of source."""
        word = value(source, net)
        for candidate in by_word.get(word, []):
            if candidate not in forbidden and proven(old, candidate, source, net):
                return candidate
        for candidate in by_word.get(~word & MASK, []):
            if candidate not in forbidden and proven(old, candidate, source, net, invert=True):
                return spare_gate("sg13g2_inv_1", {"A": candidate}, near)
        if net in source.ports:
            return net
        instance, out_pin = source.driver[net]
        master, pins = source.instances[instance]
        if source.is_cut(instance):
            fail(f"{net} comes from {instance}, which the implementation lacks")
        inputs = {}
        for pin, input_net in pins.items():
            if cells[master]["pins"].get(pin, "input") != "output":
                inputs[pin] = realize(source, input_net, near)
        return spare_gate(master, inputs, near)

    for net in point_nets:
        before = value(old_kept, net)
        after = value(new_kept, net)
        if before == after:
            continue

        # Implemented nets with the old function or its inverse; one driven
        # by a buffer or inverter of another follows its root.
        targets = {}
        for candidate in by_word.get(before, []) + by_word.get(~before & MASK, []):
            is_inverse = old.values[candidate] != before
            if proven(old, candidate, old_kept, net, invert=is_inverse):
                targets[candidate] = is_inverse
        if not targets:
            fail(f"point {net}: no implemented net carries its old function")
        roots = {}
        for target, is_inverse in targets.items():
            instance = old.driver[target][0]
            master, pins = old.instances[instance]
            feeds = [n for p, n in pins.items() if cells[master]["pins"].get(p) != "output"]
            if re.match(r"sg13g2_(buf|dlygate|inv)", master) and feeds and feeds[0] in targets:
                continue
            roots[target] = is_inverse
        forbidden = fanout_cone(roots)

        for target, is_inverse in sorted(roots.items()):
            loads = old.loads.get(target, [])
            near = centre([instance for instance, pin in loads])
            wanted = ~after & MASK if is_inverse else after
            choices = [candidate for candidate in by_word.get(wanted, [])
                       if candidate not in forbidden and proven(old, candidate, new_kept, net, invert=is_inverse)]
            if choices:
                replacement = min(choices, key=lambda n: distance(places.get(old.driver[n][0]), near))
                how = f"rewired to {replacement}, driven by {old.driver[replacement][0]}"
            else:
                made = realize(new_kept, net, near)
                replacement = spare_gate("sg13g2_inv_1", {"A": made}, near) if is_inverse else made
                how = f"rewired to {replacement}, built on spare cells"
            for instance, pin in loads:
                rewired.append((instance, pin, target, replacement))
            touched.update((target, replacement))
            say(f"point {net}: {target} ({'inverse' if is_inverse else 'same polarity'}, driven by "
                f"{old.driver[target][0]}) {how}; {len(loads)} loads moved")
        say(f"point {net}: {len(targets)} implemented nets carry the old function, {len(roots)} of them roots")

    # Patched netlist: every cell of the layout, the used spares on their
    # new nets and the moved loads
    instances = {name: (master, dict(pins)) for name, (master, pins) in every_instance.items()}
    for instance, pin, before, after in rewired:
        instances[instance][1][pin] = after
    for name, master, connections in used:
        for pin, net in instances[name][1].items():
            touched.add(net)
        instances[name] = (master, dict(connections))
        touched.update(connections.values())

    # Simulation of the whole patched design against the resynthesized one
    patched = Netlist(None, cells, (ports, {n: item for n, item in instances.items()
                                           if n not in spares or any(n == u[0] for u in used)}))
    patched_keys = cut_nets(patched, random)
    keyed[id(patched)] = patched_keys
    patched.simulate({net: words[key] for key, net in patched_keys.items()})

    def next_states(netlist):
        return {key: value(netlist, netlist.instances[name][1]["D"]) for key, name in netlist.registers.items()}

    def observed(netlist):
        items = {}
        for port, direction in netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                items[f"port {port}"] = port
        for name in netlist.macros:
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                if cells[master]["pins"].get(pin.split("[")[0]) != "output" and "BIST" not in pin:
                    items[f"macro {name}/{pin}"] = net
        for name, (master, pins) in netlist.instances.items():
            if master == "sg13g2_slgcp_1":
                items[f"clock gate {name}"] = pins["GATE"]
        for key, name in netlist.registers.items():
            items[f"register {key}"] = netlist.instances[name][1]["D"]
        return items

    patched_items = observed(patched)
    new_items = observed(new)
    missing = sorted(set(new_items) - set(patched_items))
    if missing:
        fail("the resynthesized netlist has items that the layout lacks: " + ", ".join(missing[:8]))
    wrong = [item for item in sorted(new_items)
             if value(patched, patched_items[item]) != value(new, new_items[item])]
    if wrong:
        fail(f"the patched netlist differs from the resynthesized one at {len(wrong)} items: " + ", ".join(wrong[:8]))
    say(f"patched netlist matches the resynthesized one at all {len(new_items)} register inputs, "
        f"outputs, macro inputs and clock gate enables, on {WIDTH} patterns")

    # Proof at every item that the change reaches
    reached = set()
    pending = list(touched)
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in patched.loads.get(net, []):
            if patched.is_cut(instance):
                continue
            master, pins = patched.instances[instance]
            pending += [n for p, n in pins.items() if cells[master]["pins"].get(p) == "output"]
    checked = []
    for item in sorted(new_items):
        net = patched_items[item]
        cone = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in cone:
                continue
            cone.add(current)
            driver = patched.driver.get(current)
            if driver and not patched.is_cut(driver[0]):
                master, pins = patched.instances[driver[0]]
                stack += [n for p, n in pins.items() if cells[master]["pins"].get(p) != "output"]
        if cone & reached:
            checked.append((net, new_items[item], item))
    cnf = Cnf(cells)
    left = cnf.encode(patched, patched_keys, [a for a, b, item in checked])
    right = cnf.encode(new, keyed[id(new)], [b for a, b, item in checked])
    cnf.differ([(left[a], right[b]) for a, b, item in checked])
    model = cnf.solve(arguments.patch + ".cnf")
    if model is not None:
        differing = [item for a, b, item in checked if (left[a] in model) != (right[b] in model)]
        fail("the solver finds the patched netlist different at " + ", ".join(differing[:8]))
    say(f"proof: the patched netlist equals the resynthesized one at the {len(checked)} items that the change "
        f"reaches ({', '.join(item for a, b, item in checked[:6])}{', ...' if len(checked) > 6 else ''})")

    say(f"cells added: 0; cells removed: 0; spare cells used: {len(used)}")
    for name, master, connections in used:
        say(f"  {name} ({master}): " + ", ".join(f"{pin} {net}" for pin, net in sorted(connections.items())))
    say(f"pins reconnected: {len(rewired)}")
    for instance, pin, before, after in rewired:
        say(f"  {instance}/{pin}: {before} -> {after}")
    say(f"nets to route again: {len(touched)} ({', '.join(sorted(touched))})")
    unloaded = [net for net in sorted(touched) if net in old.driver
                and not any(net in pins.values() for name, (master, pins) in instances.items()
                            if name != old.driver[net][0])]
    for net in unloaded:
        say(f"  {net} keeps its driver {old.driver[net][0]} and loses every load")

    eco_patch.write_verilog(arguments.netlist, arguments.implemented, ports, instances, cells)

    def braced(item):
        return "{" + str(item) + "}"

    with open(arguments.patch, "w") as patch:
        patch.write("# Generated by scripts/eco_spares.py; do not edit\n")
        patch.write("set eco_new_nets {\n")
        for net in new_nets:
            patch.write(f"  {braced(net)}\n")
        patch.write("}\nset eco_spares {\n")
        for name, master, connections in used:
            items = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(connections.items()))
            patch.write(f"  {{{braced(name)} {master} {{{items}}}}}\n")
        patch.write("}\nset eco_rewired {\n")
        for instance, pin, before, after in rewired:
            patch.write(f"  {{{braced(instance)} {pin} {braced(before)} {braced(after)}}}\n")
        patch.write("}\nset eco_touched {\n")
        for net in sorted(touched):
            patch.write(f"  {braced(net)}\n")
        patch.write("}\n")
    report.close()


if __name__ == "__main__":
    main()
