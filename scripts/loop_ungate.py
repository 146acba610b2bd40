"""Turn the clock gates of one flat side of a loop proof into register enables.

Run by scripts/loop_equiv.tcl as `yosys -q -y scripts/loop_ungate.py`, with LOOP_UNGATE_IN
(RTLIL of the flat module, the clock gate read as a black box), LOOP_UNGATE_OUT,
LOOP_UNGATE_CLOCK (the clock port) and LOOP_UNGATE_GATE (the clock gate's module).

The clock gate (orford_clock_gate) latches enable | test_enable while the clock is low and
passes the rising edge only when the latch holds 1. In a cycle-based reading that is a
register enable sampled at the edge, so each register behind a gate is clocked by the clock
port again and takes enable | test_enable as its enable. Then every register runs on the one
clock, and the miter needs no model of clock edges as data. Anything else fails: a gated clock
that reaches more than register clock pins, a register kind other than $dff and $dffe, a
register on any clock but the port, or a latch.
"""
import os
import sys

from pyosys import libyosys as ys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from loop_nets import Nets  # noqa: E402



def fail(message):
    print(f"loop_ungate: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def main():
    source = os.environ["LOOP_UNGATE_IN"]
    target = os.environ["LOOP_UNGATE_OUT"]
    clock_name = os.environ["LOOP_UNGATE_CLOCK"]

    design = ys.Design()
    ys.run_pass(f"read_rtlil {source}", design)
    modules = [module for module in design.modules_.values() if not module.get_blackbox_attribute()]
    if len(modules) != 1:
        fail(f"{source} holds {len(modules)} modules that are not black boxes, where one was wanted")
    module = modules[0]
    nets = Nets(module)

    gate_type = "\\" + os.environ.get("LOOP_UNGATE_GATE", "orford_clock_gate")
    clock_wire = module.wire(ys.IdString("\\" + clock_name))
    if clock_wire is None or not clock_wire.port_input:
        kinds = sorted({cell.type.str() for cell in module.cells_.values()
                        if cell.type.str() == gate_type or "dff" in cell.type.str().lower()
                        or "latch" in cell.type.str().lower()})
        if kinds:
            fail(f"{module.name.str()} has no input port {clock_name}, but holds {', '.join(kinds)}")
        ys.run_pass(f"write_rtlil {target}", design)
        print(f"{module.name.str()[1:]}: logic alone, no register")
        return
    clock_signal = ys.SigSpec(clock_wire)
    clock = nets(clock_signal)

    gates = [cell for cell in list(module.cells_.values()) if cell.type.str() == gate_type]
    gated = {}
    for gate in gates:
        gate_clock = nets(gate.getPort(ys.IdString("\\clk")))
        if gate_clock != clock:
            fail(f"clock gate {gate.name.str()} is not on the clock port")
        enable = module.Or(ys.IdString(f"$ungate_enable_{len(gated)}"),
                           gate.getPort(ys.IdString("\\enable")),
                           gate.getPort(ys.IdString("\\test_enable")))
        output = nets(gate.getPort(ys.IdString("\\gated_clk")))
        if len(output) != 1 or output[0][0] == "const":
            fail(f"clock gate {gate.name.str()} drives no single net")
        gated[output[0]] = (gate, enable)

    converted = 0
    cells = [cell for cell in list(module.cells_.values()) if cell.type.str() != gate_type]
    for cell in cells:
        kind = cell.type.str()
        if kind in ("$dlatch", "$adlatch", "$dlatchsr", "$_DLATCH_P_", "$_DLATCH_N_"):
            fail(f"latch {cell.name.str()} in {module.name.str()}")
        for port, signal in cell.connections_.items():
            bits = [bit for bit in nets(signal) if bit in gated]
            if not bits:
                continue
            if port.str() != "\\CLK" or kind not in ("$dff", "$dffe"):
                fail(f"a gated clock reaches {kind} {cell.name.str()} on {port.str()}")
        if kind not in ("$dff", "$dffe"):
            if "dff" in kind or "DFF" in kind:
                fail(f"register {cell.name.str()} of kind {kind}, where $dff or $dffe was wanted")
            continue
        if not cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool():
            fail(f"register {cell.name.str()} on the falling edge")
        cell_clock = nets(cell.getPort(ys.IdString("\\CLK")))
        if cell_clock == clock:
            continue
        if cell_clock[0] not in gated:
            fail(f"register {cell.name.str()} on a clock that is neither the port nor a gate")
        enable = gated[cell_clock[0]][1]
        data = cell.getPort(ys.IdString("\\D"))
        output = cell.getPort(ys.IdString("\\Q"))
        if kind == "$dffe":
            own = cell.getPort(ys.IdString("\\EN"))
            if not cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool():
                own = module.Not(ys.IdString(f"$ungate_own_{converted}"), own)
            enable = module.And(ys.IdString(f"$ungate_both_{converted}"), enable, own)
        name = cell.name
        module.remove(cell)
        module.addDffe(name, clock_signal, enable, data, output)
        converted += 1

    for gate, _ in gated.values():
        module.remove(gate)

    ys.run_pass("opt_clean", design)
    ys.run_pass(f"write_rtlil {target}", design)

    # each register and the public wires that its output drives, for a link that compares
    # the registers of both sides (scripts/loop_equiv.tcl)
    registers = os.environ.get("LOOP_UNGATE_REGS")
    if registers:
        lines = []
        for cell in module.cells_.values():
            if cell.type.str() not in ("$dff", "$dffe"):
                continue
            wires = sorted({bit.wire.name.str()[1:] for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector()
                            if bit.wire is not None and bit.wire.name.str().startswith("\\")})
            lines.append(f"{cell.name.str()}\t{' '.join(wires)}\n")
        with open(registers, "w") as handle:
            handle.write("".join(sorted(lines)))

    print(f"{module.name.str()[1:]}: {len(gates)} clock gate(s) read as enables of {converted} register(s)")


main()
