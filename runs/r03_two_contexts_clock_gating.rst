r03: two contexts with clock gating
===================================

The same RTL (a working copy between commits 0bf6dbd and 1497695) was
synthesized without and with clock gating, then placed on the floorplan for
two contexts (28 macros).

============================ ========== =========== ========== =========== ========== =========
Synthesis                    Cells      Clock gates WNS (ps)   TNS (ns)    Util.      Overflow
============================ ========== =========== ========== =========== ========== =========
no gating                    151,132    1           -414.6     -1,205      64.0%      0.0996
gating, medium effort        131,772    2,342       -314.2     -674.5      64.2%      0.0984
gating, high effort          124,271    2,342       -256.0     -685.4      64.3%      0.0994
gating, RTL of 1497695       129,703    2,342       -317.0     -659.0      64.1%      0.0989
============================ ========== =========== ========== =========== ========== =========

Cells are synthesized counts; WNS and TNS are after detailed placement at SS
with ideal clocks. Gating replaced about 7,600 hold multiplexers at two
contexts. About 13,100 inverters after QN flop outputs stay, because no mapper
option folds them into the following logic while the register polarity is
kept. The synthesis tool ties the test enable of each gate it adds low, so
the scan stitching must move those pins to scan_en.

The last row is the current placement: core 346.0 x 216.0 um, 156,470
instances with 8,701 taps, 6,923 failing endpoints, hold +6.8 ps, axi_clk
+214 ps. Its worst groups:

=========== ====== =====================================================
Slack (ps)  Paths  Group
=========== ====== =====================================================
-317        54     neighbour fetch to the store banks
-303        684    store to its banks
-272        738    final motion loop
-269        140    configuration to temporal scaling
-248        144    temporal scaling to final motion
-245        836    neighbour fetch to the line-buffer banks
-232        1,064  mo_ready to final motion
=========== ====== =====================================================

The placed-slack check fails on this run until signoff/pending lists it, which
it now does with the figure.
