#!/usr/bin/env python3
"""Writes the edit list of the merge estimation region ECO on the routed base.

The region test is taken from the synthesized netlist of eco/region_patch.sv, whose ports are
mapped onto registers of the routed base. Every other object of the base that an edit touches is
found by query in the routed netlist, from registers named by the RTL, their pins and the cells
that drive or load them; no name that one synthesis or repair generated is written here. A query
that finds nothing, or finds a cell, driver or load count other than the one it expects, stops the
script with the object's name, and nothing is written.
"""
import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_edits import Netlist, family, is_register  # noqa: E402

CONTEXT = 'g_context[0].u_context'
NF = CONTEXT + '.u_neighbor_fetch'
FM = CONTEXT + '.u_final_motion'
CONFIG = CONTEXT + '.u_config'
QUEUE = 'u_intake.g_queue[0].head_item'
REGISTER = 'DFFHQNx1_ASAP7_75t_L'
OUTPUTS = ('Y', 'CON', 'SN')

# bit fields of a configuration item, as the package of the patched RTL gives them
MAX_MERGE_LO = 36
MERGE_LEVEL_LO = 33

# the queue head bits that the region test reads, each through its own buffer
ITEM_BITS = [*range(42, 58), *range(61, 64)]

# registers whose other inputs make a gate part of a neighbour's availability
AVAILABILITY_SOURCES = ('t3_pending', 't3_posavail', 't3_record')


class QueryError(Exception):
    pass


def fail(message):
    raise QueryError(message)


class Base:
    """The routed base netlist, with the queries of the edit list."""

    def __init__(self, path):
        self.net = Netlist(path)
        self.log = []

    def note(self, text):
        self.log.append(text)

    def cell(self, inst):
        return self.net.cells[inst]

    def register(self, rtl_name):
        """the one register instance of an RTL name, whatever suffix synthesis gave it"""
        found = [inst for inst in self.net.cells if inst.startswith(rtl_name + '$') and is_register(self.cell(inst))]
        if len(found) != 1:
            fail(f'register {rtl_name}: {len(found)} instances found, 1 expected')
        return found[0]

    def pin(self, inst, pin):
        net = self.net.pins[inst].get(pin)
        if net is None:
            fail(f'{inst} ({self.cell(inst)}) has no connected pin {pin}')
        return net

    def driver(self, net, families=None):
        if net not in self.net.driver:
            fail(f'net {net} has no driver')
        inst, pin = self.net.driver[net]
        if families and family(self.cell(inst)) not in families:
            fail(f'driver {inst} of {net} is {self.cell(inst)}, expected {" or ".join(families)}')
        return inst

    def logic_driver(self, net, families):
        """the first driver of a net, back through buffers and pairs of inverters that repair
        put in, that is one of the families; an odd count of inverters fails"""
        inverted = False
        for _ in range(16):
            inst = self.driver(net)
            kind = family(self.cell(inst))
            if kind in families:
                if inverted:
                    fail(f'net {net}: {inst} ({self.cell(inst)}) lies behind an odd count of inverters')
                return inst
            if kind == 'INV':
                inverted = not inverted
            elif not (kind == 'BUF' or kind.startswith('HB')):
                fail(f'driver {inst} of {net} is {self.cell(inst)}, expected {" or ".join(families)}')
            net = self.net.pins[inst]['A']
        fail(f'net {net}: no {" or ".join(families)} within 16 buffers')

    def behind_inverter(self, net):
        """whether the net is an inverter's output through buffers only"""
        for _ in range(8):
            if net not in self.net.driver:
                return False
            inst = self.net.driver[net][0]
            kind = family(self.cell(inst))
            if kind == 'INV':
                return True
            if not (kind == 'BUF' or kind.startswith('HB')):
                return False
            net = self.net.pins[inst]['A']
        return False

    def loads(self, net):
        return self.net.loads.get(net, [])

    def inputs(self, inst):
        return {pin: net for pin, net in self.net.pins[inst].items() if pin not in OUTPUTS and pin != 'QN'}

    def output(self, inst):
        outs = [net for pin, net in self.net.pins[inst].items() if pin in OUTPUTS or pin == 'QN']
        if len(outs) != 1:
            fail(f'{inst} ({self.cell(inst)}) has {len(outs)} outputs, 1 expected')
        return outs[0]

    # ------------------------------------------------------------------ value through buffers
    def value_of(self, net):
        """(register, true) where the net is a register's QN through buffers and inverters only,
        with true set when the net holds the register's value and clear when it holds QN"""
        true = False
        for _ in range(16):
            if net not in self.net.driver:
                return None
            inst = self.net.driver[net][0]
            cell = self.cell(inst)
            if is_register(cell):
                return inst, true
            kind = family(cell)
            if kind == 'INV':
                true = not true
            elif not (kind == 'BUF' or kind.startswith('HB')):
                return None
            net = self.net.pins[inst]['A']
        return None

    # ------------------------------------------------------------------ merge level
    def max_merge_terms(self):
        """load, hold and reset nets of max_merge[0], which resets to 0 as merge_level does.
        Its D is expected as AO32, with load & item & not-reset on one side and value & hold on
        the other: either side may be the three-input one, whose two pins then share a net. The
        AND2 on the load side pairs the item with not-reset, or load with not-reset beside the
        item."""
        reg = self.register(f'{CONFIG}.max_merge[0]')
        gate = self.driver(self.pin(reg, 'D'), ['AO32'])
        pins = self.inputs(gate)
        if pins.get('A2') != pins.get('A3'):
            fail(f'{gate} ({self.cell(gate)}) at the D of {reg}: A2 and A3 differ, one net expected on both')
        item = self.register(f'{QUEUE}[{MAX_MERGE_LO}]')
        sides = [[pins['A1'], pins['A2']], [pins['B1'], pins['B2']]]
        found = []
        for held, loaded in (sides, sides[::-1]):
            holds = [other for net, other in ((held[0], held[1]), (held[1], held[0]))
                     if self.value_of(net) == (reg, True)]
            if len(holds) != 1:
                continue
            for load, term_net in ((loaded[0], loaded[1]), (loaded[1], loaded[0])):
                try:
                    term = self.logic_driver(term_net, ['AND2'])
                except QueryError:
                    continue
                others = [net for net in self.inputs(term).values() if self.value_of(net) != (item, True)]
                if len(others) == 1:
                    found.append((load, holds[0], term, others[0]))
                # or the item alone on one pin and load & not-reset in the AND2 on the other, where
                # only the not-reset input comes from an inverter through buffers
                elif self.value_of(load) == (item, True) and len(others) == 2:
                    resets = [net for net in others if self.behind_inverter(net)]
                    if len(resets) == 1:
                        load_net = [net for net in others if net != resets[0]][0]
                        found.append((load_net, holds[0], term, resets[0]))
        if len(found) != 1:
            fail(f'{gate} ({self.cell(gate)}) at the D of {reg}: {len(found)} ways to read it as the register\'s '
                 f'value and hold on one side and a load with {item} and one reset term through an AND2 on '
                 f'the other, 1 expected')
        load, hold, term, not_reset = found[0]
        # the reset itself: the input of the first inverter behind the not-reset term
        net = not_reset
        for _ in range(8):
            inst = self.driver(net)
            kind = family(self.cell(inst))
            if kind == 'INV':
                reset = self.net.pins[inst]['A']
                break
            if not (kind == 'BUF' or kind.startswith('HB')):
                fail(f'not-reset term {not_reset} of {term}: reached {inst} ({self.cell(inst)}) before an inverter')
            net = self.net.pins[inst]['A']
        else:
            fail(f'not-reset term {not_reset} of {term}: no inverter within 8 buffers')
        self.note(f'max_merge[0]: D gate {gate} ({self.cell(gate)}), load {load} ({len(self.loads(load))} loads), '
                  f'hold {hold} ({len(self.loads(hold))} loads), reset {reset} behind {not_reset}')
        return load, hold, reset

    # ------------------------------------------------------------------ stage select of t3_info
    def t3_select(self):
        """the gate at the D of t3_info[108] and, for each input, the stage register whose bit 176
        it carries (with its polarity) or None for a select"""
        reg = self.register(f'{FM}.t3_info[108]')
        # back through the hold buffers that repair put before the register
        net = self.pin(reg, 'D')
        gate = self.driver(net)
        for _ in range(16):
            kind = family(self.cell(gate))
            if not (kind == 'BUF' or kind.startswith('HB')):
                break
            net = self.net.pins[gate]['A']
            gate = self.driver(net)
        if not re.match(r"^(AO|OA)\d+$", family(self.cell(gate))):
            fail(f'driver {gate} of the D of {reg} is {self.cell(gate)}, an AO or OA gate expected')
        stages = {self.register(f'{CONTEXT}.{stage}_cu[176]'): stage for stage in ('g', 't1', 't2')}
        mapping = {}
        for pin, net in self.inputs(gate).items():
            value = self.value_of(net)
            if value and value[0] in stages:
                mapping[pin] = (stages[value[0]], value[1])
            else:
                for source in self.cone_registers(net, 4):
                    if source in stages:
                        fail(f'{gate} pin {pin}: {net} reads {source} through logic; a select or a plain copy expected')
                mapping[pin] = (None, net)
        found = {stage for stage, _ in mapping.values() if stage}
        if found != {'g', 't1', 't2'}:
            fail(f'{gate} ({self.cell(gate)}) at the D of {reg} reads bit 176 of {sorted(found)}, of g, t1 and t2 expected')
        self.note(f't3_info[108]: D gate {gate} ({self.cell(gate)}), pins {mapping}')
        l2 = self.register(f'{FM}.l2_info[108]')
        if self.value_of(self.pin(l2, 'D')) != (reg, True):
            fail(f'D of {l2} is not the value of {reg} through buffers and inverters')
        return self.cell(gate), mapping

    def cone_registers(self, net, depth):
        found = set()
        stack = [(net, depth)]
        while stack:
            net, left = stack.pop()
            if net not in self.net.driver:
                continue
            inst = self.net.driver[net][0]
            if is_register(self.cell(inst)):
                found.add(inst)
            elif left:
                stack.extend((n, left - 1) for n in self.inputs(inst).values())
            else:
                found.add('...')
        return found

    # ------------------------------------------------------------------ kept point
    def fold_truth(self, context=CONTEXT):
        """a function that gives the truth table of a net over last_record[81:80] of the context
        (rows 00, 01, 10, 11 of bits 80 and 81), or None where the net reads anything else"""
        bits = [self.register(f'{context}.u_final_motion.last_record[{bit}]') for bit in (80, 81)]
        table = {}

        def truth(net):
            if net in table:
                return table[net]
            table[net] = None
            if net not in self.net.driver:
                return None
            inst = self.net.driver[net][0]
            if inst in bits:
                index = bits.index(inst)
                # QN: the inverse of the register
                table[net] = tuple(not combo[index] for combo in itertools.product((0, 1), repeat=2))
                return table[net]
            if is_register(self.cell(inst)):
                return None
            values = {}
            for pin, source in self.inputs(inst).items():
                result = truth(source)
                if result is None:
                    return None
                values[pin] = result
            rows = []
            for row in range(4):
                result = evaluate(family(self.cell(inst)), {pin: value[row] for pin, value in values.items()})
                if result is None:
                    return None
                rows.append(result)
            table[net] = tuple(rows)
            return table[net]

        return bits, truth

    def kept_point(self, context=CONTEXT, tied=True):
        """the kept AND gate of the history fold: its A input carries the fold of last_record[81:80]
        and, in the base, its B input is tied high. Returns the instance."""
        name = f'{context}.u_final_motion.u_history_fold.u_keep'
        if name not in self.net.cells:
            fail(f'kept point {name}: not in the netlist')
        cell = self.cell(name)
        if family(cell) != 'AND2':
            fail(f'kept point {name} is {cell}, an AND2 expected')
        _, truth = self.fold_truth(context)
        fold = (False, True, True, True)
        a_net = self.pin(name, 'A')
        if truth(a_net) != fold:
            fail(f'kept point {name}: input A ({a_net}) does not carry the fold of last_record[81:80]')
        b_net = self.pin(name, 'B')
        if tied:
            driver = self.driver(b_net)
            if family(self.cell(driver)) != 'TIEHI':
                fail(f'kept point {name}: input B ({b_net}) is driven by {driver} ({self.cell(driver)}), a tie-high expected')
        self.note(f'kept point {name} ({cell}): A {a_net} carries the fold, B {b_net}, '
                  f'Y {self.pin(name, "Y")} ({len(self.loads(self.pin(name, "Y")))} loads)')
        return name

    def kept_fanout(self, name):
        """the gate pins that the kept point's output reaches through buffers and inverters, each
        with 'availability' where the gate's other inputs read only the neighbour slots'
        registers (t3_pending, t3_posavail, t3_record), else 'history'"""
        leaves = {}
        stack = [self.pin(name, 'Y')]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                kind = family(self.cell(inst))
                if not is_register(self.cell(inst)) and (kind in ('BUF', 'INV') or kind.startswith('HB')):
                    stack.append(self.output(inst))
                    continue
                others = set()
                for other_pin, other in self.inputs(inst).items():
                    if other_pin != pin and other not in seen:
                        others |= self.cone_registers(other, 8) or {'...'}
                names = {re.sub(r'\[\d+\]\$.*$', '', source.rsplit('.', 1)[-1]) for source in others}
                leaves[(inst, pin)] = 'availability' if names and names <= set(AVAILABILITY_SOURCES) else 'history'
        return leaves


def evaluate(kind, values):
    """a combinational cell of the kit on one row, or None for a cell that is not modelled"""
    v = values
    if kind == 'INV':
        return not v['A']
    if kind == 'BUF' or kind.startswith('HB'):
        return v['A']
    letters = [v[pin] for pin in sorted(v)]
    simple = re.match(r'^(AND|OR|NAND|NOR|XOR|XNOR)\d$', kind)
    if simple:
        op = simple.group(1)
        if op in ('AND', 'NAND'):
            result = all(letters)
        elif op in ('OR', 'NOR'):
            result = any(letters)
        else:
            result = sum(letters) % 2 == 1
        return not result if op in ('NAND', 'NOR', 'XNOR') else result
    return None


def head_item(bit):
    return f'{QUEUE}[{bit}]$_DFFE_PP_/QN'



def port_map():
    ports = {}
    for index in range(3):
        ports[f'kind_n[{index}]'] = f'eco_item{61 + index}'
        ports[f'log2h_n[{index}]'] = f'eco_item{42 + index}'
        ports[f'log2w_n[{index}]'] = f'eco_item{45 + index}'
        ports[f'level_n[{index}]'] = f'eco_level_n{index}'
    for index in range(5):
        ports[f'y4_n[{index}]'] = f'eco_item{48 + index}'
        ports[f'x4_n[{index}]'] = f'eco_item{53 + index}'
        ports[f'keep[{index}]'] = f'eco_keep{index}'
    ports['ends_region'] = 'eco_ends_region'
    return ports


def patch_gates(path):
    text = open(path).read()
    body = text[text.index(');') + 2:]
    gates = []
    for cell, name, pins in re.findall(r'^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);', body, re.S | re.M):
        connections = re.findall(r'\.(\w+)\(([^()]*)\)', pins)
        gates.append((cell, name.strip('\\_'), [(pin, net.strip()) for pin, net in connections]))
    return gates


# drivers first, since a new gate is placed at the centre of the gates that drive it
def topological(gates):
    driven = {net: index for index, (_, _, pins) in enumerate(gates) for pin, net in pins if pin in OUTPUTS}
    done = set()
    order = []

    def visit(index):
        if index in done:
            return
        done.add(index)
        for pin, net in gates[index][2]:
            if pin not in OUTPUTS and net in driven:
                visit(driven[net])
        order.append(gates[index])

    for index in range(len(gates)):
        visit(index)
    return order


def braced(name):
    return '{' + name + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patch', required=True, help='synthesized netlist of eco/region_patch.sv')
    parser.add_argument('--base', required=True, help='netlist of the routed base that the edits apply to')
    parser.add_argument('--output', required=True)
    parser.add_argument('--log', help='what each query found')
    args = parser.parse_args()

    base = Base(args.base)
    try:
        load, hold, reset = base.max_merge_terms()
        select_cell, select_pins = base.t3_select()
        kept = base.kept_point()
        leaves = base.kept_fanout(kept)
        if any(kind == 'availability' for kind in leaves.values()):
            fail(f'kept point {kept}: an availability pin in its fan-out')
        base.note(f'kept point: {len(leaves)} gate pins in its fan-out, none of them an availability pin')
    except QueryError as error:
        print(f'eco edits: FAIL, {error}', file=sys.stderr)
        sys.exit(1)

    ports = port_map()
    gates = topological(patch_gates(args.patch))
    internal = sorted({net for _, _, pins in gates for _, net in pins if net not in ports})

    lines = [f'# generated by scripts/eco_patch_edits.py from the synthesized eco/region_patch.sv and the',
             f'# routed base {os.path.basename(args.base)} (sha256 {sha256(args.base)})', '']
    lines += [f'# query: {text}' for text in base.log]
    lines.append('')

    lines.append('# new nets')
    names = [f'eco_merge_level{kind}{index}' for kind in ('_n', '', '_d', '_item') for index in range(3)]
    names += [f'eco_{kind}{index}' for kind in ('keep', 'posavail') for index in range(5)]
    names += [f'eco_item{bit}' for bit in ITEM_BITS]
    names += [f'eco_level_n{index}' for index in range(3)]
    names += [f'eco_level_item{index}' for index in range(3)]
    names += [f'eco_keep_far{index}' for index in range(5)]
    names += ['eco_ends_region', 'eco_ends_region_n', 'eco_f_end', 'eco_f_end_n', 'eco_g_end', 'eco_g_end_n',
              'eco_t1_end', 'eco_t1_end_n', 'eco_t2_end', 'eco_t2_end_n', 'eco_t2_value', 'eco_fm_end',
              'eco_t3_end_n', 'eco_l2_end', 'eco_l2_end_n', 'eco_l2_value']
    names += [f'eco_region_{net.strip("_")}' for net in internal]
    lines += [f'new_net {braced(name)}' for name in names]
    lines.append('')

    # merge level: the load, hold and reset terms of max_merge[0], which resets to 0 too. Its
    # gates come from the spares by the configuration registers. The queue head bits that it
    # loads reach them through new buffers beside their registers, as the region test's do
    lines.append('# merge level registers')
    lines.append('use_cluster none')
    for index in range(3):
        item = base.register(f'{QUEUE}[{MERGE_LEVEL_LO + index}]')
        lines.append(f'new_gate eco_level_item_buffer{index} BUFx2_ASAP7_75t_SL '
                     f'{{A {braced(item + "/QN")} Y eco_level_item{index}}}')
        lines.append(f'place_beside eco_level_item_buffer{index} {braced(item)}')
    lines.append('use_cluster spare_shared')
    for index in range(3):
        lines.append(f'new_gate eco_merge_level_q{index} INVx1_ASAP7_75t_L '
                     f'{{A {braced(f"eco_merge_level_n{index}")} Y {braced(f"eco_merge_level{index}")}}}')
        lines.append(f'new_gate eco_merge_level_item{index} NOR2x1_ASAP7_75t_L '
                     f'{{A {braced(reset)} B eco_level_item{index} Y {braced(f"eco_merge_level_item{index}")}}}')
        lines.append(f'new_gate eco_merge_level_mux{index} AO22x1_ASAP7_75t_L '
                     f'{{A1 {braced(f"eco_merge_level{index}")} A2 {braced(hold)} B1 {braced(load)} '
                     f'B2 {braced(f"eco_merge_level_item{index}")} Y {braced(f"eco_merge_level_d{index}")}}}')
        lines.append(f'new_register {braced(f"{CONFIG}.merge_level[{index}]$_SDFFE_PP0P_")} {REGISTER} '
                     f'{{D {braced(f"eco_merge_level_d{index}")} QN {braced(f"eco_merge_level_n{index}")}}} \\')
        lines.append(f'  {braced(base.register(f"{CONFIG}.max_merge[0]"))}')
    lines.append('')

    # the queue head drives the neighbour availability, which is late, so the region test
    # adds one buffer input to each of its nets and no more. The buffers are new cells beside
    # the registers: a spare in the cluster would hang the wire to it on the late net
    lines.append('# queue head taps, new buffers beside the registers')
    lines.append('use_cluster none')
    for bit in ITEM_BITS:
        register = base.register(f'{QUEUE}[{bit}]')
        lines.append(f'new_gate eco_item_buffer{bit} BUFx2_ASAP7_75t_SL '
                     f'{{A {braced(register + "/QN")} Y eco_item{bit}}}')
        lines.append(f'place_beside eco_item_buffer{bit} {braced(register)}')
    lines.append('')

    lines.append('# merge level taps and the region test, from the spares of the region test')
    lines.append('use_cluster spare_queue0')
    for index in range(3):
        lines.append(f'new_gate eco_level_buffer{index} BUFx4_ASAP7_75t_SL '
                     f'{{A eco_merge_level_n{index} Y eco_level_n{index}}}')
    lines.append('')

    lines.append('# region test')
    for cell, name, pins in gates:
        connections = ' '.join(
            f'{pin} {braced(ports.get(net, "eco_region_" + net.strip("_")))}' for pin, net in pins)
        lines.append(f'new_gate eco_region_{name} {cell} {{{connections}}}')
    lines.append('')

    # the old availability is the late input, so it meets the region term at one strong gate
    # beside the register. The gates are new cells, because a spare would lie where its cluster
    # does and hang the late net's wire to it
    lines.append('# merge cus lose the neighbours inside their region')
    for index in range(5):
        lines.append(f'new_gate eco_keep_buffer{index} BUFx4_ASAP7_75t_SL {{A eco_keep{index} Y eco_keep_far{index}}}')
    lines.append('use_cluster none')
    posavail = [base.register(f'{NF}.s_posavail[{index}]') for index in range(5)]
    for index, register in enumerate(posavail):
        lines.append(f'new_gate eco_posavail_and{index} AND2x2_ASAP7_75t_SL '
                     f'{{A {braced(register + "/D")} B eco_keep_far{index} Y eco_posavail{index}}}')
        lines.append(f'place_beside eco_posavail_and{index} {braced(register)}')
    for index, register in enumerate(posavail):
        lines.append(f'reconnect {braced(register)} D {braced(f"eco_posavail{index}")}')
    lines.append('')

    # each stage on the clock leaf of its neighbour bit, so the same clock gate loads it. The
    # stages' inverters and select are new cells by their connections: the stages lie along the
    # pipeline, away from any cluster
    lines.append('# region end through the pipeline')
    lines.append('use_cluster none')
    lines.append(f'new_register {braced(NF + ".s_ends_region$_DFFE_PP_")} {REGISTER} '
                 f'{{D eco_ends_region QN eco_ends_region_n}} {braced(posavail[0])}')
    stages = [('f', 'eco_ends_region_n', f'{CONTEXT}.f_cu[177]$_DFF_P_', f'{CONTEXT}.f_cu[176]'),
              ('g', 'eco_f_end_n', f'{CONTEXT}.g_cu[177]$_DFF_P_', f'{CONTEXT}.g_cu[176]'),
              ('t1', 'eco_g_end_n', f'{CONTEXT}.t1_cu[177]$_DFFE_PP_', f'{CONTEXT}.t1_cu[176]'),
              ('t2', 'eco_t1_end_n', f'{CONTEXT}.t2_cu[177]$_DFFE_PP_', f'{CONTEXT}.t2_cu[176]')]
    for stage, source, register, sibling in stages:
        lines.append(f'new_gate eco_{stage}_end_d INVx1_ASAP7_75t_L {{A {source} Y eco_{stage}_end}}')
        lines.append(f'new_register {braced(register)} {REGISTER} {{D eco_{stage}_end QN eco_{stage}_end_n}} '
                     f'{braced(base.register(sibling))}')

    # t3_ends_region takes t2, t1 or g by the same selects as bit 108 of t3_info: a copy of the gate at
    # the D of bit 108, with each stage's bit 176 replaced by its bit 177 in the same polarity.
    # The value of stage x's bit 177 is the D of the stage after it, and t2's is a new inverter.
    value = {'g': 'eco_t1_end', 't1': 'eco_t2_end', 't2': 'eco_t2_value'}
    lines.append('new_gate eco_t2_value_d INVx1_ASAP7_75t_L {A eco_t2_end_n Y eco_t2_value}')
    connections = []
    for pin, (stage, other) in sorted(select_pins.items()):
        if stage is None:
            connections.append(f'{pin} {braced(other)}')
        else:
            connections.append(f'{pin} {value[stage] if other else f"eco_{stage}_end_n"}')
    output_pin = 'Y'
    lines.append(f'new_gate eco_fm_end_select {select_cell} {{{" ".join(connections)} {output_pin} eco_fm_end}}')
    t3_sibling = base.register(f'{FM}.t3_info[108]')
    lines.append(f'new_register {braced(FM + ".t3_ends_region$_DFFE_PP_")} {REGISTER} '
                 f'{{D eco_fm_end QN eco_t3_end_n}} {braced(t3_sibling)}')
    lines.append('new_gate eco_l2_end_d INVx1_ASAP7_75t_L {A eco_t3_end_n Y eco_l2_end}')
    lines.append(f'new_register {braced(FM + ".l2_ends_region$_DFFE_PP_")} {REGISTER} '
                 f'{{D eco_l2_end QN eco_l2_end_n}} {braced(base.register(FM + ".l2_info[108]"))}')
    lines.append('')

    # the history side of the fold takes fold & l2_ends_region: the kept point's second input
    # leaves its tie and takes the region end of the cu in L2. The availability of pending
    # neighbours reads the fold apart from it and stays.
    lines.append('# history fold')
    lines.append('new_gate eco_l2_value_d INVx1_ASAP7_75t_L {A eco_l2_end_n Y eco_l2_value}')
    lines.append(f'place_beside eco_l2_value_d {braced(kept)}')
    lines.append(f'reconnect {braced(kept)} B eco_l2_value')
    lines.append('')

    with open(args.output, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    if args.log:
        with open(args.log, 'w') as out:
            out.write('\n'.join(base.log) + '\n')
    for text in base.log:
        print(f'eco edits: {text}')


def sha256(path):
    import hashlib
    return hashlib.sha256(open(path, 'rb').read()).hexdigest()


if __name__ == '__main__':
    main()
