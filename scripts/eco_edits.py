#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SKIPPED_PINS = {"CLK", "SE", "SI"}
COMMUTATIVE = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
INSTANCE = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def family(cell):
    cell = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
    return re.sub(r"x(p\d+|\d+)f?$", "", cell)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_register(cell):
    return re.match(r"^(DFF|SDF|ICG|fakeram)", cell) is not None


def def_name(name):
    """a DEF name with its escapes taken out, as the Verilog netlist writes it"""
    return re.sub(r"\\(.)", r"\1", name)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        if path.endswith(".def"):
            self.read_def(path)
            return
        text = open(path).read()
        body = text[text.index(";", text.index("module ")) + 1:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            bits = [""]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for name in names.split(","):
                for bit in bits:
                    (self.inputs if kind == "input" else self.outputs).add(plain(name) + bit)
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in CONNECTION.findall(connections):
                if not net:
                    continue
                net = plain(net)
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


    def read_def(self, path):
        """cells and signal nets of a placed or routed DEF; ports count as inputs or outputs by
        their direction, and wiring is not read"""
        text = open(path).read()

        def section(name):
            start = re.search(rf"^{name} \d+ ;", text, re.M)
            if not start:
                raise ValueError(f"{path}: no {name} section")
            end = text.index(f"END {name}", start.end())
            return text[start.end():end]

        for entry in section("COMPONENTS").split(";"):
            words = entry.split()
            if len(words) >= 3 and words[0] == "-":
                name = def_name(words[1])
                self.cells[name] = words[2]
                self.pins[name] = {}
        for entry in section("PINS").split(";"):
            found = re.search(r"^\s*-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\w+)", entry, re.S)
            if found:
                (self.inputs if found.group(2) == "INPUT" else self.outputs).add(def_name(found.group(1)))
        for entry in section("NETS").split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            net = def_name(head.group(1))
            # connections come before the first '+' of the entry's wiring and properties
            connections = entry[head.end():].split("\n+", 1)[0].split(" + ", 1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                if inst == "PIN":
                    continue
                inst = def_name(inst)
                if inst not in self.pins:
                    continue
                self.pins[inst][pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


class Signatures:
    """Numbers each net so that nets of equal structure back to registers,
    macros, clock gates and ports get equal numbers in either netlist."""

    def __init__(self):
        self.table = {}
        self.inverse = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key, children = self.key_of(netlist, current)
            missing = [child for _, child in children if child not in memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            numbers = [(group, memo[child]) for group, child in children]
            if key is None:
                memo[current] = numbers[0][1]
            elif key[0] == "INV" and numbers[0][1] in self.inverse:
                memo[current] = self.inverse[numbers[0][1]]
            else:
                memo[current] = self.intern(key + tuple(sorted(numbers)))
                if key[0] == "INV":
                    self.inverse[memo[current]] = numbers[0][1]
        return memo[net]

    # like pins (A and B of an AND2, A1 and A2 of an AO22) may be swapped
    def key_of(self, netlist, net):
        if net in netlist.inputs:
            return ("port", net), []
        if net not in netlist.driver:
            return ("open", net), []
        inst, pin = netlist.driver[net]
        cell = netlist.cells[inst]
        kind = family(cell)
        if is_register(cell):
            return ("source", inst, pin), []
        if kind.startswith("TIE"):
            return (kind,), []
        inputs = sorted((p, n) for p, n in netlist.pins[inst].items() if p not in OUTPUT_PINS)
        if kind == "BUF" or kind.startswith("HB"):
            return None, [("", inputs[0][1])]
        if COMMUTATIVE.match(kind):
            return (kind, pin), [("", n) for _, n in inputs]
        if re.match(r"^(AO|OA|AOI|OAI)\d+$", kind):
            return (kind, pin), [(p.rstrip("0123456789"), n) for p, n in inputs]
        return (kind, pin), [(p, n) for p, n in inputs]


def sinks(netlist):
    found = {}
    for inst, cell in netlist.cells.items():
        if is_register(cell):
            for pin, net in netlist.pins[inst].items():
                if pin not in OUTPUT_PINS and pin not in SKIPPED_PINS:
                    found[(inst, pin)] = net
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            found[("port", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser(description="edit list of the cones that differ between two netlists")
    parser.add_argument("--base", required=True, help="routed netlist of the database the edits apply to")
    parser.add_argument("--base-synth", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--new", required=True, help="resynthesized netlist of the changed RTL")
    parser.add_argument("--output", required=True)
    parser.add_argument("--max-cells", type=int, default=150)
    args = parser.parse_args()

    base = Netlist(args.base)
    base_synth = Netlist(args.base_synth)
    new = Netlist(args.new)
    signatures = Signatures()
    base_memo = {}
    synth_memo = {}
    new_memo = {}
    base_sinks = sinks(base)
    synth_sinks = sinks(base_synth)
    new_sinks = sinks(new)

    # every routed net by its structure, named by its driving pin; the flow's
    # repair restructures much of the logic, so the cones are compared with
    # the base's own synthesis and only matched in the routed netlist
    reference = {}
    for net in list(base.driver) + sorted(base.inputs):
        number = signatures.of(base, net, base_memo)
        if number in reference:
            continue
        if net in base.driver:
            inst, pin = base.driver[net]
            if family(base.cells[inst]) in ("BUF",) or family(base.cells[inst]).startswith("HB"):
                continue
            reference[number] = f"{inst}/{pin}"
        else:
            reference[number] = net

    changed = []
    for sink, net in sorted(new_sinks.items()):
        number = signatures.of(new, net, new_memo)
        if sink in synth_sinks and signatures.of(base_synth, synth_sinks[sink], synth_memo) == number:
            continue
        if sink[0] != "port" and sink[0] in base.cells and sink not in base_sinks:
            sys.exit(f"eco_edits: {sink[0]} has no pin {sink[1]} in the routed netlist")
        changed.append(sink)
    removed = sorted({inst for inst, _ in synth_sinks if inst != "port" and inst not in new.cells})

    lines = []
    names = {}
    gates = 0
    new_registers = sorted({inst for inst, _ in changed if inst != "port" and inst not in base.cells})

    def resolve(net):
        nonlocal gates
        number = signatures.of(new, net, new_memo)
        if number in reference:
            return "{" + reference[number] + "}"
        if net in names:
            return names[net]
        inst, pin = new.driver.get(net, (None, None))
        if inst is None:
            sys.exit(f"eco_edits: net {net} of the new netlist has no driver and no match in the base")
        cell = new.cells[inst]
        if family(cell) == "BUF" or family(cell).startswith("HB"):
            names[net] = resolve(next(n for p, n in new.pins[inst].items() if p not in OUTPUT_PINS))
            return names[net]
        names[net] = f"eco_net_{len(names)}"
        lines.append(f"new_net {names[net]}")
        if is_register(cell):
            return names[net]
        connections = {p: resolve(n) for p, n in sorted(new.pins[inst].items()) if p not in OUTPUT_PINS}
        connections[pin] = names[net]
        pins = " ".join(f"{p} {v}" for p, v in connections.items())
        lines.append(f"new_gate eco_gate_{gates} {cell} {{{pins}}}")
        gates += 1
        return names[net]

    def cluster_of(inst):
        match = re.match(r"g_context\[(\d+)\]", inst)
        return f"spare_context{match.group(1)}" if match else "spare_shared"

    current = None
    for inst in new_registers:
        if cluster_of(inst) != current:
            current = cluster_of(inst)
            lines.append(f"use_cluster {current}")
        for pin, net in new.pins[inst].items():
            if pin in OUTPUT_PINS and net not in names:
                names[net] = f"eco_net_{len(names)}"
                lines.append(f"new_net {names[net]}")
    for sink in changed:
        inst, pin = sink
        if inst != "port" and cluster_of(inst) != current:
            current = cluster_of(inst)
            lines.append(f"use_cluster {current}")
        if inst == "port":
            driver, driver_pin = base.driver[pin]
            if family(base.cells[driver]) != "BUF":
                sys.exit(f"eco_edits: output {pin} changed and has no port buffer to reconnect")
            lines.append(f"reconnect {{{driver}}} A {resolve(pin)}")
        elif inst in new_registers:
            continue
        else:
            lines.append(f"reconnect {{{inst}}} {pin} {resolve(new_sinks[sink])}")
    for inst in new_registers:
        if cluster_of(inst) != current:
            current = cluster_of(inst)
            lines.append(f"use_cluster {current}")
        pins = {p: resolve(n) if p not in OUTPUT_PINS else names[n]
                for p, n in sorted(new.pins[inst].items()) if p not in SKIPPED_PINS}
        clock = new.pins[inst].get("CLK")
        peers = sorted(other for other, _ in new.loads.get(clock, [])
                       if other in base.cells and is_register(base.cells[other]) and other != inst)
        clock_like = "" if clock in ("clk",) or not peers else " {" + peers[0] + "}"
        pin_text = " ".join(f"{p} {v}" for p, v in pins.items())
        lines.append(f"new_register {{{inst}}} {new.cells[inst]} {{{pin_text}}}{clock_like}")
    for inst in removed:
        lines.append(f"remove_cell {{{inst}}}")

    cells = gates + len(new_registers)
    summary = (f"{len(changed)} changed sinks, {gates} new gates, {len(new_registers)} new registers, "
               f"{len(removed)} removed registers")
    with open(args.output, "w") as output:
        output.write("# " + summary + "\n")
        output.write("\n".join(lines) + "\n")
    print(f"eco_edits: {summary}, {args.output}")
    for sink in changed[:20]:
        print(f"eco_edits: changed {sink[0]}/{sink[1]}")
    if cells > args.max_cells:
        sys.exit(f"eco_edits: {cells} cells before spares, over the limit of {args.max_cells}")


if __name__ == "__main__":
    main()
