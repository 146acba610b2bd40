r25: make signoff from a clean checkout, both revisions side by side
====================================================================

``make signoff`` ran on a clean clone of commit af22ea4, with its build
folder linked to an empty folder under /var/cache, from 04:06 to 07:13 UTC
(3 h 7 min). It built the base layout, the ECO layout on that base and the
files that both revisions' checks share (8 threads), and then ran each
revision's own checks and whole sign-off run side by side, the sign-off runs
at ``-j 7`` with ``--record``. It ended::

  release base: SIGNOFF PASS orford: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks FAILED (build/release/base.log)
  release eco: SIGNOFF PASS orford_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record; own checks FAILED (build/release/eco.log)

and ``make signoff`` exited 1 because of the own checks' line.

The layouts are r24's bit for bit: ``build/flow/final.v`` (sha256
3ba58e0f...) and ``build/eco/eco_final.v`` (318f1422...) equal those of the
working copy's build of r24, and the ECO log reads the same 32 cells added
(10 registers, 13 gates, 9 hold buffers), 108 spares used, none moved, and
3,560 clock-tree cells before and after.

Own checks
----------

========================== ============== ===========================================
Step                       Revision       Result
========================== ============== ===========================================
check-routed               base           FAILED: 2,000 "constraints that match
                                          nothing" in each mode
equiv                      base           passed
scan-sim                   base           passed
checks                     base           passed (4 of 4, SLVT 17.0%, starting
                                          utilization 63.89%)
bench-4state               base           passed
eco-check-routed           ECO            FAILED as check-routed
eco-equiv                  ECO            passed (both links)
eco-scan-sim               ECO            passed
eco-checks                 ECO            passed
eco-loop-equiv             ECO            passed
eco-loop-trace             ECO            passed
========================== ============== ===========================================

The routed check's failure was a fault of the check, not of the layouts. It
wrote the extracted parasitics to a SPEF and read them back onto the DEF in
each mode's session; the nets of the kept modules have flat names with a
slash, which the reader takes as a hierarchy divider, and each net it lost
was counted as a constraint that matches nothing. Commit d1a6145 extracts
in each mode's session instead. On r24's build, whose layouts are these bit
for bit, the fixed check passed (``make check-routed``: both modes, no
unmatched constraint, setup +11.4 and hold +7.6 ps in the flow's report).
The fixed ``make eco-check-routed`` passed on the ECO layout of r24's build
in the same way. Both revisions' sign-off runs passed; the release run's
own checks did not, and no second ``make signoff`` was made with the fixed
check.

Base revision against r18
-------------------------

========================== ============= ============= ============= =============
Figure                     r18 func SS   r25 func SS   r25 func TT   r25 func FF
========================== ============= ============= ============= =============
Setup WNS (ps)             +10.1         +23.3         +102.2        +137.8
Hold WNS (ps)              +24.8         +17.2         +13.3         +4.2
========================== ============= ============= ============= =============

r18's TT and FF were +80.9 and +120.1 ps for setup and +15.1 and +5.3 ps for
hold. In shift mode setup is +223.1 ps at SS (r18 +255.4) and hold the same
as in func mode. The worst setup path at SS now runs inside the temporal
scaler (``first_tb[11]`` to ``second_factor[17]``), which synthesis builds
alone; r18's ran through the loop's first cycle. The worst hold is at FF,
into a collocated window macro's write data.

================================ ================== ==================
Figure                           r18 (11552f3)      r25 (af22ea4)
================================ ================== ==================
Verdict                          SIGNOFF PASS, 28   SIGNOFF PASS, 28
Synthesized cells (sign-off)     76,895             77,936
Cell area (um2)                  14,777.2           14,718.5
Utilization at sign-off          not kept           65.3%
Starting utilization             63.96%             63.89%
SLVT share of cells              21.2%              17.0%
Power, workload (mW)             144.3              144.0
Static IR drop, VDD / VSS        0.94% / 1.11%      1.16% / 1.11%
Wire length (um)                 970,489            951,124
Mutants caught                   5 survivors        27 of 30 and 17 of 20
                                                    (survivors below)
Gate-level bench                 24 items           24 items
rtl, points on random cycles     none               154 of 57,607
Placed setup WNS (ps)            -190.9             -64.0 (r24)
Flow's routed setup WNS (ps)     +0.6               +11.4 (r24)
================================ ================== ==================

The kept point, ``g_context[0].u_context.u_final_motion.u_history_fold.u_keep``,
is one ``AND2x4_ASAP7_75t_SL``. Timed at SS with parasitics extracted in the
session and the functional constraints (a scratch run of the timer on
r24's routed DEF, which these layouts equal), it drives 7 loads (6.7 fF)
with 26.4 ps of delay, and the worst setup path through it, from
``last_record[81]`` to ``l2_record[77]``, has +235.8 ps; the ECO layout
reads the same path and slack. The loop's worst path does not pass it.

The rtl check now leaves 154 compare points of the base to random cycles
(``l2_predictor``, ``t3_col_mv`` and the scaler's ``second_factor``), where
r18's run decided every point: the scaler is now a module that synthesis
builds alone, and its multiplier's netlist is no longer one that the check
proves against the RTL. equiv, against the synthesized netlist, decides all.

Mutant survivors of the base: the run drew 50 mutants (30 over all modules,
20 in control logic), caught 44, and two of the others were proved
equivalent. Six survived. Four are the survivors explained in the open
items since r18: ``orford_tmv_writer.sv`` line 274 (the second job never
starting), ``orford_neighbor_fetch.sv`` line 630 (the picture interlock's
bit 3), ``orford_axi_master.sv`` line 112 (the AXI side's start after a
core reset) and ``orford_motion_store.sv`` line 534 (the retire condition of
a CTU's last CU). Two were not seen before and were not analysed here:
``orford_context.sv`` line 462 with ``g_cu[31]`` stuck at 0 (r18's survivor
on that line was bit 69 of ``f_cu``) and ``orford_sram_lb_bank.sv`` line 34
with ``bank_read[0]`` stuck at 1 in the line-buffer bank's
``read_pending``. The ECO run drew the same line-buffer mutant and proved it
equivalent; the ``g_cu[31]`` mutant survived there too. No test was added.

ECO revision against the base
-----------------------------

================================ ================== ==================
Figure                           Base               ECO
================================ ================== ==================
Verdict                          SIGNOFF PASS, 28   SIGNOFF PASS, 29
Setup WNS func SS / TT / FF (ps) +23.3 / +102.2 /   +23.3 / +102.7 /
                                 +137.8             +137.0
Hold WNS func FF / TT / SS (ps)  +4.2 / +13.3 /     +4.2 / +13.3 /
                                 +17.2              +17.2
Setup WNS shift SS (ps)          +223.1             +222.1
Cells added, removed, resized    n/a                32, 0, 0
Cells moved                      n/a                0 (at most 600)
Spares used                      n/a                108 (ECO log)
Clock tree (frozen)              n/a                0 changes, 3,560 cells
Nets rerouted                    n/a                222
Registers                        18,481             18,491
Power, workload (mW)             144.0              144.1
Static IR drop, VDD / VSS        1.16% / 1.11%      1.16% / 1.11%
Timed endpoints                  80,878             80,918
equiv                            every point        every point decided,
                                 decided            no register different
rtl, points on random cycles     154 of 57,607      147 of 57,637
Gate-level bench                 24 items           24 items, eco_levels
                                                    on both netlists
Rate, bench workload             499.9 CUs per      499.9 CUs per
                                 kilocycle          kilocycle
================================ ================== ==================

The rate is the bench's workload run on the RTL, as the sign-off command
measures it; its gatesim check passed the same workload run on the ECO
netlist from three random starts and from all ones, but reports no rate of
its own. The ECO's mutants caught 27 of 30 and 18 of 20; its survivors are
the base's at their lines in the patched copy, but for the line buffer's
mutant (``orford_sram_lb_bank.sv`` line 34, a module the ECO leaves as it
is), which the ECO run proved equivalent where the base run left it
surviving. The ECO's frozen check passed all five items,
and its goals all four (cells added 32 and moved 0, the rate, the die).

Excerpts
--------

``runs/r25_base_signoff_excerpt.txt`` and ``runs/r25_eco_signoff_excerpt.txt``
hold each run's check lines and verdict.
