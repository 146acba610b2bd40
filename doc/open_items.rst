Orford open items
=================

These are the items of the base and ECO revisions that are not met or not
checked in full. Each names the run that measured it. The short list in the
README points here, and the items of the project's own checks also stand in
``signoff/pending``.

ECO revision
------------

* The ECO netlist is not equivalent to the changed RTL (run r22). The edit
  list gives the history side of the final motion unit the new fold
  (``fm_inter && l2_info.ends_region``) and leaves the availability of
  pending neighbours on the old one, pin by pin, at every load of every net
  that carries the fold. In the base RTL a pending neighbour is available
  only when the fold is set, and r18's synthesis uses that: gates that
  read a neighbour's availability and the fold together (for example the
  pruning of the first two history entries against A1 and B1) keep one
  fold literal for both. No move of those pins gives the changed function
  (a co-simulation of every single and paired move of the ten fold pins in
  the list cone found none that removes the difference, and the best pair
  left 107 of 147 differing bits), and the sign-off run finds 250
  registers of the list outputs (``l2_record``, ``l2_second``,
  ``l2_predictor``, ``l2_first``, ``l2_kind``, ``l2_zero``) different.
  Copying the differing cones from the resynthesis would add about 1,393
  gates against the budget of 150. The rows ``orford_eco:equiv:registers``
  and ``orford_eco:rtl:registers`` of ``signoff/pending`` hold this, after
  three attempts: r17 on r16's layout (three buffers moved, never proved),
  r22 (every copy split by query) and r22's search over the ten pins of the
  list cone. A correct ECO needs the shared cones rebuilt with both folds.
* Even with a correct edit list, the sign-off run may not decide the ECO
  netlist: against the resynthesis of the changed RTL its equiv check left
  15 registers of arithmetic undecided and its rtl check 206 (``t3_col_mv``,
  ``t3_same``, the collocated window's quotient and the temporal scaler),
  where r18's run decided every point of the base (r22). The resynthesis
  builds that arithmetic differently from the base synthesis that the ECO
  netlist keeps. This was not looked into further.
* The routed ECO of r17 was built on r16's layout and is replaced by r22's,
  built on r18's base.

Timing and floorplan
--------------------

* Placed setup is -190.9 ps with ideal clocks, before setup repair (r18,
  518 endpoints): ``mo_ready`` into the store's room register (-190.9 ps)
  and into L2's valid bit, scaling stage 2, and the store's entry flags into
  its macros' address pins. r16's layout read -56.6 ps. The repair after
  the tree closes them (sign-off +10.1 ps at SS), but the placed target of
  about -42 ps is not met, and the flow's own routed margin is +0.6 ps.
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
* The RTL declares no ``default_nettype none``. ``make lint`` fails on an
  implicit net in every RTL set (CI step ``lint``).
* The DRC deck samples 105 of the die's 522 windows in each run, so most of
  the die is not checked by it.
* The IR drop is fed over the block's M9 pins, as the top joins them, not at
  real bumps, and the macro power is the specification's estimate.
