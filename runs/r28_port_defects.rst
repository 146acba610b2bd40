r28: five defects at the ports mended, and the base laid out again
==================================================================

Five defects were shown at the block's ports (issue of the port defects): the
AMVP compare of rounded predictors, a collocated slot read before the
engine's own writes of that slot were answered, the row-0 interlock at two
to four contexts, the reset assertion across the FIFO halves and the
small-CU rate at four contexts. This run mends them in the RTL, adds a test
for each to the project's testbench, lays the base out again from the
mended RTL and makes the ECO on it by its script. It is no release:
``make signoff`` from a clean checkout of these commits is still to be made.

Inputs: main from b7e1e0b to 0a350d7. The base layout is that of d9da4bb's
files and the ECO that of 0a350d7's (synthesis and layout at 8 threads, the
default). Own checks and the sign-off runs ran in a copy of that build
beside the release run of r27.

Causes and mends
----------------

AMVP compare. ``round_mv`` kept 18 bits of each rounded component, so a
predictor of 131,065 to 131,071 rounded to +131,072 wrapped to -131,072 and
was taken as equal to an A of -131,072, and B was dropped. The rounded
values now keep the rounding's carry (19 bits) in the compare that keeps B
and lets the temporal candidate follow; the predictor and the MVD add stay
modulo 2^18. The RTL, the AMVP list of the RTL of record and the three
proved versions of the final motion change alike, and the loop proof
passes with its maps unchanged.

Slot read after write. A context could apply the next picture once its
writer had claimed the last CTU, and the loader then read a slot whose
quarter bursts were still queued, in flight or unanswered, while the
writer dropped its write responses. The writer now numbers its write
addresses and responses and keeps, for each context, two held slots from
the claim of a CTU to the response of the slot's last quarter burst, and
the loader issues no burst of a held slot. Only the same slot waits.

Row-0 interlock. ``wave_in_picture`` was the OR of every context's
last-row announcement, counted in one counter, so at two to four contexts
row 0 counted announcements of its own picture or of a picture two back,
and two announcements of one cycle counted once. Context 0, which holds
every row 0, now keeps one counter for each context's last-row
write-backs and holds row 0 against the counter of the context that held
the previous picture's last row. A context writes its rows back in picture
order, so an older picture's shortfall is made up first and a newer
picture's write-backs never count.

Reset assertion. Each FIFO half was reset from the AND of both domains'
synchronized resets, which asserts at once, so a core reset moved
``axi_rready``, ``axi_bready`` and the AXI side's loads between
``axi_clk`` edges, and an AXI reset moved the core side between ``clk``
edges. Each half's reset synchronizer is now cleared at once only by its
own domain's reset, and takes the other domain's through its two flops.
The cross-domain recovery bounds of both SDC files are gone, since no
reset path crosses the clocks now, and the sign-off crossing entry names
the assertion as well as the release.

Four-context rate. Counts taken inside the design named four causes: the
line buffer's read slot wasted the banks that the slot's context did not
use, the temporal writer read one record a cycle for all contexts, all
contexts finished their CTUs within a few cycles of each other so that the
writer sent four slots back to back, and a blocked context held the shared
intake. The line-buffer banks that the slot's context leaves now go to the
other contexts in turn, the writer reads with an index of each context and,
above two contexts, two records a cycle, and above one context each quarter
of a slot goes out once it is complete. Two contexts now meet their figure.
Four reach 1.9698 CUs a cycle against two. The rest lies in the motion
store: its write-back lanes lose banks to stage-2 reads and to the writer
no more often than at two contexts, but in clusters, so finished CUs back
up, the CU table fills and the loop waits for room. Eleven changes of bank
priority, pair reads and stage-2 holds gave 1.55 to 1.97; none was kept.
The run stays in the testbench as a listed miss (``contexts_rate_4``).

At one context the changes of the interlock and the rate are constant, and
all twelve bench runs give the same cycle counts as before.

Tests
-----

============================================ ============================== ==============================
Run                                          Before the mends (62899ef)     After
============================================ ============================== ==============================
``amvp_round`` (bench-extra)                 FAIL, (64,64) gives (400,400)  pass
                                             for (0,-131072)
``col_chain``, AWREADY 5%, WREADY 30%        FAIL, AR meets an unanswered   pass
                                             write of the same slot
``col_chain``, writes visible at their B     FAIL, same                     pass
``reset_edges``                              FAIL, ``axi_rready`` and       pass
                                             ``axi_bready`` fall 300 ps
                                             after an ``axi_clk`` edge
AXI edge check in ``reset_core``,            FAIL                           pass
``resets`` (seeds 1, 2), ``stalls``
``interlock_early``, four contexts           FAIL, 165 errors (P's CTU 11   pass
                                             takes Q's record as B2)
``interlock_stop``, four contexts            FAIL, no transfer for 20,000   pass
                                             cycles
``rate``, four contexts                      FAIL, 1.3983 CUs a cycle,      FAIL, 1.9698 CUs a cycle,
                                             CTUs of 1,464.6 to 1,468.4     CTUs of 1,039.6 to 1,039.8
                                             cycles                         cycles (listed)
``rate``, two contexts                       FAIL, 0.9980, CTUs of 1,026.0  pass, 0.9997, CTUs of
                                             to 1,026.2 cycles              1,024.1 to 1,024.3 cycles
``workload``, four contexts                  pass                           pass
============================================ ============================== ==============================

The model had no fault of its own (it rounds whole integers); its new test
fails on a copy that keeps 18 bits. ``make bench``, ``make eco-bench``,
``make bench-4state`` and ``make lint`` pass; ``make loop-equiv`` proves
all three loop modules and ``make loop-trace`` gives 12 of 12 traces equal.

Layout
------

Synthesis of the mended RTL mapped motion out's hold term (``~scan_en``)
onto an inverter and an AND gate, and scan stitching stopped on a pin that
takes the enable inverted; such pins now share one inverter fed from the
enable tree. The ECO's edit script stopped on ``max_merge[0]``, whose D
gate synthesis now builds with the queue item on its own pin and load with
not-reset in the AND2; the script reads that form too.

================================== ================== ==================
Figure                             r26 (dca84bb)      r28 (d9da4bb)
================================== ================== ==================
Synthesized cells (synthesis log)  79,408             78,715
Placed setup WNS / TNS, ideal      -62.6 ps / -0.49   -53.9 ps / -1.39
clocks                             ns, 24 ends        ns, 135 ends
Global route overflow              285 tracks         116 tracks
Flow's routed setup / hold         +21.6 / +4.7 ps    +0.9 / +5.0 ps
ECO cells added, moved, spares     64, 0, 84          67, 0, 84
ECO clock tree                     3,722, unchanged   3,771, unchanged
ECO script's setup / hold          +5.8 / +4.7 ps     -6.3 / +5.0 ps
================================== ================== ==================

The base's worst placed path now runs from ``mo_ready`` to the motion
store's room register (-214 ps on the first placement of part of the
mends, -53.9 ps as kept), which the repair after the tree closes. The
ECO's worst path at its script's timing runs from ``picture_fresh`` to
``s_posavail[4]`` through the spare AND2 that the region test adds.

Own checks
----------

The base's own checks ran on a copy of the build, the ECO's after the
region test's gates at ``s_posavail`` became new cells (0a350d7). The
CI steps that read the placed design ran in the working build.

=================== ======== ==============================================
Step                Revision Result
=================== ======== ==============================================
check-placed-slack  base     open, -53.9 ps under its pending row
check-kept-points   base     passed, one kept point, 267 gate pins
early               base     passed
check-floorplan     base     passed
check-routed        base     passed, setup +0.9 and hold +5.0 ps
equiv               base     passed
scan-sim            base     passed
checks              base     passed (4 of 4, SLVT 19.6%)
bench-4state        base     passed
loop-equiv          both     passed, three modules proved
loop-trace          base     12 of 12 traces equal
eco-check-routed    ECO      passed (the first ECO, -6.3 ps, failed it)
eco-equiv           ECO      FAILED: the link to the ECO's synthesized
                             netlist got no answer within 1,800 s at two
                             and at four threads (no relation found
                             between the registers); the link from that
                             netlist to the RTL passed, and
                             eco-equiv-direct got no answer either
eco-scan-sim        ECO      passed
eco-checks          ECO      passed (4 of 4)
eco-loop-equiv      ECO      passed, three modules proved
eco-loop-trace      ECO      12 of 12 traces equal
=================== ======== ==============================================

``make ci`` on a clean clone of 8d87e94 passed all 20 steps in 885 s.

Sign-off runs
-------------

Both whole sign-off runs ran on a copy of the build at ``-j 4``, beside the
release run of r27 and then beside each other, and were stopped at the end
of the session before their last checks (gatesim, mutants and drc of the
base, and those of the ECO) had ended. No check had failed:

============================= ====================== ======================
Figure                        Base                   ECO
============================= ====================== ======================
Checks passed when stopped    24 (of 28)             24 (of 29)
Setup func SS / TT / FF (ps)  +9.7 / +86.5 / +124.9  +10.9 / +88.4 / +123.8
Hold func FF / TT / SS (ps)   +5.3 / +15.0 / +21.8   +5.3 / +15.0 / +22.4
Setup shift SS (ps)           +285.1                 +285.1
============================= ====================== ======================

The ECO run's equiv check, which compares the routed ECO netlist with the
ECO's synthesized netlist as the failed link of eco-equiv does, passed, and
so did its rtl check (162 of 57,925 compare points on random cycles).

The timing figures are the worst paths of the runs' own reports (the runs
wrote no report.json). Setup at SS is 16.6 ps below release 1.1's base,
hold at FF 1.5 ps above it. The crossings check passed with the FIFO reset
entry that names the assertion, and coverage passed on the mended RTL.

Not done
--------

``make signoff`` from a clean checkout, the whole sign-off runs to their
verdicts, the hand-off views, the drc check's further draws and a four-state
run of the new bench-extra and bench-contexts cases were not run on r28.
The four-context rate stays a listed miss.
