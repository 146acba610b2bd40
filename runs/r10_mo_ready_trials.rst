r10: trials against the mo_ready miss, none kept
================================================

After r09 the routed design misses setup on mo_ready into the enables of the
final-motion record gates (-64.1 ps) and, much less, elsewhere. The path is
short in logic (the input buffer, OAI21, OR2, NAND2 and a buffer, 122 ps with
the port). It misses because a gate is clocked ahead of its registers by the
tree that the clock tree builds below it:

::

  record gate CLK (g_recent[*].u_record_gate)       198.7 to 202.4 ps
  its registers (g_recent[0].entry_record, 88)      321.7 to 326.3 ps
  mean of the port registers, the input reference   about 314 ps
  ICGx1 enable setup at SS                          51.6 ps

mo_ready counts from the mean port-register arrival, so the enable has about
125 ps less than a register on the same path would have. The review's budget
for this path (DR-13, about 215 ps after the gate's setup) assumed ideal
clocks and did not count that.

Each trial below started from one of the r09 databases and ran at 8 threads,
so it compares with r09 directly (routed -64.1 ps, -0.82 ns; global route
-97.0 ps, -1.03 ns; placed -134.0 ps, -6.71 ns).

================================= ========= ================ ================ ================
Trial                             From      Placed (ps, ns)  Global route     Routed
================================= ========= ================ ================ ================
r09 as built                      RTL       -134.0, -6.71    -97.0, -1.03     -64.1, -0.82
gate copies of 12 registers, at   3_place   n/a              -115.8, -22.9    not routed
the tree (58 copies)
gate copies of one leaf (20), at  3_place   n/a              -92.2, -16.9     not routed
the tree, SLVT (30 copies)
the 8 gates of mo_ready in SLVT   3_place   n/a              -112.9, -4.02    -99.9, -2.52
setup repair after resizing       floorplan -47.4, -2.85     -120.7, -9.63    -102.3, -6.30
================================= ========= ================ ================ ================

The copies did move the gates' clock later (198.7 to 234 ps with 12
registers a copy), but the enable then went to 66 gates across the logic
band, the repair after the tree started at -542.8 ps, and the mean port
arrival rose by 50 ps with the deeper tree. The SLVT gates and the placement
repair each left the mo_ready path and the loop worse after routing, which
shows how far one run's routed slack moves with a small change (about 40 ps
here). Setup repair after resizing is the only one that improves the placed
figure (-47.4 ps, against the issue's -42 ps), but it costs 38 ps routed.

Two synthesis settings were tried earlier on the RTL of r06 (placed -98.2 ps,
-11.2 ns):

=============================================== ========= =========== ===============
Setting in synthesis                            Cells     Estimate    Placed
=============================================== ========= =========== ===============
aim at 90% of the period, mo_ready at 680 ps    74,579    -200.1 ps   -164.4, -13.5
mo_ready at 680 ps only                         76,167    n/a         -113.5, -11.6
=============================================== ========= =========== ===============

Neither made the synthesizer put mo_ready last in the motion store's cone
(-108.3 and -113.5 ps placed into ``fm_unretired``), so neither was kept.

A last trial changed the loop's RTL in a scratch copy only: the six record
registers and the final-motion information register took ``fm_write`` as
a hold multiplexer on the plain clock, without gates (synthesis kept the
multiplexers, as their enable is late). The loop's proof in two links passed
on it. The whole flow then gave:

=============================================== ================ ================ ================
Trial                                           Placed           Global route     Routed
=============================================== ================ ================ ================
hold multiplexers on the records (scratch RTL)  -141.0, -64.9    -75.2, -39.9     -66.6, -25.7
=============================================== ================ ================ ================

mo_ready then reaches 528 record registers at -61.9 ps through the tree of
buffers on ``fm_write``, and the scaling and the loop's first cycle get
worse (-66.6 and -49.2 ps), so it was not kept. What is left is a change of
the loop's structure that takes the records off mo_ready within the cycle,
or a much shallower tree below the gates; neither was tried in this round.
