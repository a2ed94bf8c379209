#!/usr/bin/env python3
"""Cells of routed netlists by their role, from instance names and masters."""
import argparse
import collections
import re
import sys

ROLES = [
    ('registers', lambda name, cell: cell.startswith('sg13g2_sdfrbp') and not name.startswith('spare_')),
    ('clock gates', lambda name, cell: cell.startswith('sg13g2_slgcp')),
    ('clock tree buffers', lambda name, cell: name.startswith(('clkbuf', 'clkload'))),
    ('late read clock buffers', lambda name, cell: name.startswith('late_read_buffer')),
    ('spare cells and their ties', lambda name, cell: name.startswith('spare_')),
    ('hold buffers', lambda name, cell: name.startswith('hold')),
    ('repair buffers', lambda name, cell: re.match(r'(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|remap)\d', name)),
    ('scan enable tree', lambda name, cell: name.startswith('scan_en_buffer')),
    ('port buffers', lambda name, cell: re.match(r'(input|output)\d|port_buffer', name)),
    ('functional ECO cells', lambda name, cell: name.startswith('eco')),
    ('other logic', lambda name, cell: True),
]


def census(path):
    counts = collections.Counter()
    pattern = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(', re.M)
    for match in pattern.finditer(open(path).read()):
        cell, name = match.group(1), match.group(2).lstrip('\\')
        for role, test in ROLES:
            if test(name, cell):
                counts[role] += 1
                break
    if not counts:
        sys.exit(f'cell_census: no cells read from {path}')
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlists', nargs='+', help='LABEL=NETLIST')
    args = parser.parse_args()
    columns = []
    for item in args.netlists:
        label, _, path = item.partition('=')
        columns.append((label, census(path)))
    width = max(len(role) for role, _ in ROLES) + 2
    print('role'.ljust(width) + ''.join(label.rjust(12) for label, _ in columns))
    for role, _ in ROLES:
        print(role.ljust(width) + ''.join(str(counts[role]).rjust(12) for _, counts in columns))
    print('total'.ljust(width) + ''.join(str(sum(counts.values())).rjust(12) for _, counts in columns))


if __name__ == '__main__':
    main()
