#!/usr/bin/env python3
# SLVT share of a layout

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}
CELL = re.compile(r'^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$')
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def masters_of_def(path):
    """Return the master of every component, and the count that the section declares."""
    masters = []
    declared = None
    inside = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not inside:
                if fields[:1] == ['COMPONENTS']:
                    if len(fields) != 3 or not fields[1].isdigit():
                        raise ValueError(f'line {number}: cannot read "{line.strip()}"')
                    declared = int(fields[1])
                    inside = True
                continue
            if fields[:2] == ['END', 'COMPONENTS']:
                return masters, declared
            if fields[:1] == ['-']:
                if len(fields) < 3:
                    raise ValueError(f'line {number}: component without a master')
                masters.append(fields[2])
    raise ValueError('no complete COMPONENTS section')


def main():
    parser = argparse.ArgumentParser(description='Count standard cells by threshold flavour.')
    parser.add_argument('def_file')
    parser.add_argument('--max-share', type=float, required=True, help='highest SLVT share in percent')
    options = parser.parse_args()

    print(f'slvt: reading {options.def_file}')
    try:
        masters, declared = masters_of_def(options.def_file)
    except (OSError, ValueError) as error:
        print(f'slvt: {error}')
        print('SLVT FAIL: the layout could not be read')
        return 1
    if len(masters) != declared:
        print(f'slvt: {len(masters)} components read, {declared} declared')
        print('SLVT FAIL: the component section is incomplete')
        return 1

    # Count the cells by flavour
    flavours = Counter()
    physical = 0
    others = Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            flavours[FLAVOURS[match.group(2)]] += 1
    cells = sum(flavours.values())
    print(f'slvt: {declared} components, {physical} tap, filler and decap cells left out')
    for master, count in sorted(others.items()):
        print(f'slvt: {count} {master} left out, not a standard cell')
    if cells == 0:
        print('SLVT FAIL: no standard cells found')
        return 1

    print(f'slvt: {"flavour":8s} {"cells":>7s} {"share":>7s}')
    for flavour in FLAVOURS.values():
        print(f'slvt: {flavour:8s} {flavours[flavour]:7d} {100.0 * flavours[flavour] / cells:6.1f}%')
    print(f'slvt: {"total":8s} {cells:7d}')

    share = 100.0 * flavours['SLVT'] / cells
    if share > options.max_share:
        print(f'SLVT FAIL: SLVT share {share:.1f}% is over the limit of {options.max_share:g}%')
        return 1
    print(f'SLVT PASS: SLVT share {share:.1f}% is within the limit of {options.max_share:g}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())
