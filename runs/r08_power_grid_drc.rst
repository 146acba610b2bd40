r08: power-grid via stacks against the DRC deck
================================================

Run r06 ended with two DRC rules broken in the power grid, both at the via
stacks that join the M2 rails and the macros' M4 rails to the M9 straps:

::

  M7.W.2       3,428   M7 pads 0.8 um wide (the M9 strap width), limit 0.64 um
  V6.S.1-2-3  35,816   V6 cuts 34 nm apart at the stock pitch, the deck asks 45 nm

``flow/pdn.tcl`` now draws the M9 straps 0.544 um wide, which is on M7's
width table and under its limit, and gives both stacked connections a cut
pitch. The flow was rerun from the power grid on the RTL of r06 and then on
the RTL of r09, each time at 8 threads, and the drc check alone was run on a
copy of the routed layout (``signoff run signoff/orford.toml --only drc -D
build=COPY -j 4``, 17 and 18 minutes).

============== ========================================================== ==========
Cut pitch      drc check on the routed layout                             Run
============== ========================================================== ==========
stock          M7.W.2 3,428 and V6.S.1-2-3 35,816 (r06)                   r06
0.114 um       M7.W.2 and V6.S.1-2-3 clear; M5.W.3 6,562                  r08a
0.112 um       clear; 3 of 5 items pass, the two others are the pending   r08b
               rows of M7.W.2 and V6.S.1-2-3, which were then removed
============== ========================================================== ==========

At 0.114 um five V4 cuts make an M5 pad 4 x 114 + 24 = 480 nm wide, an even
multiple of M5's 24 nm minimum width, which M5.W.3 forbids. At 0.112 um the
pad is 472 nm, and the pads of four and two cuts (360 and 136 nm) are no
even multiples either. V6 cuts then stand 80 nm apart and V8 cuts 72 nm.

The deck ran on 105 of the die's 522 windows, as it samples by default, so
the other windows were not checked in these runs; the whole sign-off run
(r09) checks its own sample. The IR drop with the narrower straps is judged
in r09.
