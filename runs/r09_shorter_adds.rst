r09: shorter adds on the loop and in scaling stage three
========================================================

Run r06 missed setup at SS by 78.2 ps on 280 endpoints. Apart from mo_ready,
the misses were chains of adders:

* the loop's first cycle, where the AMVP compare after AMVR rounding added
  each selected vector's rounding offset (a 19-bit add) behind the A and B
  search, and only then compared;
* the loop's second cycle, where the pairwise average added the two vectors
  and then added 1 for a negative sum, two carry chains in a row (a ripple
  of 15 FAx1 cells on the placed path, 550 ps);
* scaling stage three, which took the magnitude of the stored vector (a
  negation), multiplied, rounded, and negated the result again.

Fixes in commit 4ea82d4:

* final motion: every slot's vectors and the previous CU's are rounded in
  both lists straight from their registers, and the search selects among the
  rounded vectors as well as the plain ones;
* final motion: the average forms the sum and the sum plus one side by side,
  and the sum's sign picks one;
* temporal scaling: stage two stores the compressed vector once more with
  the factor's sign applied, so stage three multiplies signed values and
  rounds the magnitude by one constant (127 for a positive product, 128 for
  a negative one, which gives the same result as negating, rounding and
  negating back).

The rounding identity was checked by script over every factor from 0 to
4096, both signs and 38 vectors at and around the limits (no mismatch); the
bench passes, and fails in 8 of 11 runs when the constant is 127 for both
signs.

Proof of the loop
-----------------

The record against the new final motion gave no answer from dprove, pdr or
int within 47 minutes. The restructured final motion of r04 to r06, which ``make
loop-equiv`` proved against the record from r04 on, is kept in ``rtl/proved/``.
``make loop-equiv`` now proves the record against it (dprove, 7 minutes) and
it against ``rtl/`` (dprove, 2 minutes), so the record equals the new RTL
through the two links. The second link was seen to fail when the average's
+1 was dropped (asserted in frame 5). ``make loop-trace`` gives identical
traces in 11 of 11 runs.

Flow
----

The same flow as r06 with the power grid of r08, at 8 threads, from
synthesis to GDS in about 12 minutes.

============================ ================ ================ =========================
Stage                        r06 WNS, TNS     r09 WNS, TNS     Note
============================ ================ ================ =========================
synthesis (estimate)         -178.2 ps        -207.8 ps        77,161 and 77,341 cells
detailed placement           -97.2, -11.1 ns  -134.0, -6.71 ns before setup repair
clock trees (before repair)  -301.3, -44.2 ns -270.9, -42.4 ns
global route                 -84.8, -10.9 ns  -97.0, -1.03 ns
final report                 -77.0, -7.1 ns   -64.1, -0.82 ns  90 endpoints
sign-off setup/func/SS       -78.2, -4.98 ns  -70.6, -0.575 ns 280 and 31 endpoints
============================ ================ ================ =========================

The placed worst path is now mo_ready into the motion store's unretired
count (-134.0 ps with ideal clocks); the repair after the tree brings it to
-4 ps. After routing, the misses by group (the project's own timing of
``6_final.odb`` with the flow's SPEF):

===================================================================== ======== =========
Group                                                                 Worst    Endpoints
===================================================================== ======== =========
mo_ready to the record gates' enables (g_recent[*].u_record_gate)     -64.1    6
mo_ready to the final-motion information gate                         -22.1    1
scaling stage 2 to t3_col_mv                                          -16.7    18
t3_record to l2_predictor (loop, first cycle)                         -11.7    27
t3_record to l2_record                                                -9.6     12
recent records to l2_record                                           -8.6     9
eight smaller groups                                                  -7.4     17
===================================================================== ======== =========

In r06 the loop's groups (recent records to l2_predictor, l2_zero, l2_kind
and l2_record, history to l2_zero and l2_record) stood at -27 to -41 ps, and
scaling stage 3 at -34 ps. Hold repair added 18,245 buffers at the tree and
1,058 at global route, most of them on the scan links as before. The synthesized netlist has 13.5%
SLVT cells after layout (``make checks``), the starting utilization is
63.99%, and the 16 chains hold 1,129 or 1,130 flops (clk) and 1,404
(axi_clk). ``make check-routed``, ``make equiv`` (EQUIVALENT), ``make
scan-sim``, ``make checks`` and ``make check-floorplan`` pass on this
layout. The layout picture in the README is this run's.

The trials that followed against the mo_ready miss are in r10.

Sign-off
--------

``signoff run signoff/orford.toml -j 4 --record`` on this layout (commit
ea0a8a2):

============ ========== ===================================================
Check        Result     Note
============ ========== ===================================================
slack        open       setup/func/SS -70.6 ps, 31 of 39,811 endpoints,
                        -0.575 ns in all, all at the record gates' enables;
                        hold met in both modes at both corners
drc          pass       the power grid of r08; 105 of 522 windows
gatesim      fail       every run passed on the synthesized and the routed
                        netlist (the routed resets runs took about 20
                        minutes each); the pending row of r06's time-out
                        had nothing under it
mutants      pass       7 survivors (below)
ir           pass       1.11% on VDD at typical, fed over the 26 VDD and
                        28 VSS pin shapes on M9
power        pass       143.1 mW
22 others    pass       lock, design, bench, coverage, size, equiv, rtl,
                        structure, crossings, placement, macros, grid,
                        routing, lvs, corners, parasitics, clocks,
                        electrical, sdc, constrained, exceptions, goals
============ ========== ===================================================

The verdict was SIGNOFF FAIL, 26 passed, gatesim failed and slack open
(lines in ``r09_signoff_excerpt.txt``, figures in ``signoff.csv``). The
gatesim row was removed from ``signoff/pending`` after the run; the run was
not repeated, so the verdict with the corrected list was not seen; a run of
``--only lock,slack`` with it afterwards gave slack OPEN under the new row
(SIGNOFF PARTIAL, 9 minutes). The
crossings check, which failed in r06 on a configuration entry, passed.

Of r06's ten mutant survivors, three are killed by the bench changes of
this round (the workload run now fails below 497.5 CUs per kcycle and
context; the AXI reset run resets a third time with a write burst held at
beat 30). Seven survive. Three of them cannot change a port at one context,
by reasoning and by probes in a scratch copy of the RTL in every bench run
(the second collocated job never starts; bit 0 of an arrival count only
feeds an equality with 2; a line-buffer capture caused by a write lands a
cycle after the read data is used). The other four change only the timing
of a few cycles and never the data: the picture interlock's width bit, the
parity bit of the collocated request, the AXI side's start after a core
reset, and the retire condition of a CTU's last CU. No bound of the
specification tells those apart, and they have no better test.

CI
--

A clean clone of commit ea0a8a2 under ``/work``, built from an empty build
folder with an empty HOME, passed ``.ci/run``: 16 steps passed, 0 failed, in
43 minutes 21 seconds.
