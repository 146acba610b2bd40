r20: the loop proof in one step per link, with refinement maps
===============================================================

Why: CI's loop-equiv step failed on commit c0a9a8f: the final motion unit's
first link gave no answer within its 1,800 s wall. No engine had decided the
final motion's links both ways (r19): dprove, pdr and int on the sequential
miter gave no answer, ABC's ``ind`` called the last link not inductive, and
the equivalence checker of tools/ gave no answer.

What was run: ``make loop-equiv`` at one thread on commit 357ecd6, into a
scratch build folder, beside other single-thread runs on this machine; the
single links and the bad inputs below by hand with ``scripts/loop_equiv.tcl``
and the same environment that ``mk/loop.mk`` gives it.

The method
----------

A link whose golden folder holds ``MODULE.map`` is proved in one step by
``scripts/loop_step.py``. Each side is read as before (macros cut at their
pins, clock gates read as register enables), the reset sequence is
simulated into each side's registers, and then every register of both sides
is cut: its value at the start of a cycle becomes an input, its next value
an output. The map file gives each golden register as an expression of the
candidate's registers (a register that both sides name alike maps to
itself) and states invariants of the candidate's registers. One
combinational circuit then holds a single output that is 1 where

* at the start of a cycle the invariants hold and the golden registers are
  the map of the candidate's, and yet an output of the two sides differs,
  an invariant fails at the end of the cycle, or the golden registers at the
  end of the cycle are not the map of the candidate's; or
* the state that the reset sequence leaves on the candidate fails an
  invariant, or its map is not the golden side's state after reset.

ABC's ``iprove`` proves that output constant 0. That is an induction over
the cycles with the map as the relation between the sides, so both sides
drive the same ports in every cycle after reset for every input sequence,
resets included. The maps and invariants are written by hand, but nothing
in them is assumed: a wrong map or invariant makes the check fail.

Only golden register bits that can reach an output are compared (the cone
of the outputs, widened by the next value of every register bit in it). The
record's item header register keeps all 109 bits of the CU's information,
of which the header reads 17; the restructured versions keep only those 17.

The maps
--------

============================================= =================================================================
Link (map file in the golden folder)           What the map says
============================================= =================================================================
record -> ``rtl/proved/``                     the record's shift register of the six newest records is the
                                              version's six entry registers; all else by name
``rtl/proved/`` -> ``rtl/proved/2/``          nothing: logic changes only, every register by name
``rtl/proved/2/`` -> ``rtl/proved/3/``        the newest records are the stored list, shifted by one through
                                              the view in the cycle after a write (``fm_written``); entry 0
                                              is the last record; the header is the stored header or L2's in
                                              the cycle after a write. Invariants: L2 is empty in the cycle
                                              after a write; out of that cycle the last record is the newest
                                              stored one
``rtl/proved/3/`` -> ``rtl/``                 the version's last record is rtl/'s in the cycle after a write
                                              and the newest stored record after it. Invariants: L2 is empty
                                              in the cycle after a write; while L2 is empty and no write is
                                              being shifted in, rtl/'s last record is the newest stored one
============================================= =================================================================

Results
-------

``make loop-equiv`` passed in 7 min 39 s at one thread. The final motion's
links, each from its file lists to its verdict, and the time of the final
SAT call after ABC's fraiging:

======================================== ======= ============ ===========
Link                                     Wall    Final SAT    Result
======================================== ======= ============ ===========
final motion, record -> version 1        57 s    21.5 s       proved
final motion, version 1 -> version 2     42 s    3.8 s        proved
final motion, version 2 -> version 3     43 s    4.6 s        proved
final motion, version 3 -> rtl/          297 s   260.5 s      proved
motion out, record -> rtl/ (dprove)      (seq.)               proved
motion store, record -> rtl/ (dprove)    (seq.)               proved
======================================== ======= ============ ===========

The last link is slow because the version's loop reads its last record
through the map (a choice between rtl/'s last record and the newest stored
one), while rtl/'s reads its last record directly; the two loops are equal
only where L2 is empty, which the solver has to find. In the link before it,
the first try mapped entry 0 the same way and its final SAT took 299 s;
mapping entry 0 to the last record alone, which the invariant makes exact,
lets both loops read one register and took 4.6 s.

The motion out and motion store units keep their sequential proof by dprove
(no map), as in r19.

One link from the record straight to ``rtl/`` was run as well, with this
map (its ``state`` lines give the candidate's types)::

  map recent_valid   fm_written ? {stored_valid[RECENT_RECORDS-2:0], 1'b1} : stored_valid
  map recent_tag     fm_written ? {stored_tag[RECENT_RECORDS-2:0], l2_info.tag} : stored_tag
  map recent_record  fm_written ? {stored_record[RECENT_RECORDS-2:0], last_record} : stored_record
  map fm_info        info_written ? l2_info : stored_info
  invariant written_idle   !(fm_written && l2_valid)
  invariant last_stored    l2_valid || fm_written || last_record == stored_record[0]

iprove proved it, but its final SAT call took 2,291 s (about 38 minutes for
the link), against 7.5 minutes for the chain of four. The chain of versions
stays.

The check on bad inputs
-----------------------

Each of these was run on the last link or the named one and failed with
``the link's two sides differ, or the map or an invariant does not hold``:

======================================================== ====================
Bad input                                                Result
======================================================== ====================
rtl/ with the view of the newest records dropped         SATISFIABLE, 9.2 s
(``recent_record`` read from the stored list only)
rtl/ with ``busy`` made an AND of its two terms          SATISFIABLE, 1.8 s
(the false pass that an earlier review found in a
one-sided proof)
the last link's map without the invariant last_stored    SATISFIABLE, 7.2 s
the ECO revision with its record patch not applied to    SATISFIABLE, 2.9 s
version 2 (``make eco-loop-equiv`` before this change)
======================================================== ====================

A correction to r19
-------------------

r19 reported that the last link, with its two invariants and every other
register compared, is not inductive at depth 1, from ABC's ``ind``. Yosys's
``sat -tempinduct`` on the same miter with defined inputs and defined
states (``-tempinduct-def -set-def-inputs``) proved the induction step in
800 s. Its earlier counterexample, which r19 could not read, came from x on
the inputs (``in_rst_n`` was x), not from a reachable difference. The
relation of r19 was right; ABC's ``ind`` did not prove it.

The ECO revision
----------------

``make eco-loop-equiv`` runs the same chain on the patched copy. The ECO's
change of the history fold was in the record and version 1 only, so its
second link found the two sides different; ``eco/record.patch`` now patches
versions 2 and 3 the same way. With it ``make eco-loop-equiv`` passed in
8 min 1 s at one thread: the final motion's four links in one step each
(final SAT 21.3, 4.8, 5.8 and 250.5 s), the motion out and motion store
units by dprove.

What this does not cover
------------------------

* As in the sequential route, registers that the reset does not set start
  at zero after the two reset cycles, and an x in either side's logic is
  read as 0.
* The macros are cut at their pins, so the proof holds for any macro behind
  them and says nothing of the macros themselves.
* The proof is of the RTL; the netlist is proved equal to the RTL by the
  sign-off command's equiv check and ``make equiv``.
