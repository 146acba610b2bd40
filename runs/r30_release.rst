r30: make signoff of release 1.2 from a clean checkout
======================================================

``make signoff`` ran on a clean clone of commit 610896f, with its build
folder linked to an empty folder under /var/cache, from 07:44 to 10:58 UTC
(3 h 14 min). The commit holds the mends of the five port defects (r28), the
sixteen-entry CU table at three and four contexts (r29) and the ECO
equivalence link that compares registers pair by pair. It built the base
layout and the ECO on it (8 threads), ran both revisions' own checks side by
side and then the two whole sign-off runs one after the other at ``-j 8``
with ``--record``. It ended::

  release base: own checks passed (5 of 5, build/release/base-checks.log); sign-off: SIGNOFF PASS orford: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (build/release/base-signoff.log)
  release eco: own checks passed (6 of 6, build/release/eco-checks.log); sign-off: SIGNOFF PASS orford_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (build/release/eco-signoff.log)

and exited 0. Both revisions of release 1.2 are signed off.

============== ====== =========== =====================
Part           Status Wall time   Largest process (GiB)
============== ====== =========== =====================
layouts        0      7 min 15 s  2.3
base-checks    0      11 min 42 s 2.6
eco-checks     0      20 min 7 s  2.7
base-signoff   0      1 h 21 min  12.8
eco-signoff    0      1 h 26 min  12.8
============== ====== =========== =====================

The machine's memory peaked at 34.3 GiB of 47.2 GiB, with ``make ci``
through ``.ci/run`` (to 08:01), the drc check's further draws (to 08:53) and
the building of the hand-off views beside the release run, so that figure is
not the release run's alone.

The layouts are those of r28: the routed DEFs of the base and the ECO, the
routed ECO netlist and both synthesized netlists equal r28's by SHA-256, as
r29 expected, since the sixteen-entry table is built only above two
contexts.

Own checks
----------

================ ======== =====================================================
Step             Revision Result
================ ======== =====================================================
check-routed     base     passed
equiv            base     passed
scan-sim         base     passed
checks           base     passed (4 of 4)
bench-4state     base     passed
eco-check-routed ECO      passed
eco-equiv        ECO      passed, both links; the first, registers paired,
                          answered where the free search of r28 got none
eco-scan-sim     ECO      passed
eco-checks       ECO      passed
eco-loop-equiv   ECO      passed
eco-loop-trace   ECO      passed
================ ======== =====================================================

The base's loop proof and traces ran in the same commit's CI (``make
loop-equiv`` and ``make loop-trace`` of ``.ci/run``, both passed).

Sign-off figures
----------------

================================ ================== ==================
Figure                           Base               ECO
================================ ================== ==================
Verdict                          SIGNOFF PASS, 28   SIGNOFF PASS, 29
Setup WNS func SS / TT / FF (ps) +9.7 / +86.5 /     +10.9 / +88.4 /
                                 +124.9             +123.8
Hold WNS func FF / TT / SS (ps)  +5.3 / +15.0 /     +5.3 / +15.0 /
                                 +21.8              +22.4
Setup WNS shift SS (ps)          +285.1             +285.1
Synthesized cells (sign-off)     78,693             78,384
Logic cells                      78,338             78,027
Registers                        18,577             18,587
Utilization at sign-off          65.4%              65.5%
Power, workload (mW)             144.0              144.0
Static IR drop, VDD / VSS        1.43% / 1.11%      1.43% / 1.11%
Wire length (um)                 946,564            950,657
Cells added, removed, moved      n/a                72, 0, 0
Mutants caught                   28 of 30, 17 of 20 28 of 30, 17 of 20
rtl, points on random cycles     155 of 57,895      162 of 57,925
Coverage, lines / branches       98.6% / 98.0%      98.6% / 98.0%
Rate, bench workload             499.9 CUs per      499.9 CUs per
                                 kilocycle          kilocycle
================================ ================== ==================

Against release 1.1 (r27) the base loses 16.6 ps of setup at SS and gains
1.5 ps of hold at FF; its timing figures equal those of r28's stopped
runs. The static drop on ``VDD`` rose from 0.89% to
1.43%, at a leaf clock buffer (``clkbuf_leaf_40_clk``).

Both revisions' mutant draws left the same five survivors:
``orford_tmv_writer.sv`` lines 331 (the reset of ``second_issued``) and 411
(``queue_head_next[0]`` stuck at 1), both equivalent at one context and
caught at two to four contexts by every run of ``make bench-contexts`` on a
copy of the RTL with the fault (the first hangs on the watchdog, the second
gives 1,624 to 11,925 errors); line 298 (``second_behind`` inverted in
``issue_second``), equivalent at every context count because
``OWN_INDEX`` decides the term above one context; ``orford_sram_lb_bank.sv``
line 34, argued equivalent before; and ``orford_motion_store.sv`` line 656,
the retire condition, which stays a miss (Orford verification, section
Mutant survivors).

DRC windows
-----------

The drc check ran its default draw of 105 windows in each revision and
passed. The four further draws of each revision (seeds 11 to 14, ``signoff
run signoff/NAME.toml --only drc --seed N -j 3``) ran in a clean clone of
00f4646 whose stopped ``make signoff`` had built the same layouts (routed
DEFs equal by SHA-256), beside the release run, and all passed with no
marker outside the stock classes:

======== ====================== ====================== ===========
Seed     Base, stock markers    ECO, stock markers     Time (s)
======== ====================== ====================== ===========
11       91,785                 92,093                 1,814
12       90,021                 90,441                 1,637
13       92,348                 92,713                 1,336
14       88,446                 88,898                 1,307
======== ====================== ====================== ===========

Counted by the centre of each window's layout, the base's five draws cover
about 280 of the die's 522 windows. ``runs/r30_drc_draws.txt`` holds the
check lines.

Hand-off views
--------------

``make handoff`` on the release build built both revisions' views, each
corner in a session of its own, and read them as a timer at the top does,
against the sign-off reports of the same layouts, and passed. Every routed
net was annotated, and every figure lay within the 3 ps tolerance:

======= ===== ===== ============ ============ ============ ============
Corner  Mode  Check Base, views  Base, diff   ECO, views   ECO, diff
======= ===== ===== ============ ============ ============ ============
SS      func  setup +9.65 ps     0.00         +10.88 ps    0.00
SS      func  hold  +21.78 ps    0.00         +22.39 ps    0.00
SS      shift setup +285.14 ps   0.00         +285.14 ps   0.00
FF      func  setup +125.12 ps   +0.17        +124.26 ps   +0.48
FF      func  hold  +5.29 ps     0.00         +5.29 ps     0.00
FF      shift setup +536.55 ps   0.00         +536.55 ps   0.00
======= ===== ===== ============ ============ ============ ============

``scripts/clock_table.py`` read the clock insertion delays of the
integration guide from these views: ``clk`` 248 to 325 ps at SS and 149 to
204 ps at FF, ``axi_clk`` 195 to 221 ps at SS and 124 to 140 ps at FF, in
both revisions. ``make picture`` of the release build gave the committed
``doc/layout.png`` byte for byte.

Excerpts
--------

``runs/r30_base_signoff_excerpt.txt`` and ``runs/r30_eco_signoff_excerpt.txt``
hold each run's check lines and verdict, and ``runs/r30_drc_draws.txt``
those of the further drc draws. ``runs/signoff.csv`` holds the figures that
the runs recorded.

Not run
-------

The release run alone was not measured for memory, since CI, the drc draws
and the hand-off views ran beside it. No four-state run of the bench-extra
and bench-contexts cases was made.
