#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^",)]*)"?\s*(?:,\s*"?([^",)]*)"?\s*)?\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
KEPT = {'direction', 'function', 'state_function', 'internal_node', 'clocked_on', 'next_state',
        'clear', 'preset', 'enable', 'data_in', 'clock_gating_integrated_cell',
        'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_clock_pin', 'clock_gate_out_pin'}


class LibertyError(Exception):
    pass


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_cells(path, wanted):
    """Return {cell: {'pins': {name: attrs}, 'ff': [...], 'latch': [...], 'attrs': {...}}}."""
    cells = {}
    stack = []
    cell = None
    with open_text(path) as lib:
        for line in lib:
            group = GROUP.match(line)
            target = None
            if group:
                kind, name, second = group.groups()
                depth = len(stack) + 1
                if kind == 'cell' and depth == 2:
                    cell = {'pins': {}, 'ff': [], 'latch': [], 'attrs': {}} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and depth == 3:
                    if kind == 'pin':
                        target = cell['pins'].setdefault(name, {})
                    elif kind in ('ff', 'latch'):
                        target = {'state': name, 'complement': second}
                        cell[kind].append(target)
                    elif kind in ('bus', 'bundle', 'statetable'):
                        target = cell['attrs'].setdefault(kind, {})
                stack.append(target)
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) in KEPT:
                    key, value = attribute.groups()
                    if len(stack) == 2:
                        cell['attrs'][key] = value.strip()
                    elif len(stack) == 3 and stack[-1] is not None:
                        stack[-1][key] = value.strip()
            for _ in range(line.count('}')):
                if not stack:
                    raise LibertyError(f'{path}: unbalanced braces')
                stack.pop()
                if len(stack) < 2:
                    cell = None
    if stack:
        raise LibertyError(f'{path}: {len(stack)} groups left open')
    return cells


# Translate Liberty expressions
# Precedence from high to low: postfix ', prefix !, ^, AND (* & or a space), OR (+ |).
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def tokens_of(text):
    position = 0
    result = []
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f'cannot read expression "{text}"')
        result.append(match.group(1))
        position = match.end()
    return result


def verilog_expression(text):
    items = tokens_of(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(~{primary()})'
        if token == '(':
            inner = disjunction()
            if take() != ')':
                raise LibertyError(f'unbalanced parentheses in "{text}"')
            value = f'({inner})'
        elif token in ('0', '1'):
            value = f"1'b{token}"
        elif token is not None and re.match(r'[A-Za-z_]', token):
            value = token
        else:
            raise LibertyError(f'unexpected "{token}" in "{text}"')
        while peek() == "'":
            take()
            value = f'(~{value})'
        return value

    def exclusive():
        value = primary()
        while peek() == '^':
            take()
            value = f'({value} ^ {primary()})'
        return value

    def conjunction():
        value = exclusive()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')', '^', "'")):
            if peek() in ('*', '&'):
                take()
            value = f'({value} & {exclusive()})'
        return value

    def disjunction():
        value = conjunction()
        while peek() in ('+', '|'):
            take()
            value = f'({value} | {conjunction()})'
        return value

    result = disjunction()
    if position != len(items):
        raise LibertyError(f'trailing text in "{text}"')
    return result


def clock_edge(text):
    expression = text.replace(' ', '')
    if re.fullmatch(r'[A-Za-z_]\w*', expression):
        return f'posedge {expression}'
    match = re.fullmatch(r"!([A-Za-z_]\w*)|([A-Za-z_]\w*)'", expression)
    if match:
        return f'negedge {match.group(1) or match.group(2)}'
    raise LibertyError(f'clock "{text}" is not a single pin')


def write_model(name, cell):
    """Return the text of one module. Flops update with nonblocking assignments, so that a
    zero-delay clock tree, gated or not, cannot let a register see its neighbour's new value."""
    pins = cell['pins']
    inputs = sorted(p for p, a in pins.items() if a.get('direction') == 'input')
    outputs = sorted(p for p, a in pins.items() if a.get('direction') == 'output')
    if 'bus' in cell['attrs'] or 'bundle' in cell['attrs']:
        raise LibertyError(f'{name}: bus pins are not modelled')
    lines = [f'module {name} ({", ".join(outputs + inputs)});']
    lines += [f'  output {p};' for p in outputs]
    lines += [f'  input {p};' for p in inputs]

    for ff in cell['ff']:
        if ff.get('clear') or ff.get('preset'):
            raise LibertyError(f'{name}: flops with clear or preset are not modelled')
        state, complement = ff['state'], ff['complement']
        lines.append(f'  reg {state};')
        lines.append(f'  always @({clock_edge(ff["clocked_on"])}) '
                     f'{state} <= {verilog_expression(ff["next_state"])};')
        if complement:
            lines.append(f'  wire {complement} = ~{state};')
    for latch in cell['latch']:
        state, complement = latch['state'], latch['complement']
        lines.append(f'  reg {state};')
        lines.append(f'  always @(*) if ({verilog_expression(latch["enable"])}) '
                     f'{state} <= {verilog_expression(latch["data_in"])};')
        if complement:
            lines.append(f'  wire {complement} = ~{state};')

    gating = cell['attrs'].get('clock_gating_integrated_cell')
    if gating:
        if gating != 'latch_posedge_precontrol':
            raise LibertyError(f'{name}: clock gate style {gating} is not modelled')
        role = {a: p for p, attrs in pins.items() for a in attrs if a.startswith('clock_gate_')}
        clock = role['clock_gate_clock_pin']
        control = role['clock_gate_enable_pin']
        if 'clock_gate_test_pin' in role:
            control = f'{control} | {role["clock_gate_test_pin"]}'
        lines.append('  reg enable_latch;')
        lines.append(f'  always @(*) if (!{clock}) enable_latch = {control};')
        lines.append(f'  assign {role["clock_gate_out_pin"]} = {clock} & enable_latch;')
        outputs = [p for p in outputs if p != role['clock_gate_out_pin']]

    for pin in outputs:
        function = pins[pin].get('function')
        if function is None:
            raise LibertyError(f'{name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {verilog_expression(function)};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def masters_in(netlist):
    instance = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(')
    masters = set()
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
                masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description='Write Verilog models of the cells that a netlist uses.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--skip', nargs='*', default=[], help='cells modelled elsewhere (macros)')
    parser.add_argument('--out', required=True)
    parser.add_argument('libs', nargs='+')
    options = parser.parse_args()

    wanted = masters_in(options.netlist) - {'bfa'} - set(options.skip)
    print(f'models: the netlist uses {len(wanted)} cells')
    cells = {}
    try:
        for lib in options.libs:
            found = read_cells(lib, wanted)
            cells.update(found)
            print(f'models: {len(found):4d} cells from {lib.rsplit("/", 1)[-1]}')
        missing = sorted(wanted - cells.keys())
        if missing:
            raise LibertyError(f'no Liberty for {", ".join(missing)}')
        with open(options.out, 'w') as out:
            out.write('// Cell models from Liberty\n\n')
            for name in sorted(cells):
                out.write(write_model(name, cells[name]) + '\n')
    except LibertyError as error:
        print(f'models: {error}', file=sys.stderr)
        return 1
    print(f'models: wrote {len(cells)} modules to {options.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
