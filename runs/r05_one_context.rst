r05: one context and a single macro row
=======================================

Two contexts synthesized to 120,116 cells (r04b), above the about 110,000
synthesized cells that one sign-off run fits on the build machine. The
context count was taken below its planned range to one (commit 75fc055),
which the requirements allow for this case. The bench passes all eleven runs
at one context, with 499.9 CUs per 1,000 cycles and context in the workload
run and a latency of 13 cycles.

================ ============ =========== ========== ============ ===========
NUM_CONTEXTS     Cells        Registers   SLVT       WNS (synth)  Macros
================ ============ =========== ========== ============ ===========
2 (r04b)         120,116      25,763      14.3%      -339.3 ps    28
1                71,305       16,940      13.8%      -291.3 ps    22
================ ============ =========== ========== ============ ===========

The first placement at one context kept the two macro rows of the larger
sizes. Two rows of 84 um with 30 um between them need a core at least 198 um
high, which at 1.6:1 gave 317 x 198 um and a starting utilization of 48%,
not 62%. At 62% the core is 274.4 x 171.7 um, so one context gets a single
row along the south edge: a collocated window flush with each end, pins
inward, two line-buffer columns, the four stores as two back-to-back pairs in
the middle, and two more line-buffer columns, with seven channels of 10.5 um.
The logic band above it reaches the AXI pins on the north edge, and the cu_
and mo_ pins lie along the band.

=================== ========== ========== ========== ========= ========== ==========
Placement           Core (um)  WNS (ps)   TNS (ns)   Hold (ps) Overflow   Util.
=================== ========== ========== ========== ========= ========== ==========
two rows            317 x 198  -150.9     -146.3     +3.0      0.0989     47.9%
one row             274 x 172  -148.5     -123.3     +9.9      0.0994     63.8%
=================== ========== ========== ========== ========= ========== ==========

Slack is at SS with ideal clocks, 5% OCV and the limits' uncertainty, from
the detailed placement report. The worst group of the one-row placement is
still the neighbour fetch into the line-buffer banks (-148.4 ps, 648
endpoints); next come the collocated loader into the window (-138.4 ps) and
the motion store into its banks (-136.9 ps). All three are open RTL work.
Die 278.7 x 176.0 um. The placed one-row design has 87,231 instances, of
which 7,066 are tap cells. The early sign-off run was not repeated on this
placement.
