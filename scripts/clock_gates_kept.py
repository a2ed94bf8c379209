#!/usr/bin/env python3
"""Clock gates of one netlist kept in another, with the registers behind each."""

import argparse
import re
import sys
from collections import defaultdict

GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.lstrip("\\").strip()] = (cell, pins)
    if not cells:
        raise SystemExit(f"clock_gates_kept: FAIL, no cells read from {path}")
    return cells


def gates_and_registers(cells):
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    gates = {}
    for name, (cell, pins) in cells.items():
        if not GATE_CELL.match(cell):
            continue
        registers = 0
        nets = [pins.get("GCLK", "")]
        seen = set()
        while nets:
            net = nets.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            for load, pin in loads[net]:
                load_cell, load_pins = cells[load]
                if BUFFER_CELL.match(load_cell) and pin == "A":
                    nets.append(load_pins.get("X", load_pins.get("Y", "")))
                elif pin == "CLK":
                    registers += 1
        gates[name] = registers
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    before = gates_and_registers(read_netlist(args.before))
    after = gates_and_registers(read_netlist(args.after))
    print(f"clock_gates_kept: {len(before)} gates with {sum(before.values())} registers in {args.before}")
    print(f"clock_gates_kept: {len(after)} gates with {sum(after.values())} registers in {args.after}")

    problems = []
    for name, registers in sorted(before.items()):
        if name not in after:
            problems.append(f"{name} is gone")
        elif after[name] != registers:
            problems.append(f"{name} clocks {after[name]} registers, against {registers}")
    if not before:
        problems.append("no clock gate in the earlier netlist")
    for problem in problems:
        print(f"clock_gates_kept:   {problem}")
    if problems:
        print(f"clock_gates_kept: FAIL, {len(problems)} gates lost or changed")
        return 1
    print("clock_gates_kept: PASS, every gate kept with the same registers behind it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
