Orford open items
=================

These are the items of the base and ECO revisions that are not met or not
checked in full. Each names the run that measured it. The short list in the
README points here, and the items of the project's own checks also stand in
``signoff/pending``.

Release
-------

* The release run's memory figure: r30 ran with ``make ci``, the drc
  check's further draws and the hand-off views beside it, so the release
  run alone was not measured again (r27's largest process took 14.7 GiB).

ECO revision
------------

* Sign-off's rtl check of both revisions leaves some compare points to
  20,000 random cycles, and the number changes from run to run with the
  draw: 147 to 270 in the runs of r24, r25 and a clean run of 41e1b4c
  (``l2_predictor``, ``t3_col_mv``, the scaler's ``second_factor`` and the
  window's ``staged_quotient``). These are the multiplier, the divider and
  the predictor adds, which the check does not prove against the RTL. The
  equiv check, netlist against synthesis, decides every point.
* The ECO was built and proved at one context only. At four contexts it
  would need four times the spares and tap buffers (about 250 added cells by
  r26's 64, over the limit of 150 unless the taps come from spares), an
  estimate with no layout behind it.
* The gate-level bench on both netlists rests on the sign-off command's
  gatesim check. The project's simulator, run on a routed netlist, stopped on
  outputs changing away from their clock edge (r24), so no project target
  runs the bench on a netlist.
* The ECO's spare clusters and edit rules were placed and tried on one base
  layout at a time. r26 showed that a new placement of the same RTL can move
  the queue head and the stage-2 registers 130 um apart, which the cluster
  rule of r24 did not survive. The rule of r26 (a cluster halfway, new tap
  buffers) was tried on r26's layout and on r28's, where the region test's
  gates at ``s_posavail`` had to become new cells beside their registers
  (the ECO script's setup went from -6.3 to +1.8 ps).

Timing and floorplan
--------------------

* Placed setup of release 1.2's base is -53.9 ps with ideal clocks, before
  setup repair, -1.39 ns over 135 endpoints (r28, the same placement in
  r30), against a target of about -42 ps, led by ``mo_ready`` into the
  motion store's room register. The three changes made for it and the
  cause of release 1.1's paths (-62.6 ps, r26) stand in the row
  ``placed_setup_slack`` of ``signoff/pending``. The placed figure swings
  widely with changes that touch none of its paths (-35.7 to -157.5 ps in
  r26's builds), so one run's figure is no stable measure.
* Release 1.2's routed base has little setup margin in the flow's own
  timing: +0.9 ps at its routed report (r28; r26 +21.6 ps), and its ECO
  +1.8 ps at the ECO script's timing. Sign-off reads +9.7 ps for the base
  and +10.9 ps for the ECO at SS (r30), against +26.3 and +22.1 ps in
  release 1.1.
* Hold at sign-off is +5.3 ps at FF in functional mode in the base and
  +5.3 ps in the ECO (r30; release 1.1 read +3.8 ps).
* The design has 22 macros against the plan's 40, because it is built at one
  context (r05).
* The starting utilization is 64.12% against the outline's 62% +-2 (r30;
  release 1.1 read 64.31%, r24 63.89%), because the base netlist grew since
  the outline was fixed at RTL freeze. The outline is locked, so the row
  ``start_utilization`` of ``signoff/pending`` holds it.
* The global route of r26 overflows 285 tracks (r24 174, r28 116) before
  detailed routing, which ends clean.

Verification
------------

* Four contexts meet the small-CU rate on the rate run of ``make
  bench-contexts`` (1.9999 CUs a cycle, r29) with a sixteen-entry CU table,
  of which that run uses up to 15. A stream whose CUs read banks 0 and 2 of
  the store more often could fill the table, and the context would then lose
  cycles again. Three more streams of the same kind (seeds 11 to 13 of the
  rate case) give 1.9989 to 1.9995 CUs a cycle, but seed 13 has one CTU of
  1,032 cycles against the run's 1,029. That stream is run by ``make
  bench-contexts`` as ``rate_seed13``, a listed miss (row
  ``contexts_rate_seed13_4`` of ``signoff/pending``). What those streams still lose (5 to
  25 cycles a context in the window) follows line-buffer read waits of CUs
  on a CTU's top row and CUs of two read rounds. The rate run has the
  temporal MVP off, because a collocated field of 160 CTUs would not fit the
  bench's memory window.
* The row-0 interlock counts two last-row announcements of one cycle
  separately by its structure, but no stream run so far had two in one
  cycle.
* A collocated slot is held against reads from the claim of its CTU's
  descriptor. Descriptors still queued in the motion store before the claim
  are not compared, which is safe because a context reads only slots that it
  wrote in an earlier picture and applies a new picture only after its
  descriptors are claimed (Orford specification, section Temporal field).
* After a core reset alone, a write beat loaded in the first three
  ``axi_clk`` edges keeps its data until ``axi_wready``. The bench allows
  such a beat 8 ``axi_clk`` cycles, which a fabric that holds ``axi_wready``
  low for more than about five cycles could exceed; no seed has.
* The final motion's loop proof rests on hand-written refinement maps and
  invariants (``MODULE.map`` beside each link's golden side, r20). They are
  proved with the ports, never assumed. The motion store's link (r26) also
  assumes one contract of its environment, that no allocation takes a valid
  entry's slot, which an assertion checks in every bench run but no proof
  of the context covers. Like every proof here it starts from the state that
  two reset cycles leave, with unreset registers at zero, and reads x as 0.
* One mutant survivor of the base draws of releases 1.0 and 1.2 is a miss:
  the retire condition of a CTU's last CU (``orford_motion_store.sv`` line
  534 in r25, 656 in r30). It could lose the previous CTU's wave
  announcement in a window of a few cycles that no case reaches, which
  would hang the next row or picture; no argument rules the window out
  (Orford verification, section Mutant survivors). Of the others, two are
  caught by bench checks added in r26 and five are argued equivalent, two
  of them (``orford_tmv_writer.sv`` lines 331 and 411) at one context only,
  where the sign-off bench runs; ``make bench-contexts`` catches those two
  at two to four contexts.
* ``make bench`` and ``make eco-bench`` run the bench in Verilator without
  assertions, so of the project's runs only the four-state ones
  (``bench-4state``, the loop traces) check the RTL's assertions.
* The RTL declares no ``default_nettype none``. ``make lint`` fails on an
  implicit net in every RTL set (CI step ``lint``).
* The DRC deck samples 105 of the die's 522 windows in each run. Release
  1.2's default draw and the four further draws (seeds 11 to 14) of each
  revision passed (r30). Together the base's five draws cover about 280
  windows, counted by the centre of each window's layout, so the rest of
  the die is not checked by the deck.
* The IR drop is fed over the block's M9 pins, as the top joins them, not at
  real bumps, and the macro power is the specification's estimate.
