Orford open items
=================

These are the items of the base and ECO revisions that are not met or not
checked in full. Each names the run that measured it. The short list in the
README points here, and the items of the project's own checks also stand in
``signoff/pending``.

Release
-------

* The RTL at the head of main mends five faults at the ports (r28) and is
  not released. Its base was laid out again and the ECO made on it in
  r28, and its own checks and sign-off runs ran in the working build, but
  no ``make signoff`` from a clean checkout has been run on it. The
  sign-off runs were stopped unfinished (each after 24 checks, none failed,
  with gatesim, mutants and drc unfinished).
* The ECO equivalence link from the routed ECO netlist to the ECO's
  synthesized netlist got no answer within 30 minutes on r28's ECO, at two
  and at four threads, with no relation found between the registers. The
  link from that synthesized netlist to the RTL passed. A try of the routed
  ECO netlist straight against the RTL (``make eco-equiv-direct``) got no
  answer either. The sign-off run's equiv
  check, which compares the same two netlists, and its rtl check passed on
  that ECO. On release 1.1's ECO (r27) both links passed. The cause was not
  found.
* The drc check's further draws: of the four that each revision needs, one
  of r26's base ran (seed 11, 105 windows, passed, no marker outside the
  stock classes), none of the ECO's and none of r28's layouts. A draw took
  47 minutes at three jobs beside other runs (3.6 GB).
* The release run's memory figure: r27 peaked at 39.8 GiB of 47.2 GiB with
  r28's runs beside it, so the release run alone was not measured. Its
  largest process took 14.7 GiB.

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

* Placed setup is -62.6 ps with ideal clocks, before setup repair, -0.49 ns
  over 24 endpoints (r26), against a target of about -42 ps. The three
  changes made for it and the cause of the remaining paths stand in the row
  ``placed_setup_slack`` of ``signoff/pending``. The placed figure swings
  widely with changes that touch none of its paths (-35.7 to -157.5 ps in
  r26's builds), so one run's figure is no stable measure. r28's placement
  of the mended RTL reads -53.9 ps, -1.39 ns over 135 endpoints, led by
  ``mo_ready`` into the motion store's room register.
* r28's routed base has little setup margin: +0.9 ps at the flow's routed
  timing (r26 +21.6 ps), and its ECO +1.8 ps at the ECO script's timing.
* Hold at sign-off is the thinnest margin of both revisions of release 1.1:
  +3.8 ps at FF in functional mode (r27; r25 read +4.2 ps).
* The design has 22 macros against the plan's 40, because it is built at one
  context (r05).
* The starting utilization is 64.31% against the outline's 62% +-2, because
  the base netlist grew 1.2% since the outline was fixed at RTL freeze
  (r26 and r27; r24 read 63.89%). The outline is locked, so the row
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
