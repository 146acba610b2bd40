r27: make signoff of release 1.1 from a clean checkout
======================================================

``make signoff`` ran on a clean clone of commit 62899ef, with its build
folder linked to an empty folder under /var/cache, from 01:08 to 04:36 UTC
(3 h 28 min). It built the base layout and the ECO on it (8 threads), ran
both revisions' own checks side by side and then the two whole sign-off
runs one after the other at ``-j 8`` with ``--record``. It ended::

  release base: own checks passed (5 of 5, build/release/base-checks.log); sign-off: SIGNOFF PASS orford: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (build/release/base-signoff.log)
  release eco: own checks passed (6 of 6, build/release/eco-checks.log); sign-off: SIGNOFF PASS orford_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (build/release/eco-signoff.log)

and exited 0. Both revisions of release 1.1 are signed off.

============== ====== =========== =====================
Part           Status Wall time   Largest process (GiB)
============== ====== =========== =====================
layouts        0      6 min 14 s  2.5
base-checks    0      14 min 10 s 2.6
eco-checks     0      28 min 9 s  2.9
base-signoff   0      1 h 26 min  10.9
eco-signoff    0      1 h 27 min  14.7
============== ====== =========== =====================

The machine's memory peaked at 39.8 GiB of 47.2 GiB (04:36), but that
figure is not the release run's alone: from 01:10 on, the testbench and RTL
work of r28 ran beside it, and from 03:28 a layout, own checks and sign-off
runs of r28 at ``-j 4``. The largest single process of the release run was
14.7 GiB. Run alone, a release run therefore needs well under the machine's
memory; its wall time beside that load is an upper bound.

The layouts are r26's: the sign-off figures below equal those of r26's
stopped runs in every figure that both have (setup, hold, IR drop, size),
and the ECO log reads the same 64 cells added (10 registers), 84 spares,
none moved and 3,722 clock-tree cells before and after. r26's build was not
kept, so the netlists were not compared bit for bit.

Own checks
----------

================ ======== =====================================================
Step             Revision Result
================ ======== =====================================================
check-routed     base     passed
equiv            base     passed
scan-sim         base     passed
checks           base     passed (4 of 4, SLVT 22.9%; the starting utilization
                          of 64.31% reports open under its pending row)
bench-4state     base     passed (latency, resets seeds 1 and 2, exit 0)
eco-check-routed ECO      passed
eco-equiv        ECO      passed (both links)
eco-scan-sim     ECO      passed
eco-checks       ECO      passed
eco-loop-equiv   ECO      passed
eco-loop-trace   ECO      passed
================ ======== =====================================================

Sign-off figures
----------------

================================ ================== ==================
Figure                           Base               ECO
================================ ================== ==================
Verdict                          SIGNOFF PASS, 28   SIGNOFF PASS, 29
Setup WNS func SS / TT / FF (ps) +26.3 / +98.8 /    +22.1 / +99.6 /
                                 +135.3             +134.0
Hold WNS func FF / TT / SS (ps)  +3.8 / +15.0 /     +3.8 / +15.0 /
                                 +23.0              +22.8
Setup WNS shift SS (ps)          +257.6             +257.6
Synthesized cells (sign-off)     79,386             77,579
Logic cells                      78,959             77,158
Registers                        18,499             18,509
Utilization at sign-off          66.1%              66.2%
Power, workload (mW)             145.2              145.2
Static IR drop, VDD / VSS        0.89% / 1.11%      0.89% / 1.11%
Wire length (um)                 981,300            984,846
Cells added, removed, moved      n/a                64, 0, 0
Mutants caught                   29 of 30, 19 of 20 28 of 30, 18 of 20
rtl, points on random cycles     158 of 57,661      153 of 57,691
Coverage, lines / branches       98.8% / 98.3%      98.8% / 98.3%
Rate, bench workload             499.9 CUs per      499.9 CUs per
                                 kilocycle          kilocycle
================================ ================== ==================

Against release 1.0 (r25) the base gains 3.0 ps of setup at SS and loses
0.4 ps of hold at FF.

The base's two mutant survivors are ``orford_tmv_writer.sv`` line 274 (argued
equivalent at one context) and ``orford_motion_store.sv`` line 583, the
retire condition, which stays a miss. The ECO's four are those two,
``orford_context.sv`` line 469 (``g_cu[31]`` stuck at 0) and
``orford_sram_lb_bank.sv`` line 34, both argued equivalent (Orford
verification, section Mutant survivors).

The drc check ran the default draw of 105 windows in each revision and
passed, with 92,023 markers in the 18 stock classes of the base; the four
further draws of each revision were not run.

Hand-off views
--------------

``make handoff`` on the release build built both revisions' views and read
them as a timer at the top does, against the sign-off reports of the same
layouts, and passed. Every routed net was annotated, and every figure lay
within the 3 ps tolerance:

======= ===== ===== ============ ============ ============ ============
Corner  Mode  Check Base, views  Base, diff   ECO, views   ECO, diff
======= ===== ===== ============ ============ ============ ============
SS      func  setup +26.26 ps    0.00         +22.11 ps    0.00
SS      func  hold  +22.95 ps    0.00         +22.84 ps    0.00
SS      shift setup +257.59 ps   0.00         +257.59 ps   0.00
FF      func  setup +134.47 ps   -0.82        +134.47 ps   +0.47
FF      func  hold  +3.78 ps     0.00         +3.78 ps     0.00
FF      shift setup +516.30 ps   0.00         +516.30 ps   0.00
======= ===== ===== ============ ============ ============ ============

``scripts/clock_table.py`` read the clock insertion delays of the
integration guide from these views: ``clk`` 224 to 307 ps at SS and 136 to
191 ps at FF in both revisions, ``axi_clk`` 200 to 225 ps at SS and 128 to
143 ps (ECO 144 ps) at FF. ``make picture`` of the release build gave the
committed ``doc/layout.png`` byte for byte.

Excerpts
--------

``runs/r27_base_signoff_excerpt.txt`` and ``runs/r27_eco_signoff_excerpt.txt``
hold each run's check lines and verdict. ``runs/signoff.csv`` holds the
figures that the runs recorded.
