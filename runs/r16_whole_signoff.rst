r16: whole sign-off of the stall restructure
============================================

The layout of RTL 7774f58 (commit 7ba71f3) was judged by the whole sign-off
run, ``signoff run signoff/orford.toml -j 8 --record``, from a clean
checkout of that commit and a copy of its build. The run took 83.5 minutes
and ended::

  SIGNOFF PASS orford: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout is ``make final`` at 8 threads: synthesis, the east region of
r13, the chains reordered by leaf with the tail fix of r13, the routed
repair stage (which changed one cell), fill and the merged GDS. The short
excerpt of the run is ``r16_signoff_excerpt.txt``, and its figures are in
``signoff.csv``.

Two runs came before it. r15, on commit 4f31c71, passed the 23 checks that
had reported when it was stopped (slack among them), and was stopped because ``make loop-equiv`` then showed the
motion store different from its record for an allocation in the cycle
after a write, which commit 7774f58 mended. The first attempt of all, on
r13b, failed equiv on the scan reorder's tail buffers (r13).

Results
-------

========================== ============= ============= ============= =============
Figure                     r09 (ea0a8a2) r16 func SS   r16 func TT   r16 func FF
========================== ============= ============= ============= =============
Setup WNS (ps)             -70.6         +22.6         +92.5         +127.8
Hold WNS (ps)              met           +21.3         +13.5         +3.3
========================== ============= ============= ============= =============

In shift mode setup is +230.6 ps at SS and hold the same as in func mode.

============================== ================== ==================
Figure                         r09                r16
============================== ================== ==================
Verdict                        SIGNOFF FAIL, 26   SIGNOFF PASS, 28
Synthesized cells (sign-off)   77,319             78,392
Standard cells, flow report    113,549            99,589
Hold cells (census)            19,302             about 2,950 (r13e)
Overflow at global route (trk) 3,423              367
Power, sign-off (mW)           143.1              144.3
Static IR drop, VDD / VSS      1.11% / n/a        1.04% / 1.11%
Mutant survivors               7                  6
Gate-level bench               11 runs            12 runs, 24 items
Timed endpoints                39,811             80,878
============================== ================== ==================

The hold-cell figure of r16 is the census of r13e, the same RTL but for the
motion store's statement order, since the census was not run again on r16's
layout. The cause of the higher endpoint count was not looked into.

What the run did not cover
--------------------------

* The DRC deck ran on 105 of the die's 522 windows, and 91,075 markers in
  20 rules that stock blocks break too were not judged.
* IR drop is static, fed over the M9 pin shapes, and the macros' power is
  the specification's estimate.
* The rtl check rests 151 of 57,607 compare points (all in the loop's
  ``l2_predictor``) on 20,000 random cycles rather than a proof.
* The survivors are the six of the mutant list in the README. Three are
  equivalent at one context, and three change only cycle timing that the
  interface declares free.
* ``make loop-equiv`` does not pass on this RTL (see the README), so the
  cycle-exact match to the record rests on the twelve traces of ``make
  loop-trace``, the bench and the sign-off rtl check.
