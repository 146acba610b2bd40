r14: the ECO revision's RTL, merge estimation regions
=====================================================

The ECO revision honours the parallel merge level. Its RTL change stands as
three patches in ``eco/``, which ``make eco-rtl`` applies to a copy of the
frozen sources in ``build/eco/src``:

* ``rtl.patch``: the level bits in ``orford_ctx_config``, the region test
  ANDed into the registered availability of merge CUs and the registered
  region-end term in ``orford_neighbor_fetch``, the field ``ends_region`` of
  ``cu_info_t``, and the AND on the history fold in ``orford_final_motion``;
* ``record.patch``: the same fold in the RTL of record and in its proved
  version;
* ``bench.patch``: the run ``+test=backpressure +case=eco_levels +seed=3`` in
  place of backpressure on the directed case, because the sign-off bench
  allows twelve runs and the stall run keeps four directed segments.

The checks ran on main's sources with the patches applied, at one context:
first at commit 40a66ac, then again at b7d07be, which holds the stall-timing
restructure of the final motion, the motion store and motion out. The
patches were refreshed on b7d07be and apply without offsets. At 4f31c71,
whose motion store and motion out differ from b7d07be's in a few lines, the
patches still apply without offsets, and the bench, the traces and the
proofs of the motion store and motion out were run once more. The figures
below are from b7d07be unless a row says otherwise.

Bench
-----

Every run passes on both revisions. The ECO revision gives the base figures
(the base cases all use level 0), and the base revision fails
``eco_levels`` with 201 errors. Each part of the change alone was also taken
out in a scratch copy at 40a66ac, and ``eco_levels`` failed each time: without the
history term (201 errors), without the neighbour term (201) and with the
neighbour term applied to AMVP CUs too, the fault of DR-19 (493).

============================================= ============= =============
Run                                           Base          ECO
============================================= ============= =============
``workload``                                  pass, 1.06 s  pass, 1.25 s
``mixed``                                     pass, 400 ms  pass, 699 ms
``directed``                                  pass, 214 ms  pass, 396 ms
``backpressure``                              pass, 660 ms  pass, 1.17 s
``backpressure``, ``directed``, seed 2        pass, 337 ms  not run
``backpressure``, ``eco_levels``, seed 3      fails, 201    pass, 330 ms
``latency``                                   pass, 64 ms   pass, 111 ms
``reset_core``                                pass, 117 ms  pass, 204 ms
``reset_axi``                                 pass, 141 ms  pass, 262 ms
``resets``, seed 1                            pass, 3.8 s   pass, 4.2 s
``resets``, seed 2                            pass, 4.4 s   pass, 4.6 s
``scaling``                                   pass, 430 ms  pass, 284 ms
``stalls``                                    pass, 4.5 s   pass, 3.8 s
small CUs per kcycle and context (workload)   499.9         499.9
syntax to motion out (latency run)            13 cycles     13 cycles
============================================= ============= =============

The base does not play ``eco_levels`` in its own runs. The entry above is the
same run started by hand on the base's bench. Run times are the wall time of
single Verilator runs on a shared machine and move by tens of percent from
one run to the next.

Loop proof and traces
---------------------

``make eco-loop-trace`` gave identical traces of the patched record and the
patched RTL in 12 of 12 runs at 40a66ac, at b7d07be and at 4f31c71, with the
final motion, motion out and motion store of the record.

At 40a66ac ``make eco-loop-equiv`` first failed: the record against the
proved version left dprove undecided after 1,527 s, with 4,808 of the
miter's 8,654 registers unmatched, and pdr and int undecided after 600 s
each. The base pair takes dprove 396 s on the same machine. A bounded check
needed 297 s and 2.6 million conflicts for frame 5 of the miter alone, which
suggests that dprove's limit of 1,000 conflicts a node left the
correspondence unproved rather than a difference. With a limit of 100,000
(``ECO_LOOP_ENGINES``, handed to ``scripts/loop_equiv.tcl`` as
``LOOP_ENGINES``) dprove proved both links. The equivalence checker of
``tools/`` gave no answer on the first link (both of its jobs inconclusive,
21 minutes in all).

At b7d07be, main's restructured final motion, motion store and motion out
stand in ``rtl/``, and the record and the proved version are unchanged. The
first link is proved as before, but the second link, the proved version
against the restructured final motion, is not:

=========================================== ============== ================ ================
Proof                                       Default limit  100,000, 40a66ac 100,000, later
=========================================== ============== ================ ================
final motion, record against proved version undecided      proved, 135 s    proved, 163 s
final motion, proved version against rtl/   not reached    proved, 161 s    undecided
motion out                                  n/a            n/a              proved
motion store                                n/a            n/a              differ, frame 5
whole ``make eco-loop-equiv``               48 min, failed 5 min 42 s       53 min, failed
=========================================== ============== ================ ================

In the last column the final motion was proved at b7d07be and the motion out
and motion store at 4f31c71. At b7d07be the second link left dprove
undecided after 1,744 s and pdr and int after 600 s each, and a run of
``scorr`` with two frames and 5,000 conflicts a node left 7,898 registers of
its miter unmatched. The motion store, which the change does not touch, was
reported different in frame 5. The base's own run of ``make loop-equiv`` on
the unpatched pair, in main's build folder, gave the same picture: the
second link undecided (dprove 1,552 s, pdr 600 s) and the motion store's
record and RTL different. So ``make eco-loop-equiv`` fails on main's present
RTL as the base's proof does, and it passed on the RTL before the
stall-timing restructure. The base targets keep their engines. Main's open
item that the open route once reported a proof for a copy of the final
motion whose ``busy`` output was changed bears on these proofs too.

Synthesis
---------

``make eco-synth`` maps the changed RTL with the base's script. It adds
exactly ten registers, and every register of the base keeps its name:

========================================================= ==============
Register                                                  Module
========================================================= ==============
``u_config.merge_level[0]`` to ``[2]``                    ctx_config
``u_neighbor_fetch.s_ends_region``                        neighbor_fetch
bit 177 of ``f_cu``, ``g_cu``, ``t1_cu`` and ``t2_cu``    context
bit 109 of ``u_final_motion.t3_info`` and ``l2_info``     final_motion
========================================================= ==============

=============================== ============ ============
Figure                          Base         ECO
=============================== ============ ============
cells                           77,526       77,673
registers                       18,481       18,491
WNS at SS (synthesis)           -280.0 ps    -167.7 ps
TNS                             -81.0 ns     -71.6 ns
layout estimate of the miss     53 ps        46 ps
=============================== ============ ============

At 40a66ac the same comparison went the other way (77,341 and 76,490 cells,
-207.8 and -294.3 ps), because synthesis kept a build of effort 2 for the
base and of effort 3 for the ECO revision. The whole-design figures move by
more than the change itself and say nothing about the routed ECO, which
keeps the base's cells and adds about 48 (specification, Cell count).

Mutants
-------

``make eco-mutants`` (``signoff/orford_eco.toml``, two jobs) passed in
1,060 s (18 minutes of wall time): 90% of the mutants over all modules and
90% in control logic were caught. At 40a66ac it gave the same figures in
900 s. All five survivors lie outside the changed logic. Three are of the
kinds that r09 lists for the base (the picture interlock's width bit
``s_need_picture[3]``, the AXI side's start after a core reset
``core_live_q``, and the retire condition of a CTU's last CU in the motion
store), and the other two are ``second_issued`` of the temporal writer and
``g_cu[31]`` of the context.

Not checked
-----------

The ECO on the routed database, its equivalence to the changed RTL and its
sign-off were not run. A check that the patched proof sees a fault (the
record's fold without the region-end AND) ran for 19 minutes at 40a66ac
without an answer and was stopped. The gate-level bench, coverage and the four-state runs
were not run on the ECO revision. A level change between contexts needs two
or more contexts, so the built case does not show it.
