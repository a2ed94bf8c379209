#!/usr/bin/env python3
"""Cells and nets that differ between two DEFs of one block.

usage: layout_changes.py START_DEF FINAL_DEF [--expect NET...]

Prints the cells added, removed and moved (placement, orientation or master),
and the nets whose pins or routing changed. With --expect it fails when a
net outside the list was routed again or rewired.
"""

import argparse
import re
import sys


def sections(path):
    components = {}
    nets = {}
    section = None
    current = None
    for line in open(path):
        if section is None:
            match = re.match(r"(COMPONENTS|NETS|SPECIALNETS)\s+\d+", line)
            if match:
                section = match.group(1)
            continue
        if line.startswith("END " + section):
            section = None
            continue
        stripped = line.strip()
        if section == "COMPONENTS":
            if stripped.startswith("-"):
                fields = stripped.split()
                components[fields[1].replace("\\", "")] = " ".join(fields[2:])
            continue
        if stripped.startswith("- "):
            name = stripped.split()[1].replace("\\", "")
            current = []
            nets[(section, name)] = current
        if current is not None:
            current.append(stripped)
        if stripped.endswith(";"):
            current = None
    return components, nets


def split_net(lines):
    text = " ".join(lines)
    pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))
    routing = text[text.find("+"):] if "+" in text else ""
    return pins, routing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--expect", nargs="*")
    arguments = parser.parse_args()

    start_cells, start_nets = sections(arguments.start)
    final_cells, final_nets = sections(arguments.final)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    moved = sorted(name for name in set(start_cells) & set(final_cells) if start_cells[name] != final_cells[name])
    rewired = []
    rerouted = []
    for key in sorted(set(start_nets) | set(final_nets)):
        if key not in start_nets or key not in final_nets:
            rewired.append(key[1])
            rerouted.append(key[1])
            continue
        start_pins, start_routing = split_net(start_nets[key])
        final_pins, final_routing = split_net(final_nets[key])
        if start_pins != final_pins:
            rewired.append(key[1])
        if start_routing != final_routing:
            rerouted.append(key[1])

    def listed(names):
        return ", ".join(names[:20]) + (f" and {len(names) - 20} more" if len(names) > 20 else "")

    print(f"layout_changes: cells added {len(added)}, removed {len(removed)}, moved {len(moved)}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved)):
        if names:
            print(f"layout_changes:   {label}: {listed(names)}")
    print(f"layout_changes: nets rewired {len(rewired)}: {listed(rewired)}")
    print(f"layout_changes: nets routed again {len(rerouted)}: {listed(rerouted)}")
    if arguments.expect is not None:
        others = sorted(set(rewired + rerouted) - set(arguments.expect))
        if others or added or removed or moved:
            print(f"layout_changes: FAIL, {len(others)} other nets and {len(added) + len(removed) + len(moved)} cells changed"
                  + (f": {listed(others)}" if others else ""))
            sys.exit(1)
        print("layout_changes: PASS, only the nets of the patch changed")


if __name__ == "__main__":
    main()
