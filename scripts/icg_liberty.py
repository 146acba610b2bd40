#!/usr/bin/env python3
"""A copy of a Liberty file whose clock gates pass the rising edge in OpenSTA while SE is held high.

The kit's ICG output has an unconditional CLK to GCLK arc beside two conditional fall arcs.
OpenSTA takes the unconditional arc for the default of the conditional ones and drops it while
one of their conditions holds, as one does in scan shift, so the registers behind the gate go
untimed. The copy leaves out each condition that holds with SE high and ENA low.
"""
import gzip
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
WHEN = re.compile(r'^\s*when\s*:\s*"([^"]*)"\s*;\s*$')


def holds_in_shift(condition):
    """the condition with SE high and ENA low, the state of every gate in scan shift"""
    expression = condition.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
    expression = re.sub(r'\bSE\b', 'True', re.sub(r'\bENA\b', 'False', expression))
    if re.search(r'[A-Za-z_]\w*', re.sub(r'\b(not|and|or|True|False)\b', '', expression)):
        raise ValueError(f'condition "{condition}" names other pins')
    return eval(expression, {'__builtins__': {}})


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: icg_liberty.py LIBERTY COPY')
    source, copy = sys.argv[1:]
    opener = gzip.open if source.endswith('.gz') else open
    with opener(source, 'rt') as handle:
        lines = handle.read().split('\n')

    stack = []
    cell = None
    gate_output = False
    gates = {}
    out = []
    for line in lines:
        found = CELL.match(line)
        if found:
            cell = found.group(1)
        group = GROUP.match(line)
        if group and group.group(1) == 'pin':
            gate_output = False
        opened = line.count('{')
        stack.extend(([group.group(1)] if group else []) + ['?'] * (opened - (1 if group else 0)))
        if cell and 'clock_gating_integrated_cell' in line:
            gates.setdefault(cell, 0)
        if re.match(r'^\s*clock_gate_out_pin\s*:\s*true', line):
            gate_output = True
        when = WHEN.match(line)
        if when and cell in gates and gate_output and stack[-1:] == ['timing'] and holds_in_shift(when.group(1)):
            gates[cell] += 1
            continue
        out.append(line)
        closed = line.count('}')
        if closed:
            del stack[len(stack) - closed:]

    if not gates:
        sys.exit(f'icg_liberty: no clock gate in {source}')
    missed = sorted(name for name, count in gates.items() if count == 0)
    if missed:
        sys.exit(f'icg_liberty: no condition to leave out in {", ".join(missed)} of {source}')
    with open(copy, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'icg_liberty: {sum(gates.values())} conditions left out in {len(gates)} clock gates of {source}')


if __name__ == '__main__':
    main()
