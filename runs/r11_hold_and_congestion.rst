r11: hold buffers, scan order and global-route overflow
=======================================================

Run r09 routed with 19,302 hold buffers for 18,350 flops, and global routing
left 3,423 tracks over the adjusted capacity. This run finds the causes of
both on the r09 layout, changes the flow, and adds a routed ECO stage to
``make final``. The RTL and its netlist are those of r09 (RTL 4ea82d4); only
the flow changed. Every stage ran at 4 threads. The figures below were
made again by ``make final`` and ``make hold-census`` from commit 6729692,
from the floorplan on, and came out the same.

Hold buffers
------------

``make hold-census`` (``scripts/hold_census.tcl``) walks back from every SI
pin through the hold cells to its driver, names the clock leaf of each flop
(the cell that drives its CLK net), and times hold at every register input
twice: on the placement estimate that the repair after the tree works on,
and on wires extracted with the platform's rules. On r09's ``6_final.odb``::

  census: hold cells 19302
  census: scan links 17560, 14454 with hold cells, 17736 hold cells on them
  census: scan links across clock leaves 9996, 9370 of them with hold cells
  census: hold cells elsewhere 1320
  census: estimate minus routed hold, estimate under 30 ps, 17581 ends:
          mean -0.38, median -0.22, 99th 4.02, 99.9th 6.46, worst 9.31 ps

So 92% of the hold cells sat on QN to SI links. Two causes add up there.
The chains were stitched by position after global placement, before the
tree existed, so 57% of the links joined flops on different leaves and
carried the skew between them. And the margin of 20 ps was above the hold
that a bare link between neighbours on one leaf has at FF (13.5 to 16.0 ps
in r07), so even those links got a buffer: 5,084 of the 7,564 same-leaf
links had one. Each buffer was a BUFx2 or BUFx4, about 14 to 20 ps at FF,
where the kit's HB1xp67 to HB4xp67 give 12 to 38 ps, but the platform's
``*xp*`` entry bars them from repair.

The margin was set against what was measured. Sign-off read 11.8 ps of hold
at FF on r09 where the flow's extraction read 10.1 ps, so the flow is the
more pessimistic of the two by 1.7 ps. The estimate that the repair uses
overstated the extracted hold by at most 9.3 ps over the ends within 30 ps,
which a margin of 10 ps covers.

Changes:

* ``flow/scan_reorder.tcl``, sourced in ``flow/cts_finish.tcl`` once the
  leaves are final (after the memory leaves and the split spare leaves),
  cuts each clock's chains again from whole leaves taken in x order, at the
  same lengths as before, and walks each chain's leaves up one half and down
  the other, nearest flop first within a leaf. Synchronizer pairs stay
  together and no chain ends on a first stage. Buffers that fed only old
  links are removed. ``scan_chains.txt`` is written anew.
* Hold repair after the tree runs on its own after setup repair, with the
  HB cells freed for it alone. The resizer otherwise picks them as small
  buffers (the first trial, with the cells freed for every stage, turned the
  scan-in port buffers into HB1xp67).
* ``HOLD_SLACK_MARGIN`` is 10 ps.

Congestion
----------

The overflow of r09 was not in the logic band. Binned by 20 um from
``congestion.rpt``, 3,166 of the 3,423 tracks were on M6, and nearly all lay
over the four motion store banks and their channels (x 100 to 190 um, y 0
to 85 um). Tracks over, by 20 um bins of the lower left corner:

::

  y\x    80   100   120   140   160   180
   60     0    21    26   117   217     1
   40     0    58    81   149   300     0
   20     1    61   105   239   407    20
    0    18   106   153   413   615    58

Logic sits at the floors of the channels beside the banks' pins (for
example an OA332 at (99.0, 4.3) um driving an OA331 at (183.5, 2.4) um), and
nets between the channels at x = 91 to 102 um and x = 181 to 192 um cross
the banks. Over a macro M1 to M4 are blocked, so M6
is the only horizontal layer, and the platform's 25% reserve left 3 to 6
tracks an edge there. The detailed router finished r09 with no violation,
so the tracks existed. ``flow/global_route.tcl`` (``PRE_GLOBAL_ROUTE_TCL``)
sets the reserve on M5 to M7 to 10%, since those layers have no cell pins
to reach and the grid's via stacks are already taken off their capacity.

Results
-------

Before is r09 (the build of commit ea0a8a2); after is this run, judged at
global route and then routed. Slack and power are from the census, on
extracted wires, with propagated clocks; power is at SS with the default
activities.

============================================ ================== ==================
Figure                                       r09                r11
============================================ ================== ==================
Instances, without fill                      113,549            96,732
Hold cells                                   19,302             2,488
HB delay cells among them                    0                  1,301
Hold buffers at the tree                     18,245             1,366
Hold buffers at global route                 1,058              1,124
Scan links with hold cells                   14,454 of 17,560   1,185 of 17,855
Scan links across clock leaves               9,996              2,338
Overflow at global route, tracks             3,423              264 (235 repaired)
Overflow on M6                               3,166              224
Detailed route, iterations to 0 violations   6                  8
Setup WNS at SS, global route (ps)           -97.0              -89.6
Setup TNS at SS, global route (ns)           -1.03              -0.74
Setup WNS at SS, routed (ps)                 -64.1              -72.5
Hold WNS at FF, routed (ps)                  +10.1              +7.9
Hold WNS at SS, routed (ps)                  +14.2              +15.7
Power at SS (mW)                             177.0              185.9
============================================ ================== ==================

The census counts 495 SI pins whose driver is neither a flop nor a hold
cell: the 16 chain heads and links that setup repair split with inverter
pairs. At global route the first pass gives 264 tracks over, 224 of them
still on M6 over the two eastern store banks::

  [INFO GRT-9010] 264 gcell edges exceed the adjusted capacity by 264 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (176.7, 3.4) (179.0, 5.7) um: 117% of what detailed routing can fill; 1.6% of the die is above 100%.

The router's own estimate of what detailed routing can fill rose from 0.5%
to 1.6% of the die above 100%, and the detailed router needed two more
iterations, but it ended with no violation.

Routed ECO
----------

``make final`` now ends in a routed ECO (``flow/routed_repair.tcl``). It reads
``6_final.odb``, extracts with the platform's rules and reads the SPEF for
both corners, holds every clock net and its drivers, and runs setup repair
by sizing, buffering and Vt (no pin swaps, rebuilt logic or copied
registers) and hold repair with the HB cells at a 3 ps margin, which covers
the spread of about 2 ps between the flow's extracted hold and sign-off's
(below). New and resized
cells are legalized with all others locked, the touched nets lose their
wires and are routed by ``global_route -end_incremental`` and
``detailed_route``, and the fill goes back. The result is the repair flow
variant's ``6_1_fill.odb``, whose final report and GDS merge give
``final.def``, ``final.v`` and ``final.gds``. On this layout::

  eco: setup WNS -72.5 ps before, -72.5 after; hold WNS 7.9 ps before, 7.9 after
  eco: cells added 0, resized 0, removed 0, moved 0
  eco: router violations 0

No end missed hold, and sizing and buffering found nothing against the
setup misses, so the layout is unchanged. A first version that kept the
resizer's own padding of narrow hold ends added 101 hold buffers, resized
26 cells and routed the 249 touched nets in 3 s with no violation; that
padding gains nothing that the margin asks for, so it is off
(``-hold_missed_only``).

The 14 routed misses are the six record gates' enables on mo_ready (-69.3
to -72.5 ps), the final-motion information gate (-31.4 ps), the motion-out
data gate (-21.0 ps), the motion store's unretired and done flags on
mo_ready (-1.6 to -17.6 ps), and a ripple of 13 FAx1 cells into
``u_config.reduce_difference[47]`` (-13.8 ps). Letting repair after the tree
go on past the worst end (``set_opt_config -close_reachable 1``) gave -120.1
ps and -8.71 ns after the tree against -121.0 and -13.8, but -102.5 ps at
global route against -89.6, so it was not kept for the tree.

Checks
------

``make scan-sim`` on ``final.v`` with the new chain file passed: 16 chains
of 1,129 to 1,130 flops on clk and 1,404 on axi_clk, every flop measured and
no error. ``make check-routed`` passed (10 minutes), with setup open under
``routed_setup_slack`` and hold at +7.9 ps. It still reads the router report
of ``5_2_route``; the ECO's own is ``build/flow/eco/eco_route_drc.rpt``,
which was empty.

``signoff run signoff/orford.toml --only lock,slack -D
build=/var/cache/orford/wt_flowx -j 2`` on this layout (15 minutes) ended
SIGNOFF PARTIAL, slack OPEN under its pending row::

  fail setup/func/SS: -0.073359 ns (at least 0), mo_ready to g_context[0].u_context.u_final_motion.g_recent[1].u_record_gate.u_icg/ENA; 14 of 39811 endpoints miss, by 0.5299 ns in all
  figures: period_ns=0.847 setup_slack_ns=-0.073359 hold_slack_ns=0.007386

Hold passed in both modes at every corner. The worst end at FF is a scan
link, ``t1_record[88]`` QN to ``t2_record[88]`` SI, in both modes.

==================== ========= ============= ========= =============
Figure (ps)          Flow, r09 Sign-off, r09 Flow, r11 Sign-off, r11
==================== ========= ============= ========= =============
Setup WNS at SS      -64.1     -70.6         -72.5     -73.4
Hold WNS at FF       +10.1     +11.8         +7.9      +7.4
Hold WNS at SS       +14.2     not kept      +15.7     +14.5
==================== ========= ============= ========= =============

In r11 the flow reads hold 0.5 ps above sign-off at FF, where in r09 it
read 1.7 ps below it, so the flow-to-sign-off spread of hold is about 2 ps
either way. The ECO's 3 ps margin and the 10 ps margin ahead of it cover
that, and the routed hold at FF (7.9 ps against the 10 ps aimed for at
global route) shows the global-route estimate overstating hold by about
2 ps at the worst end.

Open
----

Setup is not closed at global route (-89.6 ps, -0.74 ns), so the margin
asked for ahead of detailed routing was not reached, and the layout was
routed only to measure hold and the ECO. The miss is mo_ready into the
record gates, which the tree clocks 120 to 150 ps before the mean port
register. The spread of r10 (about 40 ps on this path) shows here too: the
path read -97.0 ps at global route and -64.1 ps routed in r09, and -89.6 ps
and -72.5 ps in r11.

Whether the gates could take useful skew was measured on the global-route
database of r11 (placement estimate, SS). Each record gate is clocked at
214 to 217 ps and its 92 registers at 335 to 342 ps, through a BUFx16f and
one level of BUFx4 or BUFx8 leaves. Delaying a gate and its registers
together costs the paths that its registers launch:

=========================== =============== =============== ================ ===============
Gate (ps)                   Gate CLK        Registers       Enable setup     Launch setup
=========================== =============== =============== ================ ===============
``g_recent[0]`` record      217.1           338.3           -101.8           +1.5
``g_recent[1]`` to ``[5]``  213.8 to 215.3  335.3 to 341.8  -105.7 to -102.7 +57.4 to +99.3
information gate            256.4           342.7           -54.6            +607.8
motion-out data gate        250.8           347.4           -56.7            +86.1
=========================== =============== =============== ================ ===============

The newest record launches into ``l2_record`` with 1.5 ps to spare, and the
motion-out data gate's registers drive ``mo_data``, and sign-off holds
registers on port paths within 30 ps of the mean arrival, so neither can
move with its gate. Taking out the BUFx16f under a gate would gain about
30 ps without moving its registers. Both together would bring the gates of
``g_recent[1]`` to ``[5]`` to between -18 and +23 ps at this estimate, but
the newest record's gate would stay near -70 ps, so no skew was applied in
this run.

The power at SS rose by 8.9 mW although 16,817 fewer cells are placed, and
holding scan_en low in the power report changes neither figure by more than
0.1 mW. Its cause was not isolated. Setup repair after the tree rebuilt 602
cones and resized 47,312 cells, against 201 and 25,827 in r09, so the logic
that the default activities run through differs. Equivalence of the new netlist, the
other sign-off groups, the layout picture and CI were not run.
