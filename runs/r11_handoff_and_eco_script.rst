r11: hand-off views and the ECO script on the routed base
=========================================================

Both runs used a copy of the routed layout of r09 (RTL 4ea82d4) at 4 threads.
The flow's stamps matched the checkout, so neither run rebuilt a stage.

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

Not run or not checked: sign-off of the stand-in layout, equivalence, the
DRC deck on its GDS and antennas beyond the router's own repair. The netlist
comparison that will write the real edit list does not exist yet.
