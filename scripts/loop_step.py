"""Write the one-step check of a loop proof link with a refinement map.

Run by scripts/loop_equiv.tcl as `yosys -q -y scripts/loop_step.py` for a link whose golden
folder holds MODULE.map. Environment: LOOP_STEP_WORK (the link's work folder, which holds
golden.step.il and candidate.step.il: each side flat, its clock gates read as register
enables by scripts/loop_ungate.py, and the reset sequence simulated into the registers'
init values), LOOP_STEP_MAP (the map file) and LOOP_TOP (the module).

Each side's registers are cut: a register becomes an input q_NAME (its value at the start of
a cycle) and an output d_NAME (its value at the end). A register is named by the wire that
it writes (for a struct or an array, the whole wire, with the bits that no register drives
carried along unchanged), or else by its own name, with every character other than a
letter, digit or underscore written as '_'. The sides are written as loop_golden and
loop_candidate (golden.step.v, candidate.step.v).

Only the golden register bits that can reach an output are compared: the cone of the
outputs, widened by the next value of each register bit that it reaches, on a gate-level
copy of the side. A bit outside it never changes an output, so its value does not matter.

The map file gives each register of the golden side as an expression over the candidate's
registers, and states invariants over the candidate's registers. One line each, '#' starts
a comment:
    state      TYPE  NAME          the SystemVerilog type under which the map reads a
                                   candidate register (logic [W-1:0] where none is given)
    map        NAME  EXPRESSION    a golden register from the candidate's registers
    invariant  NAME  EXPRESSION    a condition on the candidate's registers
    assume     NAME  EXPRESSION    a contract of the module's environment, over its inputs
                                   and the candidate's registers, which the file states
                                   and an assertion of the RTL checks in simulation
A golden register without a map line is the candidate's register of the same name, which
must exist with the same width.

loop_step (step.sv) then checks, as one combinational output 'bad' that must be 0 for every
value of the module's inputs and of the candidate's registers:
  - at the start of a cycle where the invariants hold and the golden registers are the map
    of the candidate's, both sides drive the same outputs, the candidate's registers at the
    end of the cycle meet the invariants again, and the golden registers at the end of the
    cycle are the map of the candidate's;
  - the state that the reset sequence leaves on the candidate meets the invariants, and the
    map of it is the state that the reset sequence leaves on the golden side.
The first check is made only in cycles whose inputs keep every assume line, so the proof
holds for every input sequence that keeps the contract.
By induction over the cycles both sides then drive the same outputs in every cycle after the
reset sequence, for every input sequence, resets included.

As in the sequential route, registers that the reset does not set start at zero, and an x
in either side's logic is read as 0 (setundef -zero). The check is proved by ABC's iprove;
a counterexample, no answer or a crash fails the link (scripts/loop_equiv.tcl).
"""
import json
import os
import re
import sys

from pyosys import libyosys as ys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from loop_nets import Nets  # noqa: E402


def fail(message):
    print(f"loop_step: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def ident(name):
    """a port name as a SystemVerilog identifier, escaped where it holds the path of a cut macro"""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def prefixes(cell_name):
    """the names that a register cell of read_slang may write, longest first:
    $driver$NAME[i].field gives NAME[i].field, NAME[i] and NAME"""
    name = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else cell_name
    names = [name]
    while True:
        stripped = re.sub(r"(\[[^\[\]]*\]|\.[A-Za-z_][A-Za-z0-9_]*)$", "", name)
        if stripped == name or not stripped:
            return names
        names.append(stripped)
        name = stripped


def side(work, label):
    design = ys.Design()
    ys.run_pass(f"read_rtlil {work}/{label}.step.il", design)
    modules = [m for m in design.modules_.values() if not m.get_blackbox_attribute()]
    if len(modules) != 1:
        fail(f"the {label} side holds {len(modules)} modules, where one was wanted")
    module = modules[0]
    nets = Nets(module)

    cells = [c for c in module.cells_.values() if c.type.str() in ("$dff", "$dffe")]
    others = sorted({c.type.str() for c in module.cells_.values()
                     if ("dff" in c.type.str().lower() or "latch" in c.type.str().lower())
                     and c.type.str() not in ("$dff", "$dffe")})
    if others:
        fail(f"the {label} side holds registers of kind {', '.join(others)}")

    # the init value of each net bit, as the reset sequence left it on the wires
    init = {}
    for wire in module.wires_.values():
        attribute = ys.IdString("\\init")
        if not wire.has_attribute(attribute):
            continue
        value = wire.attributes[attribute]
        text = value.as_string()[::-1]
        for offset in range(wire.width):
            init[nets(ys.SigSpec(wire, offset, 1))[0]] = text[offset] if offset < len(text) else "x"

    # group the register cells by the signal that they write, and name each group by the wire
    # of that name when the wire is exactly the group's outputs
    groups = {}
    for cell in cells:
        q = set(nets(cell.getPort(ys.IdString("\\Q"))))
        group = cell.name.str()
        for name in prefixes(cell.name.str()):
            wire = module.wire(ys.IdString("\\" + name))
            if wire is not None and q <= set(nets(ys.SigSpec(wire))):
                group = name
                break
        groups.setdefault(group, []).append(cell)
    states = []
    for name in sorted(groups):
        members = groups[name]
        q_bits = {}
        for cell in members:
            for index, bit in enumerate(nets(cell.getPort(ys.IdString("\\Q")))):
                q_bits[bit] = (cell, index)
        wire = module.wire(ys.IdString("\\" + name))
        if wire is not None:
            # a register named by its wire, with the wire's width; bits that no register of
            # the group drives (synthesis removed them as unread) are carried unchanged and
            # are not compared
            keys = nets(ys.SigSpec(wire))
            states.append((sanitize(name), [q_bits.get(k) for k in keys], keys))
        else:
            for cell in members:
                q = nets(cell.getPort(ys.IdString("\\Q")))
                states.append((sanitize(cell.name.str().replace("$driver$", "")),
                               [(cell, i) for i in range(len(q))], q))
    names = [s[0] for s in states]
    if len(set(names)) != len(names):
        fail(f"two registers of the {label} side have one name: {sorted(n for n in names if names.count(n) > 1)}")

    table = {}
    for name, bits, keys in states:
        width = len(bits)
        q_wire = module.addWire(ys.IdString(f"\\q_{name}"), width)
        d_wire = module.addWire(ys.IdString(f"\\d_{name}"), width)
        q_wire.port_input = True
        d_wire.port_output = True
        value = "".join(init.get(k, "x") if bits[i] else "0" for i, k in enumerate(keys))[::-1]
        mask = "".join("1" if bit else "0" for bit in bits)[::-1]
        table[name] = {"width": width, "init": value.replace("x", "0").replace("z", "0"), "mask": mask}
        # next value of each bit: D where the register is enabled, else Q
        d_parts = []
        for position, entry in enumerate(bits):
            if entry is None:
                d_parts.append(ys.SigSpec(q_wire, position, 1))
                continue
            cell, index = entry
            data = cell.getPort(ys.IdString("\\D")).extract(index, 1)
            if cell.type.str() == "$dffe":
                enable = cell.getPort(ys.IdString("\\EN"))
                if not cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool():
                    enable = module.Not(ys.IdString(f"$step_en_n_{name}_{position}"), enable)
                data = module.Mux(ys.IdString(f"$step_next_{name}_{position}"),
                                  ys.SigSpec(q_wire, position, 1), data, enable)
            d_parts.append(data)
        for position, part in enumerate(d_parts):
            module.connect(ys.SigSpec(d_wire, position, 1), part)
    # cut: each register's output is driven by its q input; the cells go
    for name, bits, keys in states:
        q_wire = module.wire(ys.IdString(f"\\q_{name}"))
        for position, entry in enumerate(bits):
            if entry is None:
                continue
            cell, index = entry
            module.connect(cell.getPort(ys.IdString("\\Q")).extract(index, 1), ys.SigSpec(q_wire, position, 1))
    for cell in cells:
        module.remove(cell)
    module.fixup_ports()
    ys.run_pass("opt_clean", design)
    ys.run_pass(f"rename {module.name.str()[1:]} loop_{label}", design)
    ys.run_pass("setundef -undriven -zero", design)
    # bit-wise multiplexers (masked writes into arrays) have no Verilog form
    ys.run_pass("bwmuxmap", design)
    ys.run_pass(f"write_verilog -noattr {work}/{label}.step.v", design)

    # the register bits that can reach an output: the cone of the module's outputs, widened
    # by the next value of every register bit that it reaches, on a gate-level copy
    ys.run_pass("design -save everted", design)
    ys.run_pass("techmap; opt_clean", design)
    module = design.module(ys.IdString(f"\\loop_{label}"))
    nets = Nets(module)
    drivers = {}
    for cell in module.cells_.values():
        inputs, outputs = [], []
        for port, signal in cell.connections_.items():
            (outputs if cell.output(port) else inputs).extend(nets(signal))
        for bit in outputs:
            drivers.setdefault(bit, []).extend(inputs)
    q_of = {}
    d_of = {}
    for name in table:
        q = nets(ys.SigSpec(module.wire(ys.IdString(f"\\q_{name}"))))
        d = nets(ys.SigSpec(module.wire(ys.IdString(f"\\d_{name}"))))
        for position, bit in enumerate(q):
            q_of[bit] = (name, position)
            d_of[(name, position)] = d[position]
    frontier = []
    for wire in module.wires_.values():
        if wire.port_output and not wire.name.str().startswith("\\d_"):
            frontier.extend(nets(ys.SigSpec(wire)))
    seen = set()
    relevant = set()
    while frontier:
        bit = frontier.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in q_of and q_of[bit] not in relevant:
            relevant.add(q_of[bit])
            frontier.append(d_of[q_of[bit]])
        frontier.extend(drivers.get(bit, []))
    for name, entry in table.items():
        mask = entry["mask"][::-1]
        entry["mask"] = "".join("1" if mask[i] == "1" and (name, i) in relevant else "0"
                                for i in range(entry["width"]))[::-1]
    ys.run_pass("design -load everted", design)

    module = design.module(ys.IdString(f"\\loop_{label}"))
    ports = {}
    for wire in module.wires_.values():
        if wire.port_input or wire.port_output:
            ports[wire.name.str()[1:]] = {"dir": "in" if wire.port_input else "out", "width": wire.width}
    return table, ports


def read_map(path):
    types, maps, invariants, assumptions = {}, {}, [], []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            kind = line.split(None, 1)[0]
            if kind == "state":
                fields = line.split()
                if len(fields) < 3:
                    fail(f"{path}:{number}: not 'state TYPE NAME'")
                types[fields[-1]] = " ".join(fields[1:-1])
            elif kind in ("map", "invariant", "assume"):
                fields = line.split(None, 2)
                if len(fields) != 3 or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", fields[1]):
                    fail(f"{path}:{number}: not '{kind} NAME EXPRESSION'")
                if kind == "map":
                    if fields[1] in maps:
                        fail(f"{path}:{number}: {fields[1]} mapped twice")
                    maps[fields[1]] = fields[2]
                elif kind == "assume":
                    assumptions.append((fields[1], fields[2]))
                else:
                    invariants.append((fields[1], fields[2]))
            else:
                fail(f"{path}:{number}: unknown line: {raw.rstrip()}")
    return types, maps, invariants, assumptions


def main():
    work = os.environ["LOOP_STEP_WORK"]
    if not os.environ.get("LOOP_STEP_MAP"):
        fail("LOOP_STEP_MAP names no map file")
    map_path = os.environ["LOOP_STEP_MAP"]
    types, maps, invariants, assumptions = read_map(map_path)
    golden, golden_ports = side(work, "golden")
    candidate, candidate_ports = side(work, "candidate")
    if not golden or not candidate:
        fail("a side has no register; a link of logic alone needs no map")

    for name in maps:
        if name not in golden:
            fail(f"{map_path} maps {name}, which is no register of the golden side; "
                 f"the golden side's registers not in the candidate: {sorted(set(golden) - set(candidate))}")
    for name in types:
        if name not in candidate:
            fail(f"{map_path} gives a type to {name}, which is no register of the candidate")
    for name, entry in golden.items():
        if name in maps:
            continue
        if name not in candidate:
            fail(f"golden register {name} has no map line and the candidate has no register of that name; "
                 f"the candidate's registers not in the golden side: {sorted(set(candidate) - set(golden))}")
        if candidate[name]["width"] != entry["width"]:
            fail(f"golden register {name} has no map line and the candidate's is {candidate[name]['width']} bits wide, not {entry['width']}")

    # the module's own ports: those of both sides that are no register cut
    def own(ports):
        return {n: p for n, p in ports.items() if not re.match(r"[qd]_", n) or
                (n[2:] not in golden and n[2:] not in candidate)}
    golden_own, candidate_own = own(golden_ports), own(candidate_ports)
    if golden_own != candidate_own:
        fail(f"the sides' ports differ: {sorted(set(golden_own.items()) ^ set(candidate_own.items()))}")
    inputs = sorted(n for n, p in golden_own.items() if p["dir"] == "in")
    outputs = sorted(n for n, p in golden_own.items() if p["dir"] == "out")

    def decl(name):
        return types.get(name, f"logic [{candidate[name]['width'] - 1}:0]")

    lines = ["// generated by scripts/loop_step.py from the link's map file; not committed\n",
             "module loop_map\n  import orford_pkg::*;\n(\n"]
    ports = [f"  input  {decl(n)} {n}" for n in sorted(candidate)]
    ports += [f"  input  logic [{golden_own[n]['width'] - 1}:0] {ident(n)}" for n in inputs if n not in candidate]
    ports += [f"  output logic [{golden[n]['width'] - 1}:0] g_{n}" for n in sorted(golden)]
    ports += ["  output logic ok", f"  output logic [{max(len(invariants), 1) - 1}:0] held", "  output logic kept"]
    lines.append(",\n".join(ports) + "\n);\n")
    for name in sorted(types):
        lines.append(f"  if ($bits({name}) != {candidate[name]['width']}) begin : g_width_{name}\n"
                     f"    $error(\"loop_map: {name} is {candidate[name]['width']} bits wide\");\n  end\n")
    for name in sorted(golden):
        lines.append(f"  assign g_{name} = {maps.get(name, name)};\n")
    if invariants:
        for index, (name, expression) in enumerate(invariants):
            lines.append(f"  assign held[{index}] = 1'({expression}); // {name}\n")
    else:
        lines.append("  assign held = 1'b1;\n")
    if assumptions:
        lines.append("  assign kept = " + " && ".join(f"1'({expression})" for _, expression in assumptions) + ";\n")
    else:
        lines.append("  assign kept = 1'b1;\n")
    lines.append("  assign ok = &held;\nendmodule\n\n")

    inits = {n: candidate[n]["init"] for n in candidate}
    lines.append("module loop_step (\n")
    top_ports = [f"  input logic [{golden_own[n]['width'] - 1}:0] {ident(n)}" for n in inputs]
    top_ports += [f"  input logic [{candidate[n]['width'] - 1}:0] c_{n}" for n in sorted(candidate)]
    top_ports += ["  output logic bad", "  output logic [5:0] why",
                  f"  output logic [{len(golden) - 1}:0] why_next", f"  output logic [{len(outputs) - 1}:0] why_out"]
    lines.append(",\n".join(top_ports) + "\n);\n")
    for prefix, table in (("g", golden), ("gn", golden), ("ge", golden), ("gi", golden), ("cn", candidate)):
        for name in sorted(table):
            lines.append(f"  logic [{table[name]['width'] - 1}:0] {prefix}_{name};\n")
    for prefix in ("go", "co"):
        for name in outputs:
            lines.append(f"  logic [{golden_own[name]['width'] - 1}:0] {ident(prefix + '_' + name)};\n")
    held_width = max(len(invariants), 1)
    lines.append(f"  logic ok_now, ok_next, ok_init, kept_now, kept_next, kept_init;\n"
                 f"  logic [{held_width - 1}:0] held_now, held_next, held_init;\n")

    def connections(own_inputs, state_prefix, next_prefix, out_prefix, table):
        items = [f".{ident(n)}({ident(n)})" for n in own_inputs]
        items += [f".q_{n}({state_prefix}_{n})" for n in sorted(table)]
        items += [f".d_{n}({next_prefix}_{n})" for n in sorted(table)]
        items += [f".{ident(n)}({ident(out_prefix + '_' + n)})" for n in outputs]
        return ",\n    ".join(items)

    lines.append(f"  loop_golden u_golden (\n    {connections(inputs, 'g', 'gn', 'go', golden)}\n  );\n")
    lines.append(f"  loop_candidate u_candidate (\n    {connections(inputs, 'c', 'cn', 'co', candidate)}\n  );\n")

    def map_instance(label, state, out, ok, held, kept):
        items = [f".{n}({state(n)})" for n in sorted(candidate)]
        items += [f".{ident(n)}({ident(n)})" for n in inputs if n not in candidate]
        items += [f".g_{n}({out}_{n})" for n in sorted(golden)]
        items += [f".ok({ok})", f".held({held})", f".kept({kept})"]
        return f"  loop_map u_map_{label} (\n    " + ",\n    ".join(items) + "\n  );\n"

    lines.append(map_instance("now", lambda n: f"c_{n}", "g", "ok_now", "held_now", "kept_now"))
    lines.append(map_instance("next", lambda n: f"cn_{n}", "ge", "ok_next", "held_next", "kept_next"))
    lines.append(map_instance("init", lambda n: f"{candidate[n]['width']}'b{inits[n]}", "gi", "ok_init", "held_init",
                              "kept_init"))

    def concat(prefix, names):
        return "{" + ", ".join(ident(f"{prefix}_{n}") for n in names) + "}" if names else "1'b0"

    golden_names = sorted(golden)
    golden_init = "{" + ", ".join(f"{golden[n]['width']}'b{golden[n]['init']}" for n in golden_names) + "}"
    golden_mask = "{" + ", ".join(f"{golden[n]['width']}'b{golden[n]['mask']}" for n in golden_names) + "}"
    lines.append(f"  assign why[0] = !ok_init;\n")
    lines.append(f"  assign why[1] = (({concat('gi', golden_names)} ^ {golden_init}) & {golden_mask}) != '0;\n")
    lines.append(f"  assign why[2] = ok_now && kept_now && {concat('go', outputs)} != {concat('co', outputs)};\n")
    lines.append(f"  assign why[3] = ok_now && kept_now && !ok_next;\n")
    lines.append(f"  assign why[4] = ok_now && kept_now && (({concat('gn', golden_names)} ^ {concat('ge', golden_names)}) & {golden_mask}) != '0;\n")
    lines.append("  assign why[5] = 1'b0;\n")
    # for reading a counterexample: which golden register, which output (step.json names them)
    for index, name in enumerate(golden_names):
        lines.append(f"  assign why_next[{index}] = ((gn_{name} ^ ge_{name}) & {golden[name]['width']}'b{golden[name]['mask']}) != '0;\n")
    for index, name in enumerate(outputs):
        lines.append(f"  assign why_out[{index}] = {ident('go_' + name)} != {ident('co_' + name)};\n")
    lines.append("  assign bad = |why;\nendmodule\n")
    with open(f"{work}/step.sv", "w") as handle:
        handle.write("".join(lines))
    with open(f"{work}/step.json", "w") as handle:
        json.dump({"golden": golden, "candidate": candidate, "inputs": inputs, "outputs": outputs,
                   "invariants": [n for n, _ in invariants], "assumptions": [n for n, _ in assumptions],
                   "why_next": golden_names, "why_out": outputs}, handle, indent=1)
    print(f"loop_step: {len(golden)} golden registers, {len(maps)} mapped, {len(candidate)} candidate "
          f"registers, {len(invariants)} invariants, {len(assumptions)} assumptions, {len(outputs)} outputs compared")


main()
