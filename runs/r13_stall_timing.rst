r13: mo_ready kept off clock-gate enables and wide state
=======================================================

Runs r09 to r11 missed setup at SS by about 70 ps, every miss being
``mo_ready`` into the enables of the final-motion record gates, whose clock
the tree below them puts about 125 ps ahead of their registers. Before the
tree's repair the same port also reached the motion store's unretired count
and done flags (-134 ps placed in r09). The RTL now follows the
specification's Stall timing: within its cycle ``mo_ready`` reaches the
``mo_valid`` register, the ``mo_data`` register's hold select, and through
``out_ready`` and ``fm_write`` the L2 and item valid bits, the two
``fm_written`` registers, ``info_written`` and the store's room register.
The six newest records, the item's header, the done flags and the count
update a cycle later, with a bypass for the readers of that cycle, and the
loop reads a last-record register that L2 rewrites while it holds a CU
(commit b169287). Synthesis keeps the ``mo_data`` register free of a clock
gate. Every stage ran at 8 threads, from synthesis to GDS in under three
minutes.

The flow also carries r11's changes (scan chains reordered by leaf after
the tree, HB cells for hold repair, a 10 ps hold margin, 10% reserve on M5
to M7, and the routed repair stage). r13b adds ``flow/east_region.tcl``,
which follows the port's fan-out through logic to its first registers,
leaves out those that drive pins, and keeps the six others in a 40 x 60 um
region below the ``mo_ready`` pin.

Checks of the change
--------------------

* ``make bench``: 12 of 12 runs pass, among them the stall run of the third
  review (``+test=stalls``, nine segments, ``mo_ready`` toggling in every
  cycle, walked across every cycle offset, long stalls and core resets).
* ``make loop-trace``: 12 of 12 traces equal the record's, now with the
  motion-out and motion-store units of record as well.
* A module-level random comparison of the final-motion unit before and
  after the change (scratch testbench, 2,000,000 cycles, 527,423 writes,
  every output compared in every cycle) first showed that ``loop_a1`` read
  the last-record register outside the loop's start, a difference that no
  port shows because the column register takes it only at the start. The
  port now reads the view, and the comparison then gave no difference.
* ``make loop-equiv``: the record against the proved version passed
  (dprove, 419 s). The first try of the second link found a difference in
  the header's update in a reset cycle (frame 5), which led to
  ``info_written`` without a reset. See the run's README row for the state
  of the remaining proofs.

The path
--------

On r13b's routed database, with the flow's extraction and propagated
clocks, the worst ``mo_ready`` path is the hold select of ``mo_data``::

  mo_ready (in)                    909.2
  input2526/Y   BUFx6f_ASAP7_75t_SL  932.2
  rebuffer21409/Y BUFx6f_ASAP7_75t_SL 950.0
  _083818_/Y    INVx2_ASAP7_75t_SL   955.8
  _084313_/Y    AND2x4_ASAP7_75t_SL  978.5
  rebuffer21284/Y INVx2_ASAP7_75t_SL 997.0
  rebuffer11825/Y INVx8_ASAP7_75t_SL 1016.2   (43 loads)
  _119103_/Y    AO332x1_ASAP7_75t_SL 1058.2
  u_motion_out.mo_data_q[39]/D                 slack 44.5 ps

That reading is of r13a; r13b gives +28.5 ps on the same class and +39.7
ps into ``mo_valid_q``. One port buffer and a tree of inverters reach the
128 hold selects, and no clock-gate enable is on the port's fan-out.

Results
-------

=============================== ================ ================ ================ ================
Figure                          r11 (RTL 4ea82d4) r13a (b169287)   r13b (+ region)  r13c (+ margin)
=============================== ================ ================ ================ ================
Placed WNS, ideal clocks (ps)   -134.0 (r09)     -91.7            -24.9            -244.6
Placed TNS (ns)                 -6.71 (r09)      -5.58            -0.11            -13.70
Global route WNS (ps)           -89.6            +10.7            +13.2            -59.8
Overflow at global route (trk)  235              289              151              395
Routed WNS, flow (ps)           -72.5            +12.0            +16.4            -31.1
Routed hold WNS, flow (ps)      +7.9             +6.3             +9.7             +8.9
Setup WNS, sign-off (ps)        -73.4            +19.6            see r14          not run
Hold WNS, sign-off (ps)         +7.4             +6.6             see r14          not run
Standard cells, flow report     96,732 (census)  99,421           98,076           98,666
Hold cells (census)             2,488            not counted      2,859            not counted
Power at SS, census (mW)        185.9            not counted      192.3            not counted
=============================== ================ ================ ================ ================

r13c set ``SETUP_SLACK_MARGIN`` to 25 ps, so that the repair after the tree
would aim past zero. The placement that the margin's own runs gave was far
worse, and the run ended at -31.1 ps; the setting was not kept. r13a and
r13b repeat exactly at 8 threads (r13b was run twice from the same inputs).

With the region, what is left before setup repair is the final-motion
``fm_written`` into the store's write data through the view (-24.9 ps),
because the region pulls that register 60 um east of the loop, then the
store's edge index into bank addresses (-14.0 ps). The repair after the tree
closes both. The flow's routed paths closest to the limit in r13b are the
loop's first cycle (+16.4 ps, ``t3_record`` into ``l2_predictor``), scaling
stage 2 (+17.2 ps) and stage 3 (+19.5 ps), and the loop's second cycle
(+20.5 ps); ``mo_ready`` follows at +28.5 ps.

Sign-off read r13a's setup 7.6 ps better than the flow and its hold 0.3 ps
better (``signoff run --only lock,slack``, 673 s). The flow's extraction is
the more pessimistic of the two on both.

Census of r13b::

  census: instances 98098 without fill (113654 fill and decap)
  census: hold cells 2859
  census: scan links 18130, 1366 with hold cells, 1822 hold cells on them
  census: scan links across clock leaves 2476, 1364 of them with hold cells
  census: hold cells elsewhere 995

Two faults found on the way
---------------------------

The first whole sign-off attempt on r13b stopped at equiv: 8 of 18,481
registers' next states differed from the synthesized netlist. Traced in the
routed netlist, ``early_col[109]`` read ``early_col[108]`` where synthesis
has a column-window bank bit. At each chain's tail, the scan reorder of r11
moved the input of the first buffer on the way to ``scan_out`` to the new
last flop, and where repair had made that buffer drive logic too, the logic
moved with it. r11 had not run an equivalence check. The reorder now moves
only the first buffer on the port's path whose net has no other load
(commit 9701df7), and sign-off's equiv then passed (6 of 6, on r13d).

``make loop-equiv`` found the motion-out unit different from its record in
frame 3 with ``scan_en`` high, because the record's clock gate opened on its
test enable. The hold select takes ``scan_en`` too since commit 63ba4ef, and
the unit is proved equal to its record. The elaborator of the proof also
refused a register used ahead of its declaration in the motion store, which
the simulator and synthesis had let pass; the synthesized netlist did not
change when it was moved (commit 4f31c71).

=============================== ================ ================
Figure                          r13d (9701df7)   r13e (4f31c71)
=============================== ================ ================
Synthesized cells               77,526           78,741
Placed WNS, ideal clocks (ps)   -24.9            -51.9
Placed TNS (ns)                 -0.11            -4.33
Global route WNS (ps)           +19.4            +9.9
Overflow at global route (trk)  186              118
Routed WNS, flow (ps)           +22.0            +13.0
Routed hold WNS, flow (ps)      +9.6             +8.9
Standard cells, flow report     98,383           99,385
Hold cells (census)             not counted      2,947
Power at SS, census (mW)        not counted      217.7
=============================== ================ ================

r13e is the layout of the whole sign-off run r14. Its census::

  census: instances 99407 without fill (113404 fill and decap)
  census: hold cells 2947
  census: scan links 18065, 1261 with hold cells, 1703 hold cells on them
  census: scan links across clock leaves 2350, 1261 of them with hold cells
  census: hold cells elsewhere 1200

The layout picture shows that the placer keeps every other cell out of the
east region, so it acts as a fence and leaves 2,400 um2 by the pin empty; a
box sized to its six registers would do the same work.

Not done here: the restructuring of scaling and of the loop's first cycle
that the issue asks for (both are positive in the flow and in sign-off),
and a run that judges the stall run on the netlists, which the whole
sign-off run r14 does.
