r19: the loop proof in links, with macros cut and clock gates read as enables
=============================================================================

Why: CI's loop-equiv step failed on commit e2e3514 (15 of 16 steps). The
final motion's second link (the first restructured version against the
stall restructure) was undecided, and the motion store's proof ran out of
wall time while its miter, which held the four store banks' arrays as state,
was being built.

What was run: ``scripts/loop_equiv.tcl`` by hand on single links, one
``yosys`` process each, with the engines named below (ABC's dprove, pdr,
int, and ind for k-induction) and a wall of 1,800 to 2,400 s, on this
machine beside the sign-off run of r18. The scripts are those of commit
060a473.

Changes to the proof
--------------------

* The macro models are read as black boxes and cut at their pins: both
  sides share the read data and the miter compares every macro input. The
  motion store's AIGER miter fell from 9.8 MB to 0.23 MB.
* ``scripts/loop_ungate.py`` reads each clock gate as the enable of the
  registers behind it, so the AIGER model needs no clock edges as logic
  (which doubled the state before). It fails on a latch, on a gated clock
  that reaches anything but register clock pins, and on a register on
  another clock.
* ``scripts/loop_wrap.py`` adds a link's invariants as outputs of a wrapper
  on each side, compared by the miter like the ports.
* A module's proof is a chain of links through the versions in
  ``rtl/proved/`` and its numbered subfolders.

Results
-------

=================================== ============ ================ =========================
Link                                Clock model  Engine           Result
=================================== ============ ================ =========================
motion store, record -> rtl/        enables      dprove           difference, frame 20
motion store, same, room fixed      enables      dprove           proved, 2.6 s
motion out, record -> rtl/          enables      dprove           proved, 0.01 s
final motion, record -> proved      enables      dprove, pdr      undecided, 831 s + 600 s
final motion, record -> proved      edges        dprove           proved, 299 s
final motion, proved -> 2           enables      dprove           proved, 104 s
final motion, 2 -> 3                enables      dprove -C 100000 proved, 68 s
final motion, 3 -> rtl/             enables      dprove -C 100000 undecided, 1,700 s
final motion, 3 -> rtl/             enables      pdr              undecided, 600 s
final motion, 3 -> rtl/, all regs   enables      ind -F 1, -F 2   not inductive
final motion, 3 -> rtl/, all regs   enables      dprove, pdr      undecided when stopped
final motion, 3 -> rtl/             reference    equivalence      no answer, 811 s
=================================== ============ ================ =========================

The motion store's difference is real: with the count of finished records
at 15, a write made the record's room compare (count plus one, four bits,
below six) true and rtl/'s room register (count before the write below
five) false. No context of the block writes one tag sixteen times, but the
module is to stay cycle-exact to its record, so commit 11552f3 makes the
register compare the four-bit count plus one. An attempt to prove the link
under an environment contract instead (a write only for a valid, unfinished
entry, an allocation only while the table is not full, with the record's
own count assertion as an invariant) stayed undecided, and is not used.

This is also the proof's check of itself on a bad input: on the motion
store before 11552f3 it reported ``record and rtl differ`` and failed.

"All regs" is the link with ``apart u.last_record`` added to its invariant
file: every register that both sides name alike (26 of them, listed by
``scripts/loop_ungate.py``) is compared as well. A first form of it, with
Yosys's ``expose -dff -shared``, left most registers out, because that pass
does not take registers that drive only part of a wire. Yosys's ``sat
-tempinduct`` on the same miter printed an induction counterexample whose
first step shows compared registers apart while the miter's output is 0;
that was not understood by the end of the run.

The last link of the final motion differs from version 3 only in the enable
of the last record's clock gate (``l2_valid`` against ``fm_write``). Its
invariants, in ``rtl/proved/3/orford_final_motion.inv``, are that both last
records agree while L2 is empty and that L2 is empty in the cycle after a
write. With them, and with every register pair but the last record compared
as well, k-induction of depth 1 and 2 still found a state from which the
compare fails, so some relation between the sides is still missing from the
invariants; which one was not found in this run.

A check with Yosys's own equivalence passes (equiv_make, equiv_induct) was
tried for diagnosis and reported every compared signal proved but the last
record and its readers. That result is not a proof: an unproven equivalence
cell drives the candidate's readers with the golden's value, so everything
behind the last record was compared against itself. It is not used.

The one-sided miter
-------------------

Reading the induction counterexample above led to a fault of the proof
script itself: the miter was built with ``-ignore_gold_x``, whose mask of x
bits on the golden side is an ``$eqx`` against a constant x, and
``setundef -zero`` turned that constant into 0 before the AIGER was
written. The mask then read "golden bit is 0", so a difference counted only
where the golden bit was 1 and the candidate's 0. A copy of the motion store
with ``loop_room`` tied to 1 was reported "proved by dprove" by the old
script and is found different in 2.2 s by the fixed one (commit e9460ff,
which drops the option; after ``setundef`` no golden bit is x). The results
in the table above before that commit are one-sided, and every link is
proved again with the fixed script below.

Proved again with the fixed script (``make -j3 -k loop-equiv`` into a
scratch folder): the motion store (dprove, 2.8 s) and the motion out unit
(dprove, 0.01 s). In the final motion's first link (record against
version 1, edge model) dprove gave no answer after 1,304 s both ways, and
pdr was still running when the session ended; the later links were not
reached, so none of the final motion's links is proved both ways. The
last link with every register compared is still not inductive at depth 1
both ways.
