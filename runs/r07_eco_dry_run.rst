r07: ECO dry run on the routed base
===================================

A first ECO script, ``flow/eco_dry_run.tcl``, was run by ``make eco-dry-run``
on a copy of the routed base (``6_final.odb`` and ``6_final.sdc``, copied to
``build/eco``). It adds two scan flops on the clock leaf that was split for
the spare cluster of context 0 and feeds their D from a spare gate of that
cluster. It then puts them into the nearest scan chain, places them with
every other cell locked, routes the touched nets incrementally and writes the
patched layout as ``build/eco/eco_dry_run.def``. The run used 4 threads and
took 24 s of wall time, of which 4 s were detailed routing and 14 s were the
two extractions with their timing reports.

The function is a stand-in. The spare XOR2 ``spare_context0_xor2x1_0`` was
taken off its TIELO net and its inputs were joined to the two nearest
ordinary nets of context 0 (``_019069_`` and ``_019070_``). Its output
drives the D pins of both new flops, and nothing reads the flops outside the
scan chain. A real revision will take its gates and nets from the
resynthesized RTL.

Edits
-----

=========================== ============================================================
Object                      Change
=========================== ============================================================
``eco_flop_0``, ``_1``      new SDFHx1, CLK on ``spare_context0_clock_leaf``, SE on the
                            scan enable net of the next flop in the chain
``eco_hold_0``, ``_1``      new BUFx2, one on each new scan link
``spare_context0_xor2x1_0`` inputs moved from the tie net to two nets of context 0,
                            output on the new net ``eco_spare_d``
scan chain 3                ``row_credits[6]`` QN, its hold buffer, ``eco_flop_0``,
                            ``eco_hold_0``, ``eco_flop_1``, ``eco_hold_1``, then
                            ``row_credits[5]`` SI
=========================== ============================================================

The flops go in as a pair, so the chain keeps its polarity at scan_out. The
updated chain list is written beside the DEF (``eco_scan_chains.txt``), in
which chain 3 grows from 1,125 to 1,127 flops. The script finds every object
by query. The cluster is named by ``ECO_CLUSTER``, the leaf is the half of
the split leaf nearer the cluster centre, and the chain link is the SI of
the nearest flop on that leaf whose SI has a driver.

Results
-------

================================== ============ ============
Figure                             Base         After ECO
================================== ============ ============
Cells added / removed / moved      n/a          4 / 0 / 0
Nets with new wires                n/a          11
Router violations                  0            0
Registers on the leaf              8            10
Setup WNS at SS (ps)               -77.0        -77.0
Setup TNS (ns)                     -7.090       -7.089
Worst hold at SS (ps)              +12.0        +12.0
Worst hold at FF (ps)              +6.3         +6.3
Hold at ``row_credits[5]/SI``, FF  +27.2        +26.0
================================== ============ ============

Slack is from parasitics extracted from the routed metal with the platform's
extraction rules, before and after the patch, with propagated clocks and the
base's own constraints. The cells exclude fill and decap cells, which were
taken out before placement and put back after it (114,890 before, 114,889
after). A net counts as rewired when its wire length or bounding box
changed. The eleven that did are exactly the nets whose pins were edited:
the tie net, the two tapped nets, the scan enable net, the leaf net, the old
chain link and five new nets. The new cells landed within 3.0 um of the
cluster centre. The two halves of the split leaf held 8 and 7 registers, so
with a leaf size of 20 the cluster's half still has room for 10 more.

The first version joined the flops QN to SI with no buffer. Both new shift
links then met hold at FF by less than the flow's 20 ps margin, because the
flops share one leaf and have no skew between them. A BUFx2 on each link,
the cell the flow's own hold repair used on the other links, brought them
above it.

======================================== ============== ==============
Hold at FF (ps)                          Bare links     With BUFx2
======================================== ============== ==============
``eco_flop_1/SI``                        +13.5          +25.1
``row_credits[5]/SI``                    +16.0          +26.0
======================================== ============== ==============

From the run log::

    eco: cells added 4, removed 0, moved 0
    eco: nets with new wires 11, of them edited 11
    eco: router violations 0
    eco: leaf spare_context0_clock_leaf registers 8 before, 10 after
    eco_flop_1/SI (SDFHx1_ASAP7_75t_L)    176.8  201.9   25.1 (MET)
    eco_flop_0/D (SDFHx1_ASAP7_75t_L)    1079.4  662.8  416.6 (MET)

Open points
-----------

Detailed routing left one M2 spacing violation after each of its first
three iterations and none after the fourth. As a separate check, OpenROAD's
own rule check was run on a 40 x 35 um window around the cluster in both
DEFs. It reported the same 28 violations (corner spacing, end-of-line
keep-out, end-of-line spacing and metal spacing on M2 to M5) in the base and
in the patched layout, none of them on an edited net. The patch adds none,
but the base's count differs from the router's zero, which the sign-off DRC
should settle.

Not checked in this run: sign-off of the patched DEF, equivalence, antenna
rules beyond the router's own repair, the GDS merge, and the clock skew at
the new flops beyond the slack figures above. The patched database itself
is not kept, only its DEF. The script was run several times while it was
written, each time on a fresh copy of the base, and the figures are those of
the last run. A sign-off of a real ECO will need the new cells listed under
``except`` for the clock tree and placement in ``[frozen]``, as the sign-off
notes on ECOs describe.
