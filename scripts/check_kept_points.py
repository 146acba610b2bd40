#!/usr/bin/env python3
"""Checks the kept points of a placed or routed layout (the Orford specification, ECO readiness).

Each context must hold exactly one kept AND gate of the history fold
(g_context[N].u_context.u_final_motion.u_history_fold.u_keep), with its A input carrying the fold
of last_record[81:80] and its B input tied high, and no availability pin in its fan-out: no gate
that it reaches through buffers and inverters may have other inputs that read only the neighbour
slots' registers (t3_pending, t3_posavail, t3_record), as the availability of a pending neighbour
does. Reads a DEF or a Verilog netlist; any failed query fails the check.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch_edits import Base, QueryError  # noqa: E402


# the cell that orford_keep_gate instantiates
KEPT_CELL = 'AND2x4_ASAP7_75t_SL'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('layout', help='DEF or Verilog netlist of the layout')
    args = parser.parse_args()
    try:
        base = Base(args.layout)
    except (OSError, ValueError) as error:
        print(f'kept points: FAIL, {error}')
        return 1
    contexts = sorted({int(found.group(1)) for name in base.net.cells
                       for found in [re.match(r'^g_context\[(\d+)\]\.', name)] if found})
    if not contexts:
        print(f'kept points: FAIL, no context found in {args.layout}')
        return 1
    kept = sorted(name for name in base.net.cells if name.endswith('u_history_fold.u_keep'))
    failed = 0
    if len(kept) != len(contexts):
        print(f'kept points: FAIL, {len(kept)} found for {len(contexts)} contexts: {kept}')
        failed += 1
    for context in contexts:
        prefix = f'g_context[{context}].u_context'
        try:
            name = base.kept_point(prefix)
            leaves = base.kept_fanout(name)
        except QueryError as error:
            print(f'kept points: context {context}: FAIL, {error}')
            failed += 1
            continue
        availability = sorted(pin for pin, kind in leaves.items() if kind == 'availability')
        if base.cell(name) != KEPT_CELL:
            print(f'kept points: context {context}: FAIL, {name} is a {base.cell(name)}, where the RTL '
                  f'places a {KEPT_CELL}: a step before the floorplan marked it has sized or swapped it')
            failed += 1
        elif availability:
            print(f'kept points: context {context}: FAIL, availability pins in the fan-out of {name}: '
                  + ', '.join(f'{inst}/{pin}' for inst, pin in availability))
            failed += 1
        elif not leaves:
            print(f'kept points: context {context}: FAIL, {name} drives no gate')
            failed += 1
        else:
            print(f'kept points: context {context}: {name} ({base.cell(name)}), input the fold, '
                  f'{len(leaves)} gate pins in its fan-out, no availability pin')
    if failed:
        print(f'kept points: FAIL, {failed} fault(s) in {args.layout}')
        return 1
    print(f'kept points: PASS, one for each of {len(contexts)} context(s) in {args.layout}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
