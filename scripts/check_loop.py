#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]+)\s*;')
INSTANCE = re.compile(r'^\s*(\\\$\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
ASSIGN = re.compile(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', re.MULTILINE)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'supply0', 'supply1'}
FINAL_MOTION = re.compile(r'^g_context\[(\d+)\]\.u_context\.u_final_motion\.last_record\[\d+\]')
LOOP_STAGE = re.compile(r'^g_context\[\d+\]\.u_context\.u_final_motion\.l2_')
SCAN_PINS = {'SI', 'SE'}


class Failure(Exception):
    pass


class Cell:
    def __init__(self):
        self.outputs = set()
        self.inputs = set()
        self.clocks = set()
        self.kind = 'logic'


def internal_gate(name):
    # yosys internal gates, as in the RTL mapped to gates
    cell = Cell()
    cell.outputs = {'Y', 'Q'}
    if re.search(r'DFF|DLATCH|SR_', name):
        cell.kind = 'register'
        cell.clocks = {'C', 'E'} if 'DLATCH' in name else {'C'}
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value = match.groups()
            if group:
                name = name.strip().strip('"')
                stack.append(group)
                if group == 'cell':
                    cell = cells.setdefault(name, Cell())
                    if name.startswith('fake'):
                        cell.kind = 'register'
                elif group in ('pin', 'bus') and cell is not None and len(stack) == 3:
                    pin = name
                elif group in ('ff', 'ff_bank', 'latch', 'statetable') and cell is not None:
                    cell.kind = 'register'
            elif attribute:
                value = value.strip().strip('"')
                if attribute == 'clock_gating_integrated_cell' and cell is not None:
                    cell.kind = 'gate'
                elif pin is not None and attribute == 'direction':
                    (cell.outputs if value == 'output' else cell.inputs).add(pin)
                elif pin is not None and attribute == 'clock' and value == 'true':
                    cell.clocks.add(pin)
            else:
                if not stack:
                    raise Failure(f'{path}: unbalanced braces')
                group = stack.pop()
                if group in ('pin', 'bus') and len(stack) == 2:
                    pin = None
                elif group == 'cell':
                    cell = None
        if stack:
            raise Failure(f'{path}: unbalanced braces')
    return cells


def net_names(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        expression = expression.strip('{}')
    names = []
    for part in expression.split(','):
        part = part.strip()
        if part and not re.match(r"^\d*'[bhd]", part):
            names.append(part)
    return names


def bits(expression):
    # every bit of an expression in order, with None for a constant bit
    expression = expression.strip()
    if expression.startswith('{'):
        expression = expression.strip('{}')
    found = []
    for part in expression.split(','):
        part = part.strip()
        constant = re.match(r"^(\d*)'[bhd]", part)
        if constant:
            found.extend([None] * int(constant.group(1) or 1))
        elif part:
            found.append(part)
    return found


def plain(name):
    return name.replace('\\', '').strip()


MODULE = re.compile(r'^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule', re.MULTILINE | re.DOTALL)
PORT = re.compile(r'^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);', re.MULTILINE)
WIRE = re.compile(r'^\s*wire\s+(\[\d+:\d+\]\s*)?[^;]+;\n', re.MULTILINE)
NAME = re.compile(r'\\\S+\s|[A-Za-z_][\w$]*(\[\d+\])?')


def flatten(text, path):
    """one module from a netlist whose synthesis kept some modules: each instance of a module
    of the file is replaced by that module's cells and assigns, its inner nets named after the
    instance and its ports joined bit by bit to the instance's connections"""
    modules = {}
    for name, _, body in MODULE.findall(text):
        ports = {}
        for _, width, high, low, names in PORT.findall(body):
            for port in names.split(','):
                port = port.strip()
                if width:
                    step = -1 if int(high) >= int(low) else 1
                    ports[port] = [f'{port}[{bit}]' for bit in range(int(high), int(low) + step, step)]
                else:
                    ports[port] = [port]
        modules[plain(name)] = (ports, body)
    if len(modules) == 1:
        return text
    used = {plain(cell) for _, (_, body) in modules.items() for cell, _, _ in INSTANCE.findall(body)}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure(f'{path}: {len(tops)} top modules: {", ".join(tops[:5])}')
    top = tops[0]
    serial = [0]

    def expand(module, rename):
        ports, body = modules[module]
        out = []

        def mapped(expression):
            def one(match):
                word = match.group(0)
                key = plain(word)
                if key in ports and len(ports[key]) > 1 and not match.group(1):
                    return '{' + ', '.join(rename(bit) for bit in ports[key]) + '}'
                return rename(key) + (' ' if word.endswith(' ') else '')
            return NAME.sub(one, expression)

        for target, source in ASSIGN.findall(body):
            out.append(f'  assign {mapped(target)} = {mapped(source)};')
        for cell, raw, connections in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            inst = plain(raw)
            if plain(cell) in modules:
                inner_ports = modules[plain(cell)][0]
                joined = {}
                for pin, expression in CONNECTION.findall(connections):
                    outer = bits(mapped(expression))
                    inner = inner_ports.get(pin)
                    if inner is None or len(inner) != len(outer):
                        raise Failure(f'{path}: instance {inst} of {plain(cell)}: port {pin} does not match')
                    joined.update(zip(inner, outer))
                serial[0] += 1
                prefix = f'{rename(inst) if module != top else inst}'
                tag = f'hier{serial[0]}_'

                def inner_rename(net, joined=joined, tag=tag):
                    if net in joined:
                        return joined[net] if joined[net] is not None else "1'b0"
                    return tag + re.sub(r'\W', '_', net)

                for line in expand(plain(cell), inner_rename):
                    found = INSTANCE.match(line)
                    if found and found.group(1) not in KEYWORDS:
                        line = line.replace(found.group(2), f'\\{prefix}.{plain(found.group(2))} ', 1)
                    out.append(line)
            else:
                pins = ', '.join(f'.{pin}({mapped(expression)})' for pin, expression in CONNECTION.findall(connections))
                out.append(f'  {cell} {raw} ({pins});')
        return out

    ports, body = modules[top]
    header = [f'module {top}({", ".join(ports)});']
    header += [line.rstrip() for line in re.findall(r'^\s*(?:input|output|inout)\b[^;]*;', body, re.M)]
    lines = header + expand(top, lambda net: net) + ['endmodule', '']
    return '\n'.join(lines)


class Netlist:
    def __init__(self, path, cells):
        text = flatten(Path(path).read_text(), path)
        if 'endmodule' not in text:
            raise Failure(f'{path}: no complete module')
        self.cell_of = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for target, source in ASSIGN.findall(text):
            left, right = bits(target), bits(source)
            if len(left) != len(right):
                raise Failure(f'{path}: assign of unequal widths: {target[:60]} = {source[:60]}')
            for a, b in zip(left, right):
                if a is not None and b is not None:
                    alias[root(a)] = root(b)

        unknown = set()
        for cell_name, raw, body in INSTANCE.findall(text):
            if cell_name in KEYWORDS:
                continue
            name = plain(raw)
            cell_name = plain(cell_name)
            cell = internal_gate(cell_name) if cell_name.startswith('$_') else cells.get(cell_name)
            if cell is None:
                unknown.add(cell_name)
                continue
            self.cell_of[name] = cell
            for pin, expression in CONNECTION.findall(body):
                for net in net_names(expression):
                    net = root(net)
                    self.pins[name].setdefault(pin, []).append(net)
                    if pin in cell.outputs:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        if unknown:
            raise Failure(f'{path}: no Liberty for {", ".join(sorted(unknown)[:5])}')
        if not self.cell_of:
            raise Failure(f'{path}: no instances')

    def outputs(self, name):
        cell = self.cell_of[name]
        return [net for pin in cell.outputs for net in self.pins[name].get(pin, [])]

    def data_inputs(self, name):
        cell = self.cell_of[name]
        return [net for pin, nets in self.pins[name].items()
                if pin not in cell.outputs and pin not in cell.clocks and pin not in SCAN_PINS for net in nets]

    def clocked_by_gate(self, gate):
        # registers behind a clock gate, through clock buffers and further gates
        found = set()
        nets = list(self.outputs(gate))
        seen = set(nets)
        while nets:
            net = nets.pop()
            for load, pin in self.loads.get(net, []):
                cell = self.cell_of[load]
                if cell.kind == 'register' and pin in cell.clocks:
                    found.add(load)
                elif cell.kind == 'gate' and pin in cell.clocks:
                    for out in self.outputs(load):
                        if out not in seen:
                            seen.add(out)
                            nets.append(out)
                elif cell.kind == 'logic':
                    for out in self.outputs(load):
                        if out not in seen:
                            seen.add(out)
                            nets.append(out)
        return found

    def gates_of(self, register):
        # clock gates on the clock path of a register
        gates = set()
        nets = [net for pin in self.cell_of[register].clocks for net in self.pins[register].get(pin, [])]
        seen = set(nets)
        while nets:
            net = nets.pop()
            driver = self.drivers.get(net)
            if driver is None:
                continue
            name, _ = driver
            cell = self.cell_of[name]
            if cell.kind == 'gate':
                gates.add(name)
            if cell.kind != 'register':
                for pin in cell.clocks or cell.inputs:
                    for source in self.pins[name].get(pin, []):
                        if source not in seen:
                            seen.add(source)
                            nets.append(source)
        return gates

    def fan_out(self, registers):
        # registers that the outputs of these reach through logic alone, clock gate enables included
        reached = set()
        nets = [net for register in registers for net in self.outputs(register)]
        seen = set(nets)
        while nets:
            net = nets.pop()
            for load, pin in self.loads.get(net, []):
                cell = self.cell_of[load]
                if cell.kind == 'register':
                    if pin not in cell.clocks and pin not in SCAN_PINS:
                        reached.add(load)
                elif cell.kind == 'gate':
                    if pin not in cell.clocks and pin not in SCAN_PINS:
                        reached |= self.clocked_by_gate(load)
                else:
                    for out in self.outputs(load):
                        if out not in seen:
                            seen.add(out)
                            nets.append(out)
        return reached

    def fan_in(self, registers):
        # registers that reach the data inputs or the clock gate enables of these through logic alone
        reached = set()
        nets = [net for register in registers for net in self.data_inputs(register)]
        for register in registers:
            for gate in self.gates_of(register):
                nets.extend(self.data_inputs(gate))
        seen = set(nets)
        while nets:
            net = nets.pop()
            driver = self.drivers.get(net)
            if driver is None:
                continue
            name, _ = driver
            cell = self.cell_of[name]
            if cell.kind in ('register', 'gate'):
                reached.add(name)
                continue
            for source in self.data_inputs(name):
                if source not in seen:
                    seen.add(source)
                    nets.append(source)
        return reached


def group(names):
    counts = defaultdict(int)
    for name in names:
        counts[re.sub(r'\[\d+\](?=[^\[]*$)', '[*]', name.split('$')[0])] += 1
    return ', '.join(f'{name} ({count})' if count > 1 else name for name, count in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--registers', required=True, help='file to write the loop registers to')
    parser.add_argument('--contexts', type=int, required=True)
    args = parser.parse_args()

    problems = []
    try:
        for path in [args.netlist, *args.liberty]:
            if not Path(path).is_file():
                raise Failure(f'{path}: no such file')
        netlist = Netlist(args.netlist, read_liberty(args.liberty))
        final_motion = defaultdict(set)
        for name in netlist.cell_of:
            match = FINAL_MOTION.match(name)
            if match and netlist.cell_of[name].kind == 'register':
                final_motion[int(match.group(1))].add(name)
        if not final_motion:
            raise Failure(f'{args.netlist}: no final motion registers (g_context[*].u_context.u_final_motion.last_record)')
        if sorted(final_motion) != list(range(args.contexts)):
            raise Failure(f'{args.netlist}: final motion registers in contexts {sorted(final_motion)}, '
                          f'{args.contexts} contexts expected')

        loop_registers = set()
        print(f'check-loop: {args.netlist}, {len(netlist.cell_of)} instances, {len(final_motion)} contexts')
        for context in sorted(final_motion):
            records = final_motion[context]
            ahead = netlist.fan_in(records)
            behind = netlist.fan_out(records)
            direct = ahead & records
            one_stage = (ahead & behind) - records
            outside = {name for name in one_stage if not LOOP_STAGE.match(name)}
            print(f'context {context}: {len(records)} final motion registers, {len(ahead)} registers feed them, '
                  f'{len(behind)} registers take from them')
            print(f'context {context}: one stage between them: {group(one_stage) or "none"}')
            loop_registers |= records | one_stage
            if direct:
                problems.append(f'context {context}: a final motion register feeds one through logic alone '
                                f'(a one-cycle loop): {group(direct)}')
            if not one_stage:
                problems.append(f'context {context}: no path returns to the final motion register through '
                                f'exactly one register, so the loop is longer than two cycles')
            if outside:
                problems.append(f'context {context}: loop registers outside the l2 stage: {group(outside)}')
        Path(args.registers).parent.mkdir(parents=True, exist_ok=True)
        Path(args.registers).write_text(''.join(f'{name}\n' for name in sorted(loop_registers)))
    except Failure as failure:
        print(f'check-loop FAIL: {failure}')
        return 1
    for problem in problems:
        print(f'check-loop: {problem}')
    print('check-loop PASS: two-cycle loop in every context' if not problems
          else f'check-loop FAIL: {len(problems)} problems')
    return 0 if not problems else 1


if __name__ == '__main__':
    sys.exit(main())
