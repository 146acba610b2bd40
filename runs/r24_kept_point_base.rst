r24: an ECO-ready base with a kept history fold, and the ECO tried on it
========================================================================

Why the frozen RTL changed
--------------------------

The ECO on r18's signed-off base could not be made equal to the changed RTL
(run r22): the base synthesis shared one literal of the final motion's fold
between the history side and a pending neighbour's availability, so 250
registers of the list outputs differed and the gate-level bench failed
``eco_levels`` (r23). The architecture plan's section ECO readiness was
revised and reviewed (this project's design review, section Review of the
revised ECO readiness, DR-30 to DR-34). This run builds the base that the
revision asks for and tries the ECO on its first layout before any sign-off
run. That report, r22's, is the reason the frozen RTL changed.

Inputs: the RTL of commit 63613a5, the synthesis script of 4045b86, the
layout scripts of ba431bf and the ECO's patches and edit script of 73f9760
(the build of this run was made from the working copy that those commits
then recorded). Threads: synthesis 8, layout 8.

The base change
---------------

* ``orford_keep_gate`` wraps one kit AND gate (``AND2x4_ASAP7_75t_SL``,
  ``dont_touch`` in the text). Every history-side use of the fold in
  ``orford_final_motion`` reads its output ``history_fold``: the history
  shift and count, the entry kept after a match, the pruning of the first
  two updated entries against A1 and B1, and the qualifying test of the
  AMVP history candidates. The availability of a pending neighbour reads the
  fold itself. The second input is tied high. The RTL of record takes the
  same point.
* The collocated window's reciprocal table is the module
  ``orford_col_reciprocal``. Synthesis builds it and the temporal scaler
  alone, with the ports of the text (``set_keep_hierarchy -ports``).
* ``flow/kept_points.tcl`` marks each context's kept gate dont_touch in the
  floorplan stage, by query; spare clusters beside the queue head and the
  stage-2 availability register (``flow/spares.tcl``).

The base's function and cycle behaviour are unchanged:

========================================== ==========================================
Check                                      Result
========================================== ==========================================
``make loop-equiv``                        every link of the final motion's chain
                                           proved (record, proved, proved/2,
                                           proved/3, rtl), motion out and store proved
``make loop-trace``                        12 of 12 bench runs, record against rtl/, same
``make loop-trace`` against r18's RTL      12 of 12 runs the same on every output and
(record folder: 4b9fea4's final motion     cycle
and collocated window)
``make bench``                             12 of 12 runs pass
``make lint``                              10 design sets pass
========================================== ==========================================

Synthesis and layout
--------------------

The synthesized netlist holds the kept gate with its first input the fold,
its second a tie-high cell, and 20 loads, and the two kept modules as
modules of their own. Against r18's synthesis (the r18 build's log):

================================== ============= =============
Figure                             r18           r24
================================== ============= =============
Cells (synthesis)                  76,917        77,958
SLVT share (synthesis)             13.0%         12.6%
Worst slack at synthesis (SS)      -244.6 ps     -175.3 ps
Placed setup, ideal clocks (SS)    -190.9 ps     -64.0 ps
Placed total negative slack        -16.5 ns      -2.3 ns
Flow's routed setup (SS)           +0.6 ps       +11.4 ps
Flow's routed hold                 (not kept)    +7.6 ps
================================== ============= =============

``make final`` took 3 min 58 s. ``check-kept-points`` passes on the placed
and the routed design::

  kept points: context 0: g_context[0].u_context.u_final_motion.u_history_fold.u_keep (AND2x4_ASAP7_75t_SL), input the fold, 258 gate pins in its fan-out, no availability pin
  kept points: PASS, one for each of 1 context(s) in build/flow/placed.def

(259 gate pins on the routed design). It failed on r18's placed design (no
kept point) and on a copy of r24's routed netlist in which one availability
gate (an AO32 whose inputs read only ``t3_posavail``, ``t3_pending`` and
``t3_record``) had an input moved onto the kept net::

  kept points: context 0: FAIL, availability pins in the fan-out of g_context[0].u_context.u_final_motion.u_history_fold.u_keep: _089204_/A1

The project's own checks of the base: ``check-routed`` PASS (setup +11.4,
hold +7.6 ps), ``equiv`` EQUIVALENT, ``scan-sim`` PASS, ``bench-4state``
PASS. ``checks`` failed once in its loop check, which could not read the
synthesized netlist's kept modules (``no Liberty for orford_col_reciprocal,
orford_temporal_scale``); commit 0102f0d flattens them in the check, which
then passed (419 loop registers, two cycles in every context).

The ECO trial
-------------

``make eco-edits`` on r24's routed netlist (``build/eco/edits_query.log``)::

  max_merge[0]: D gate _108697_ (AO32x1_ASAP7_75t_L), load net7138 (20 loads), hold net7137 (21 loads), reset net8766 behind net8824
  t3_info[108]: D gate _100366_ (AO222x2_ASAP7_75t_L), pins {'A1': ('g', True), 'A2': (None, 'net4748'), 'B1': ('t2', True), 'B2': (None, 'net9098'), 'C1': ('t1', True), 'C2': (None, 'net16840')}
  kept point g_context[0].u_context.u_final_motion.u_history_fold.u_keep (AND2x4_ASAP7_75t_SL): A _035927_ carries the fold, B net1966, Y _035928_ (7 loads)
  kept point: 259 gate pins in its fan-out, none of them an availability pin

Two queries had to follow repair on this layout: the item term of
``max_merge[0]`` came on the gate's first A input and its load on the other
two, behind a pair of repair inverters, and a hold buffer stood before
``t3_info[108]``. The script now takes either order and walks back through
buffers and inverter pairs.

``make eco-layout`` (``build/eco/eco.log``)::

  eco: 10 new registers, 13 new cells, 108 spares used, 0 gates swept
  eco: 9 hold buffers at 32 changed endpoints
  eco: cells added 32, removed 0, resized 0, moved 0
  eco: spares used 108, nets rewired 196, router violations 0
  eco: clock tree cells 3560 before, 3560 after, 0 changed

The ECO script's own timing at the slow corner read worst setup +11.4 ps and
hold +7.6 ps before and after the edits. A first try stopped on the kept
gate's dont_touch (ODB-0370); the script now lifts the mark for that one
edit and sets it again.

The proof and the sign-off subset:

================================================ ============================================
Check                                            Result
================================================ ============================================
``make eco-equiv-netlists`` (ECO netlist against EQUIVALENT
the changed RTL's resynthesis)
``make eco-equiv-synth`` (resynthesis against    EQUIVALENT (both links 5 min 37 s at 4 threads)
the changed RTL)
Kept modules, base against ECO resynthesis       ``orford_temporal_scale`` and
                                                 ``orford_col_reciprocal`` identical
Sign-off subset: ``--only lock,frozen,goals,``   32 min 34 s at ``-j 6``
``equiv,rtl``
equiv                                            no register different, ``points.txt`` empty;
                                                 failed only on the pending row, which had
                                                 nothing left under it
rtl                                              no register different; 147 of 57,637 compare
                                                 points rest on 20,000 random cycles:
                                                 ``l2_predictor`` (51 bits), ``t3_col_mv``
                                                 (72) and the scaler's ``second_factor`` (24);
                                                 failed only on its stale pending row
frozen                                           PASS, 5 of 5
goals                                            cells added and moved within bounds; the
                                                 others need a whole run's figures
``make eco-bench`` (changed RTL)                 12 of 12, ``eco_levels`` among them,
                                                 499.9 CUs per kilocycle
================================================ ============================================

The pending rows ``orford_eco:equiv:registers`` and
``orford_eco:rtl:registers`` were removed. The gate-level bench on the ECO
netlist was not run by the project here: a run of the bench on r24's routed
base netlist in the project's simulator stopped at 200 errors, outputs
changing away from their clock's edge, which judges nothing of the function,
and a Verilator build of it was stopped after 40 minutes. The sign-off
command's gatesim check runs it in the whole run (r25).
