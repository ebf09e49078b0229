#!/usr/bin/env python3
# Swap two scan links in a netlist copy

import argparse
import re
import sys


def register_at(record, chain, position):
    """Return the netlist name of the register at a position (from 0) of a chain."""
    index = 0
    with open(record) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 2 and int(fields[0]) == chain:
                if index == position:
                    return re.sub(r'\\([\[\]])', r'\1', fields[1])
                index += 1
    raise SystemExit(f'swap: chain {chain} has no register at position {position}')


def scan_input(lines, name):
    """Return the line number and match of the SI connection of a register."""
    escaped = '\\' + name + ' '
    for number, line in enumerate(lines):
        if escaped in line or re.search(r'\s' + re.escape(name) + r'\s*\(', line):
            for offset in range(number, min(number + 16, len(lines))):
                match = re.search(r'\.SI\(([^)]*)\)', lines[offset])
                if match:
                    return offset, match
                if lines[offset].rstrip().endswith(');'):
                    break
            raise SystemExit(f'swap: {name} has no SI pin in the netlist')
    raise SystemExit(f'swap: {name} is not in the netlist')


def main():
    parser = argparse.ArgumentParser(description='Swap the scan inputs of two registers.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='stitching record, one "chain register" a line')
    parser.add_argument('--first', required=True, help='CHAIN:POSITION')
    parser.add_argument('--second', required=True, help='CHAIN:POSITION')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    with open(options.netlist) as text:
        lines = text.readlines()
    links = []
    for place in (options.first, options.second):
        chain, position = (int(part) for part in place.split(':'))
        name = register_at(options.chains, chain, position)
        number, match = scan_input(lines, name)
        links.append((number, match))
        print(f'swap: chain {chain} position {position} is {name}, SI from {match.group(1)}')

    # Exchange the two nets in place
    (first_line, first), (second_line, second) = links
    if first.group(1) == second.group(1):
        raise SystemExit('swap: both registers take the same net, nothing would change')
    lines[first_line] = lines[first_line][:first.start(1)] + second.group(1) + lines[first_line][first.end(1):]
    lines[second_line] = lines[second_line][:second.start(1)] + first.group(1) + lines[second_line][second.end(1):]
    with open(options.out, 'w') as out:
        out.writelines(lines)
    print(f'swap: wrote {options.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
