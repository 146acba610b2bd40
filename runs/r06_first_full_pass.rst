r06: first full pass to GDS and the whole sign-off run
=====================================================

The RTL of commit 965335c (neighbour fetch decoded from registers, line-buffer
reads asked early, td reciprocals stored with the collocated records, the
motion store's controls settled early) went through the whole flow of commit
130d67a at 8 threads: synthesis, floorplan, placement with scan stitching and
spares, clock trees with repair, global and detailed routing, fill and the
GDS merge. The flow took about 5 minutes from synthesis to GDS. The whole
sign-off run (``signoff run signoff/orford.toml -j 4 --record``) then judged
the result in both modes.

Flow
----

============================ ========== ========== ========== ==============
Stage                        WNS (ps)   TNS (ns)   Hold (ps)  Instances
============================ ========== ========== ========== ==============
synthesis (own estimate)     -178.2     n/a        n/a        77,161
detailed placement           -97.2      -11.1      -14.7      92,709
clock trees and repair       -301.3     -44.2      -307.2     94,689
global route and repair      -84.8      -10.9      +7.7       114,747
final report                 -77.0      -7.1       +6.3       229,637 with fill
============================ ========== ========== ========== ==============

Slack is at SS (hold over both corners) from the flow's own reports; the
clock-tree row is read before the repair that follows the tree. The router
ended with no violation, and global and detailed routing found no antenna
violation. Hold repair added 18,808 buffers after the tree and 1,470 at
global route. Most of them sit on the scan links, whose QN-to-SI paths get
hold repair because the flow reads the constraints with scan_en free after
the tree, and the hold margin is 20 ps (a 10 ps margin left one scan path
0.75 ps short at FF in a trial run on an earlier layout).

Scan stitching after global placement made 16 chains: 0 to 14 on clk with
1,124 or 1,125 flops, 15 on axi_clk with 1,404. All 1,634 clock gates have
SE on scan_en, and scan_en drives 19,910 pins through 666 buffers in four
levels. At the port registers the clock arrives at 311.9 to 329.2 ps (clk)
and 263.4 to 273.3 ps (axi_clk) at SS, from ``make checks``.

Sign-off
--------

The run's verdict and items are in the table below (report lines kept in
``runs/r06_signoff_excerpt.txt``).

The verdict was SIGNOFF FAIL: 24 checks passed, gatesim, crossings and drc
failed, slack was open (listed), and frozen, antenna, rebuilt, levels,
faults and record had nothing to judge. The figures went to
``runs/signoff.csv``.

============ ========== ===================================================
Check        Result     Note
============ ========== ===================================================
lock         pass
design       pass
bench        pass       15 of 15 items
coverage     pass
mutants      pass       survivors at tmv_writer.sv:274, context.sv:460 (two),
                        neighbor_fetch.sv:630
gatesim      fail       synthesized netlist passed; the routed netlist's
                        resets run timed out after 20 minutes, two runs not
                        judged
size         pass       76,623 of 160,000 cells
equiv        pass
rtl          pass       271 of 57,064 points rest on random cycles
structure    pass       18 constant outputs and 3 unread inputs listed
crossings    fail       only the configuration's b FIFO storage entry
placement    pass
macros       pass
grid         pass
routing      pass
power        pass       143.6 mW
ir           pass       ideal supplies on every M9 strap
drc          fail       M7.W.2 (3,428) and V6.S.1-2-3 (35,816) in the grid
lvs          pass       no LVS deck for asap7: wiring traced to pins
corners      pass
parasitics   pass
slack        open       setup/func/SS -78.2 ps; hold met in both modes
clocks       pass
electrical   pass
sdc          pass
constrained  pass
exceptions   pass
goals        pass       499.9 CUs per kcycle and context
============ ========== ===================================================

Setup at SS is the one timing miss:

::

  fail setup/func/SS: -0.078176 ns (at least 0), mo_ready to
  g_context[0].u_context.u_final_motion.g_recent[0].u_record_gate.u_icg/ENA;
  280 of 39652 endpoints miss, by 4.975 ns in all

mo_ready arrives at 550 ps of the 847 ps period, and the enables of the
final-motion record gates follow it through the motion-out load and the
context's out_ready. The review gave that path about 215 ps at SS (DR-13);
with the routed clock, the gate's setup and the wire from the east edge to
the loop it is 78 ps short. The other misses are the scaling's third stage
into final motion and the loop's first cycle, both 50 to 80 ps short.

The crossings item failed on the configuration, not the design: the
qualified entry named the write-response FIFO's storage, which carries no
data across. The entry was corrected after the run (commit 817bcb2) and the
run was not repeated.

Own checks
----------

============================== ============================================ ========
Check                          Result on r06                                Seen to fail on
============================== ============================================ ========
make check-routed              pass, setup -77.0 ps listed as pending       a router report with one violation; an SDC with a set_load on a missing port; an SDC without the mo_ output delays (129 unconstrained endpoints); an empty pending list
make equiv (equivalence)       equivalent, about 2 minutes                  (the loop's route refused a changed copy, r04)
make scan-sim                  pass, 18,276 flops on 16 chains              a cut scan input; two flops swapped in the chain list; a chain-15 flop on clk
make checks                    4 of 4 pass: SLVT 14.8%, start 63.84%,       every cell in SLVT; a placement at 64.37%; an unbuilt tree; an extra loop register; a multicycle path onto the loop
                               port clocks built, loop two cycles
make check-floorplan           pass, 16 chains of 18,276 scan flops         the unstitched placement (0 chains); a tracer that stopped at the port buffers
============================== ============================================ ========

The drc misses are in the power grid, not in the router's wiring. M7 pads
wider than 640 nm stand at the via-stack positions of the M9 straps, and the
V6 cuts of the stacks are 34 nm apart where the deck wants 45. The fix is in
``flow/pdn.tcl`` (narrower stack pads and a wider ``-cut_pitch`` on the
connection through M6 and M7) and was not made in this run. The gatesim
time-out was met with ``patience = 3`` in the configuration after the run.
The equivalence script, given a copy of the routed netlist with one AND2
turned into an OR2, ended with no answer (exit 2) after its 30 minutes of
search rather than with a found difference, so it failed but did not name
the fault. The mutant survivors have no better test yet.

Not checked here: the IR drop was taken with ideal supplies on every M9
strap, not at the real bumps; the power of the macros is the specification's
estimate; the scan shift simulation has no timing.
