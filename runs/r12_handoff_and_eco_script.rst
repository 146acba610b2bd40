r12: hand-off views and the ECO script on the routed base
=========================================================

All runs used a copy of the routed layout of r09 (RTL 4ea82d4) at 4 threads.
The flow's stamps matched the checkout, so no run rebuilt a stage.

Hand-off views
--------------

``make handoff-base`` wrote the nine views of the base revision in about a
minute, most of it the two extractions and the two constraint sessions. Its
check of the views passed.

==================== ============= ==============================================
View                 Bytes         Check
==================== ============= ==============================================
``orford.gds``       148,313,242   top cell ``orford``, 283.338 x 178.74 um
``orford.lef``       111,560       693 pins, 745 shapes, all equal to the DEF's
``orford.v``         13,917,293    691 ports, as the DEF's signal pins
``orford_ss.lib``    1,887,314     284 inputs with setup and hold, 384 outputs
``orford_ff.lib``    1,954,833     the same arcs, every output faster than at SS
``orford_ss.spef``   157,775,513   109,254 nets
``orford_ff.spef``   157,775,413   109,254 nets
``orford_func.sdc``  730,476       847 and 1,250 ps clocks, 1,372 port delays
``orford_shift.sdc`` 731,165       10,000 ps clocks, 1,372 port delays
==================== ============= ==============================================

====================================== ========= =========
Figure                                 SS        FF
====================================== ========= =========
Longest clock-to-output, ``clk``       554.2 ps  327.2 ps
Longest clock-to-output, ``axi_clk``   526.5 ps  322.4 ps
``clk`` insertion delay, min to max    220-287   135-171
``axi_clk`` insertion delay            187-202   121-131
====================================== ========= =========

The clock-to-output figures are the late arcs at the smallest slew and load
(``cu_ready`` and ``scan_out[15]``). The models have no arc for
``axi_bresp[1:0]`` and ``axi_rresp[0]``, which the block does not read. The
models warn that exceptions with a ``-to`` point are left out, so the reset
inputs carry ordinary setup and hold arcs. ``make handoff-eco`` without an ECO
database stops with::

    handoff: the ECO revision has no build/eco/eco_final.odb; build it with make eco-layout, or set ECO_ROUTED_ODB

ECO script on a stand-in edit list
----------------------------------

``make eco-standin`` ran ``flow/eco.tcl`` with ``eco/standin_edits.tcl``,
which has the form that the real patch's list will take and changes no port.
The XOR2 of the list went onto the spare ``spare_context0_xor2x1_0``. The
AND2 has no family in the cluster and was added as a new cell. The two new
registers went onto ``spare_context0_clock_leaf`` as SDFHx1 and into chain 3
ahead of ``row_credits[7]``, each link with a BUFx2, so the chain grew from
1,130 to 1,132 flops and kept its polarity. The script took 14 s, and the
GDS merge 12 s.

From the log::

    eco: cells added 5, removed 0, resized 0, moved 0
    eco: fill, decap and tap cells 122621 before, 122619 after
    eco: spares used 1, nets rewired 15, router violations 0
    eco: clock tree cells 3529 before, 3529 after, 0 changed
    eco_standin_reg0/SI (SDFHx1_ASAP7_75t_L)  194.6  217.4   22.8 (MET)
    eco_standin_reg1/SI (SDFHx1_ASAP7_75t_L)  174.8  200.9   26.1 (MET)

=========================== ============ ============
Figure                      Base         After ECO
=========================== ============ ============
Setup WNS at SS (ps)        -64.1        -64.1
Setup TNS (ps)              -823.4       -823.4
Worst hold (ps)             +10.1        +10.1
Router violations           0            0
Chain 3 flops               1,130        1,132
=========================== ============ ============

Slack is the script's own, from parasitics extracted before and after with
the base's constraints. The detailed router took six iterations to clear
the M2 spacing violations around the new cells. ``make scan-sim`` on the
patched netlist and chain list passed on all 16 chains, chain 3 with 1,132
shifts and no inversion. ``make handoff-eco`` on the stand-in, written to a
folder of its own, passed its check (109,260 nets in each SPEF).

Edit list from a netlist
------------------------

``scripts/eco_edits.py`` compares the resynthesized netlist with the base's
synthesis cone by cone and writes the edit list onto the routed netlist's
nets. The base's synthesized netlist against itself gave no edit (5 s). The
routed netlist cannot serve for that comparison, because the flow's repair
restructured so much logic that 8,236 cones of registers, clock gates,
macros and ports differ from the synthesized ones.

A test netlist was made by hand from the base's synthesized netlist: a new
register ``g_context[0].u_context.merge_level_q[0]`` on ``clk``, fed by an
XOR2 of ``cu_data[3]`` and ``released_row``, and an AND2 of its output with
the old D of ``row_credits[6]``. The script found the two changed cones and
wrote two gates and the register. ``make eco-layout`` on that netlist put
the XOR2 on the spare ``spare_context0_xor2x1_0``, added the AND2, hung the
register on ``spare_context0_clock_leaf`` and stitched it alone into chain 3,
which the script warned turns that chain's scan-out polarity.

The new register's D missed hold by 9.0 ps at FF after routing in a first
run. The script now puts delay buffers ahead of every changed endpoint below
the flow's 20 ps margin, judged on the base's wires with estimates for the
new ones, four at most. It added four BUFx2, which took the estimate from
-25.5 to 14.2 ps (a warning names the pin), and D held by 29.2 ps once the
routed wires were extracted. The estimate of the new wires is the more
pessimistic one here.

=========================== ============ ============ ============
Figure                      Base         Stand-in     Test netlist
=========================== ============ ============ ============
Cells added / moved         n/a          5 / 0        7 / 0
Spares used                 n/a          1            1
Hold buffers added          n/a          0            4
Nets rewired                n/a          15           17
Router violations           0            0            0
Setup WNS at SS (ps)        -64.1        -64.1        -64.1
Worst hold (ps)             +10.1        +10.1        +10.1
Chain 3 flops, inverted     1,130, no    1,132, no    1,131, yes
=========================== ============ ============ ============

``make scan-sim`` passed on both patched netlists with their chain lists.

Not run or not checked: sign-off of either patched layout, equivalence, the
DRC deck on their GDS and antennas beyond the router's own repair. No
resynthesis of the changed RTL was at hand, so the comparison has not met
one, and it relies on the unchanged cones coming out of synthesis as they
did for the base.
