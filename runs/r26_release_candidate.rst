r26: the base rebuilt for release 1.1, and the ECO on it
========================================================

Release 1.0 (r25) left the placed setup row, the east region, the hand-off
names and the release target open (issue of release 1.1). This run rebuilds
the base with the changes below, makes the ECO on it again by its script,
runs both revisions' own checks and both whole sign-off runs in the working
build, and tries the drc check's further draws. It is not the release run:
``make signoff`` from a clean checkout of these commits is still to be made.

Inputs: the commits from 7bc03ad to 8e59473 on main, with the merged work
on the hand-off views (eb03da6), the mutant survivors (049e2a7) and the
release target (90317ba); the base layout is that of dca84bb's files and
the ECO that of 8e59473's. Threads: synthesis 8, layout 8, own checks as
the release target gives them, the two sign-off runs at ``-j 5`` each, the
second started when the first had passed its memory peak (not the release
target's order, which runs them one after the other at ``-j 8``).

Placed timing
-------------

r24's placement, read with ideal clocks at SS, had two leading path groups,
both from the motion store's ``edge_index``: through a 6-bit add and compare
on every write lane into the select of store bank 0's write data (-64.0 ps,
57 ends, the select buffered to 55 loads across the bank's pins) and through
the retire condition into the room register (-60.8 ps). The collocated
window's and the scaler's paths followed at -31 to -22 ps.

=================================================== ============ =============
Build                                               Placed WNS   Placed TNS
=================================================== ============ =============
r24 (RTL 63613a5)                                   -64.0 ps     -2.32 ns
Walk registers, first form, r24's region            -33.2 ps     -0.25 ns
Same, east strip                                    -35.8 ps     -2.83 ns
As kept (6bd6814), kept gate swapped by the repair  -35.7 ps     -0.22 ns
Kept point marked ahead of that repair (6f8e601)    -157.5 ps    -58.0 ns
Floorplan repair dropped (16036a7)                  -62.5 ps     -0.48 ns
Queue cluster moved (dca84bb)                       -62.6 ps     -0.49 ns
=================================================== ============ =============

The walk registers hold the head's distance to the end of its edge and to
the corner and the row and column it has reached, load with the head's view
and step by four, so the lanes compare and add small constants. Neither
r24 path leads after it. A variant that reloaded them with a subtraction,
to need no assumption on the allocations, gave -94 to -233 ps, because its
extra logic on the retire's late select pushed synthesis to a slower build;
the kept form needs the contract that no allocation takes a valid entry's
slot, which the loop proof states and the RTL asserts.

The floorplan stage's own setup repair, which times without wires, resized
21,590 cells of the new netlist (10,854 of them to another threshold). With
the kept point marked ahead of it, that repair swung the placed WNS to
-157.5 ps. Without it the placed design has 24 failing ends. The worst run
from the east region's ``fm_written`` of the final motion through the
newest-record bypass to store bank 0's write data (-62.6 ps, five ends) and
from the store's head to that bank's address (-54.5 ps): the bank lies 140
um west of the region, and the buffers reach its pin channel only around
the macros. The row ``placed_setup_slack`` stays open with that figure.

Own checks found two more faults on the way, both mended: the floorplan's
repair had swapped the kept point to ``AND2x4_ASAP7_75t_L`` before it was
marked (``check-kept-points`` now fails on that), and the ECO's edit query
expected the hold term of ``max_merge[0]`` on a given side of its AO32.

East region
-----------

========================================= =============== ===============
Figure                                    r24             r26
========================================= =============== ===============
Region                                    40 x 60 um      2.8 x 60 um
Region area, cells in it                  2,400 um2, 0.6% 168 um2, 1.7%
Logic band above the macros, used         49.4%           51.4%
Band outside the region, used             54.6%           51.7%
Worst mo_ready path at placement          -5.3 ps         +5.4 ps
Global route overflow                     174 tracks      285 tracks
Share of the die above 100% (global)      2.0%            1.5%
Flow's routed setup / hold                +11.4 / +7.6 ps +21.6 / +4.7 ps
========================================= =============== ===============

A region of type suggested was tried first and placed exactly as the fence
did, so the region is sized instead. The overflow rose with the rebuilt
netlist, not at the region; detailed routing ends clean.

ECO
---

The ECO edits of r24 applied to this base missed setup by 68 to 113 ps at
the ECO script's timing: the spare clusters lay where r24's placement had
put the queue head and the stage-2 registers, and r26's placement puts the
region test's queue bits and the stage-2 registers 60 to 135 um apart.
Spares in a far cluster then hung long wires on late nets of the base (the
queue head taps on ``s_posavail``'s cone, the fold's inverter on the kept
gate's input, a new register's scan link on ``s_posavail[2]``). The queue
cluster now lies halfway between the tapped bits and the stage-2 registers,
the taps and the region end's inverters and select are new cells by their
registers, and each new register sits beside its clock sibling.

================================ ================== ==================
Figure                           r24 (on r24)       r26
================================ ================== ==================
Cells added                      32                 64 (10 flops, 30
                                                    gates and buffers,
                                                    10 scan-link and 14
                                                    hold buffers)
Cells moved, removed, resized    0, 0, 0            0, 0, 0
Spares used                      108                84
Clock tree cells                 3,560, unchanged   3,722, unchanged
Setup / hold, ECO script         +11.4 / +7.6 ps    +5.8 / +4.7 ps
================================ ================== ==================

The first ECO sign-off run of r26 failed its electrical check: the merge
level's load read head item bit 34 through a spare in the shared cluster
100 um away, and the bit's wire reached 336 ps of slew at SS against the
320 ps allowed. The bits now reach the cluster through new buffers beside
their registers, and the second run passed electrical.

Own checks
----------

========================== =============================================
Step                       Result (r26, working build)
========================== =============================================
check-routed               passed, setup +21.6 ps, hold +4.7 ps
equiv                      passed
scan-sim                   passed
checks                     3 of 4: check-utilization failed at 64.31%
                           (62% +-2); listed since as start_utilization,
                           so it reports OPEN
bench-4state               passed by its last line, but the simulator
                           reported failed assertions in latency and
                           reset_core (below); the step now reads the
                           exit status and fails on that RTL
eco-check-routed           passed, setup +5.9 ps, hold +4.7 ps (the ECO
                           before the merge level's buffers)
eco-equiv                  passed, both links EQUIVALENT
eco-scan-sim               passed
eco-checks                 as checks
eco-loop-equiv             passed
eco-loop-trace             failed: every rtl run exited 1 on the same
                           assertions, with traces equal to the record's
========================== =============================================

The assertions that failed check the walk registers against the head view
while that view is unknown in four states: before an allocation writes the
entry that it shows, and for one cycle after a view moves onto an entry
written in the same cycle. The registers load from the same values, so the
relations hold in two states. The assertions now hold only for a known head
view, and a copy of the RTL with that guard passes latency and reset_core
in the four-state simulator with no failed assertion. The ECO's own checks
were not run again on the ECO with the merge level's buffers.

Sign-off
--------

Both runs started after the own checks: the base's at 15:38 and, as a
first try, the ECO's at 15:51, with ``--record``. The machine's used memory
peaked at 39,710 MB (38.8 GiB) with both in their first half hour (sampled every 30 s,
with one drc draw of 3.6 GB beside them). The first ECO run failed
electrical (above) and was stopped; the second started at 16:27 on the ECO
with the merge level's buffers. Neither run had ended when the session
stopped at about 18:00 and ended them, so r26 has no verdict. The checks
that they had finished:

=================================== ================================ ================================
Check                               Base                             ECO (second run)
=================================== ================================ ================================
lock, placement, size, structure,   passed                           passed
design, grid
equiv, crossings, lvs, coverage     passed                           passed
bench                               passed, 16 items                 passed, 16 items
frozen                              not applicable                   passed
electrical, parasitics, corners     passed                           passed
slack, func SS / TT / FF (setup)    +26.3 / +98.8 / +135.3 ps        +22.1 / +99.6 / +134.0 ps
slack, hold FF / TT / SS            +3.8 / +15.0 / +23.0 ps          +3.8 / +15.0 / +22.8 ps
slack, shift setup SS               +257.6 ps                        +257.6 ps
power, ir                           passed, IR 0.89% VDD, 1.11% VSS  power passed, ir not reached
rtl                                 passed, 158 of 57,661 points on  passed, 153 of 57,691
                                    random cycles
routing, macros                     passed                           passed
exceptions, constrained, clocks,    passed                           not reached
sdc
mutants, gatesim, drc               not ended                        not ended
=================================== ================================ ================================

The size check counts 78,959 cells in the synthesized netlist (r25 77,936).
The slack figures are the worst of each mode and corner in the sign-off
run's own timing tables.

DRC windows
-----------

The release asks for four further draws of the drc check on each revision's
release layout. One ran: seed 11 on r26's base, ``signoff run
signoff/orford.toml --only drc --seed 11 -j 3``, passed on 105 windows with
no marker outside the stock classes, in 47 minutes and 3.6 GB. With the
default draw of r25 it makes 186 distinct windows of the die's 522 (the
windows named by the centre of each window's layout). The other three
draws of the base and the four of the ECO were not run, and the default
draw of r26's own runs had not ended.

What failed or was left unchecked
---------------------------------

* No verdict for either revision, and no ``make signoff`` from a clean
  checkout: the release run comes first in the next session.
* ``make handoff`` and its reading were not run on r26's layouts.
* The ECO's own checks ran on the ECO before the merge level's buffers (62
  cells); the ECO as kept was checked by the ECO script's timing and by the
  second sign-off run's finished checks.
* ``bench-4state`` passed in r26's own checks by its last line while the
  simulator reported failed assertions; the step and the assertions are
  mended since (4c22be8, 351aeca), and the four-state runs, the loop link
  and both revisions' traces passed on the mended RTL, whose netlist is the
  same.
* The placed setup row stays open at -62.6 ps, and the starting utilization
  is listed at 64.31%.
