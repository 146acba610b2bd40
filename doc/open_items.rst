Orford open items
=================

These are the items of the base and ECO revisions that are not met or not
checked in full. Each names the run that measured it. The short list in the
README points here, and the items of the project's own checks also stand in
``signoff/pending``.

ECO revision
------------

* Sign-off's rtl check of the ECO netlist proves every register but leaves
  147 of 57,637 compare points to 20,000 random cycles: 51 bits of
  ``l2_predictor``, the 72 bits of ``t3_col_mv`` and 24 of the temporal
  scaler's ``second_factor`` (the trial of r24). These are the multiplier and
  the predictor adds, which the check does not prove against the RTL. The
  equiv check, ECO netlist against the resynthesis, decides every point.
* The ECO was built and proved at one context only. At four contexts it
  would need per-context spare clusters and about 130 added cells by r24's
  figures, an estimate with no layout behind it.
* The gate-level bench on the ECO netlist rests on the sign-off command's
  gatesim check. The project's simulator, run on a routed netlist, stopped on
  outputs changing away from their clock edge (r24), so no project target
  runs the bench on a netlist.
* The routed ECOs of r17 (on r16's layout) and r22 (on r18's) are replaced
  by the ECO on r24's base; they were never signed off.

Timing and floorplan
--------------------

* Placed setup is -64.0 ps with ideal clocks, before setup repair, -2.3 ns
  in all (r24), against a target of about -42 ps; r18 read -190.9 ps. The
  repair after the tree closes it (the flow's routed setup +11.4 ps). The
  paths of r24's placement were not read; the row ``placed_setup_slack`` of
  ``signoff/pending`` holds it, and it is left for a later change.
* Scaling stage 3 (+14.5 ps) and the loop's first cycle (+24.5 ps) were the
  closest paths of r16's routed layout in the flow's timing, and the loop's
  first cycle (t3_record into l2_predictor) is sign-off's worst setup path
  of r18. They were not restructured.
* The flow's routed slack moved from +13.0 to +22.0 ps between layouts of
  nearly the same RTL, and to -31.1 ps with one repair setting (r13), so one
  run's figure is no stable margin. Sign-off read setup 7.6 to 8.1 ps better
  than the flow on the layouts where both were read.
* The east region keeps every other cell out of it, so it acts as a fence
  and leaves 2,400 um2 by the ``mo_ready`` pin empty (see the picture). This
  is left for a later change.
* The design has 22 macros against the plan's 40, because it is built at one
  context (r05).
* The modules that synthesis keeps give their cells and nets flat names
  with a slash (``g_context[0].u_context.u_temporal_scale/_00001_``), which
  the hand-off SPEF files write unescaped under ``*DIVIDER /``. The
  project's routed check lost those nets when it read such a SPEF back onto
  the DEF (r24; it now extracts in the same session, commit d1a6145), while
  the sign-off command's timing read its own SPEF without a warning. A tool
  at the top that takes the slash as a divider would lose those nets'
  parasitics; no such tool was tried.

Verification
------------

* The final motion's loop proof rests on hand-written refinement maps and
  invariants (``MODULE.map`` beside each link's golden side, r20). They are
  proved with the ports, never assumed. A link from the record straight to
  ``rtl/`` took 38 minutes, so the proof keeps the three versions in
  ``rtl/proved/``; its last link takes about 300 s. Like every proof here
  it starts from the state that two reset cycles leave, with unreset
  registers at zero, and reads x as 0.
* Every proof of the loop made before commit e9460ff, in r09 to r17, was
  one-sided: its miter masked golden bits that are x, and the mask turned
  into "golden bit is 0" when the AIGER was written. All links are proved
  both ways since r20.
* Five mutants survive (r18). The second job of the temporal writer never
  starting (``orford_tmv_writer.sv`` line 274) is equivalent at one
  context. Three change only timing that the interface declares free
  (section Timing without a bound): the picture interlock's width bit
  (``orford_neighbor_fetch.sv`` line 630), the AXI side's start after a
  core reset (``orford_axi_master.sv`` line 112) and the retire condition of
  a CTU's last CU (``orford_motion_store.sv`` line 534). The fifth inverts
  bit 69 of the flight register ``f_cu`` (``orford_context.sv`` line 462),
  which is the CTU parity of the CU. It only times the hold on slot
  requests, whose cycles are free, so no check at the ports can see it (the
  Orford interface document, section Timing without a bound, gives the
  reasoning). All 12 bench runs pass on a copy of the RTL with that bit
  inverted.
* Six mutants survive the base run of r25, which draws its own set. Four are
  the survivors above (the temporal writer, the picture interlock, the AXI
  side's start and the retire condition). Two are new and were not
  analysed: bit 31 of the flight register ``g_cu`` stuck at 0
  (``orford_context.sv`` line 462), which survived the ECO run too, and the
  line-buffer bank's read request stuck at 1 in ``read_pending``
  (``orford_sram_lb_bank.sv`` line 34), which the ECO run's sign-off proved
  equivalent in the same, unchanged module. No test was added for the
  first, so it stands as a miss until it is shown equivalent or caught.
* The RTL declares no ``default_nettype none``. ``make lint`` fails on an
  implicit net in every RTL set (CI step ``lint``).
* The DRC deck samples 105 of the die's 522 windows in each run, so most of
  the die is not checked by it.
* The IR drop is fed over the block's M9 pins, as the top joins them, not at
  real bumps, and the macro power is the specification's estimate.
