Orford open items
=================

These are the items of the base and ECO revisions that are not met or not
checked in full. Each names the run that measured it. The short list in the
README points here, and the items of the project's own checks also stand in
``signoff/pending``.

Release
-------

* Release 1.1 has no run of ``make signoff`` from a clean checkout yet, and
  no signed-off layout. r26 ran both revisions' own checks and both whole
  sign-off runs in the working build, side by side at ``-j 5`` (not the
  release target's order); every check that they finished passed, but
  mutants, gatesim and drc had not ended when the session stopped. The
  release target's new order was tried with stand-in commands only, so its
  memory peak and wall time are estimates.
* ``make handoff`` and its reading of the views were not run on r26's
  layouts, so the release 1.1 views, their reading against sign-off and the
  clock table of the integration guide wait for the release run.
* The drc check's further draws: one of the base's (seed 11, 105 windows,
  passed, no marker outside the stock classes) of the four that each
  revision needs. A draw took 47 minutes at three jobs beside the other runs
  (3.6 GB).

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
* The ECO's own checks ran on the ECO before the merge level's tap buffers
  (r26, 62 cells); on the ECO as kept (64 cells) only the ECO script's
  timing and the sign-off run's checks up to equiv ran.
* The gate-level bench on both netlists rests on the sign-off command's
  gatesim check. The project's simulator, run on a routed netlist, stopped on
  outputs changing away from their clock edge (r24), so no project target
  runs the bench on a netlist.
* The ECO's spare clusters and edit rules were placed and tried on one base
  layout at a time. r26 showed that a new placement of the same RTL can move
  the queue head and the stage-2 registers 130 um apart, which the cluster
  rule of r24 did not survive; the rule of r26 (a cluster halfway, new tap
  buffers) has been tried on r26's layout only.

Timing and floorplan
--------------------

* Placed setup is -62.6 ps with ideal clocks, before setup repair, -0.49 ns
  over 24 endpoints (r26), against a target of about -42 ps. The three
  changes made for it and the cause of the remaining paths stand in the row
  ``placed_setup_slack`` of ``signoff/pending``. The placed figure swings
  widely with changes that touch none of its paths (-35.7 to -157.5 ps in
  r26's builds), so one run's figure is no stable measure.
* Hold at sign-off is the thinnest margin of both revisions: +3.8 ps at FF in
  functional mode (r26; r25 read +4.2 ps).
* The design has 22 macros against the plan's 40, because it is built at one
  context (r05).
* The starting utilization is 64.31% against the outline's 62% +-2, because
  the base netlist grew 1.2% since the outline was fixed at RTL freeze
  (r26; r24 read 63.89%). The outline is locked, so the row
  ``start_utilization`` of ``signoff/pending`` holds it.
* The global route of r26 overflows 285 tracks (r24 174) before detailed
  routing, which ends clean.

Verification
------------

* The final motion's loop proof rests on hand-written refinement maps and
  invariants (``MODULE.map`` beside each link's golden side, r20). They are
  proved with the ports, never assumed. The motion store's link (r26) also
  assumes one contract of its environment, that no allocation takes a valid
  entry's slot, which an assertion checks in every bench run but no proof
  of the context covers. Like every proof here it starts from the state that
  two reset cycles leave, with unreset registers at zero, and reads x as 0.
* One mutant survivor of release 1.0's base draw is a miss: the retire
  condition of a CTU's last CU (``orford_motion_store.sv`` line 534 in r25,
  579 since r26). It could lose the previous CTU's wave announcement in a
  window of a few cycles that no case reaches, which would hang the next row
  or picture; no argument rules the window out (the verification document,
  section Mutant survivors). Of the others, two are caught by bench checks
  added in r26 and three are argued equivalent, one of them
  (``orford_tmv_writer.sv`` line 274 in r26, 290 now) at one context only.
* ``make bench`` and ``make eco-bench`` run the bench in Verilator without
  assertions, so of the project's runs only the four-state ones
  (``bench-4state``, the loop traces) check the RTL's assertions.
* The RTL declares no ``default_nettype none``. ``make lint`` fails on an
  implicit net in every RTL set (CI step ``lint``).
* The DRC deck samples 105 of the die's 522 windows in each run, so most of
  the die is not checked by it in one run.
* The IR drop is fed over the block's M9 pins, as the top joins them, not at
  real bumps, and the macro power is the specification's estimate.
