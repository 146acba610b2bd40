r02: first placement at four contexts
=====================================

Synthesis 253,318 cells, then the designed floorplan, scan flop swap, taps,
power grid, global and detailed placement. The RTL was the working copy of
the files committed in b399306. Slack is with ideal clocks, placement wires,
5% OCV and the limits' uncertainty.

====================== =================================
Item                   Result
====================== =================================
Core, die              455.38 x 284.58 um, 459.70 x 288.90 um
Placed cells           286,009, 15,380 taps, 40 macros
Utilization            64.2%
Global placement       overflow 0.0999
Setup, clk             WNS -621.5 ps, TNS -4,659 ns
axi_clk                meets 1,250 ps (fmax 1,019 ps period)
Early sign-off         PARTIAL, 5 passed
====================== =================================

The failing paths fall in groups:

=================== ========== =============================================
Worst slack         Endpoints  From and to
=================== ========== =============================================
-621 ps             2,121      neighbour fetch to the rest of the context
-612 ps             872        neighbour fetch to the line-buffer banks
-588 ps             2,550      neighbour fetch to itself (wavefront credits)
-564 ps             1,525      neighbour fetch to the store
-555 ps             288        temporal scaling to final motion
-544 ps             127        configuration to neighbour fetch
-536 ps             2,155      mo_ready to final motion
-500 ps             1,452      final motion to final motion (the loop)
=================== ========== =============================================

The neighbour fetch computes positions, availability and cross-context
wavefront credits in one cycle. The scaling leaves about 1.1 ns of adders to
final motion, and mo_ready holds 2,155 registers, where the plan allows at
most 16 clock-gate enables and holds per context. The fixes went into the RTL:
registered wavefront signals and availability split over the two cycles of a
CU slot, rounding and clipping finished inside the scaling stages, the loop
restructured cycle-exactly against its RTL of record, and the registers that
mo_ready holds put behind clock gates.

The early sign-off run (lock, sdc, constrained, exceptions, taps) passed. The
floorplan check passed except for the scan chains, which are not stitched at
this stage.
