#!/usr/bin/env python3

import argparse
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

CHAINS = 16
AXI_CHAIN = 15
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.MULTILINE)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'endmodule', 'supply0', 'supply1'}


class Failure(Exception):
    pass


def plain(name):
    return name.replace('\\', '').strip()


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split('#', 1)[0].replace(',', ' ').split()
        if not words:
            continue
        if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
            raise Failure(f'{path}:{number}: not "index clock length names": {line[:80]}')
        index, clock, length, names = int(words[0]), words[1], int(words[2]), [plain(w) for w in words[3:]]
        if index in chains:
            raise Failure(f'{path}:{number}: chain {index} given twice')
        if length != len(names):
            raise Failure(f'{path}:{number}: chain {index} says length {length} but lists {len(names)} flops')
        chains[index] = (clock, names)
    missing = sorted(set(range(CHAINS)) - set(chains))
    extra = sorted(set(chains) - set(range(CHAINS)))
    if missing or extra:
        raise Failure(f'{path}: chains missing {missing}, unexpected {extra}')
    for index, (clock, names) in chains.items():
        wanted = 'axi_clk' if index == AXI_CHAIN else 'clk'
        if clock != wanted:
            raise Failure(f'{path}: chain {index} is on {clock}, expected {wanted}')
        if not names:
            raise Failure(f'{path}: chain {index} is empty')
    return chains


def read_instances(path):
    text = Path(path).read_text()
    if 'module' not in text:
        raise Failure(f'{path}: no module')
    instances = {}
    for cell, raw in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        instances[plain(raw)] = (cell, raw)
    return instances


def reference(raw):
    return f'dut.{raw} .QN' if raw.startswith('\\') else f'dut.{raw}.QN'


def prepare(chains, instances, work):
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith('SDF')}
    seen = set()
    probes = []
    for index in range(CHAINS):
        clock, names = chains[index]
        for position, name in enumerate(names, 1):
            if name not in instances:
                raise Failure(f'chain {index} position {position}: {name} is not in the netlist')
            cell = instances[name][0]
            if not cell.startswith('SDFH'):
                raise Failure(f'chain {index} position {position}: {name} is a {cell}, not a rising-edge scan flop')
            if name in seen:
                raise Failure(f'chain {index} position {position}: {name} is on a chain already')
            seen.add(name)
            probes.append((index, position, name))
    off_chain = sorted(scan_flops - seen)

    lengths = [len(chains[index][1]) for index in range(CHAINS)]
    lines = [
        f'localparam int MAX_LENGTH = {max(lengths)};',
        f'localparam int PROBES = {len(probes)};',
        'localparam int LENGTH [16] = \'{' + ', '.join(map(str, lengths)) + '};',
        'logic probe [PROBES];',
    ]
    for number, (_, _, name) in enumerate(probes):
        lines.append(f'assign probe[{number}] = {reference(instances[name][1])};')
    (work / 'orford_scan_chains.svh').write_text('\n'.join(lines) + '\n')
    (work / 'probes.hex').write_text(''.join(f'{index:02x}{position:06x}\n' for index, position, _ in probes))
    return probes, off_chain


def judge(log, chains, probes):
    text = log.read_text(errors='replace')
    rows = {}
    for match in re.finditer(r'^SCAN CHAIN (\d+) length (\d+) measured (-?\d+) inverted (-?\d+) steps (\d+) '
                             r'flop errors (\d+) out errors (\d+) hold errors (\d+)', text, re.MULTILINE):
        rows[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    for line in text.splitlines():
        if line.startswith(('SCAN FLOP', 'SCAN HOLD', 'SCAN OUT')):
            found = re.search(r'probe (\d+)', line)
            if found:
                line = f'{line} ({probes[int(found.group(1))][2]})'
            print(line)

    problems = []
    print(f'{"chain":>5} {"clock":<8} {"length":>6} {"measured":>8} {"inverted":>8} {"errors":>6}')
    for index in range(CHAINS):
        clock, names = chains[index]
        if index not in rows:
            problems.append(f'chain {index}: no result in the log')
            continue
        length, measured, inverted, _, flop_errors, out_errors, hold_errors = rows[index]
        errors = flop_errors + out_errors + hold_errors
        print(f'{index:>5} {clock:<8} {length:>6} {measured:>8} {inverted:>8} {errors:>6}')
        if measured < 0:
            problems.append(f'chain {index}: scan_out is no delayed copy of scan_in')
        elif measured != len(names):
            problems.append(f'chain {index}: scan_out follows scan_in after {measured} shifts, the chain file has {len(names)} flops')
        elif inverted != len(names) % 2:
            problems.append(f'chain {index}: scan_out is {"inverted" if inverted else "not inverted"} against {len(names)} inverting stages')
        if errors:
            problems.append(f'chain {index}: {flop_errors} flop, {out_errors} scan_out and {hold_errors} hold mismatches')
    last = [line for line in text.splitlines() if line.strip()][-1:] or ['']
    if last[0] != 'SCAN PASS':
        problems.append(f'simulation ended with "{last[0][:100]}"')
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--models', nargs='+', required=True)
    parser.add_argument('--bench', nargs='+', required=True)
    parser.add_argument('--run', required=True, help='command with {files}, {top}, {work} and {plusargs}')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.netlist, args.chains, *args.models, *args.bench]:
            if not Path(path).is_file():
                raise Failure(f'{path}: no such file')
        chains = read_chains(args.chains)
        instances = read_instances(args.netlist)
        probes, off_chain = prepare(chains, instances, work)
        total = sum(len(names) for _, names in chains.values())
        print(f'scan-sim: {args.netlist}, {total} flops on {CHAINS} chains, {len(off_chain)} scan flops on none')
        if off_chain:
            raise Failure(f'{len(off_chain)} scan flops are on no chain, for example {off_chain[0]}')

        files = work / 'files.f'
        files.write_text('\n'.join(str(Path(path).resolve()) for path in [*args.models, args.netlist, *args.bench]) + '\n')
        plusargs = f'+probes={(work / "probes.hex").resolve()} +seed={args.seed}'
        command = args.run.format(files=files.resolve(), top='orford_scan_tb', work=work.resolve(),
                                  plusargs=plusargs)
        log = work / 'scan_sim.log'
        with open(log, 'w') as output:
            process = subprocess.Popen(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                       executable='/bin/bash', start_new_session=True)
            try:
                status = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise Failure(f'simulation timed out after {args.timeout} s, log {log}')
        problems = judge(log, chains, probes)
        if status != 0:
            problems.append(f'simulator exited with {status}, log {log}')
            print('\n'.join(log.read_text(errors='replace').splitlines()[-20:]))
    except Failure as failure:
        print(f'scan-sim FAIL: {failure}')
        return 1
    for problem in problems:
        print(f'scan-sim: {problem}')
    print('scan-sim PASS' if not problems else f'scan-sim FAIL: {len(problems)} problems')
    return 0 if not problems else 1


if __name__ == '__main__':
    sys.exit(main())
