Orford verification
===================

Orford is verified at three levels: the bench and its cases on the RTL, the
proofs of the restructured loop against its recorded versions, and the
checks of each layout (equivalence to the RTL, scan shift, routed design and
the project's own layout checks). The sign-off command judges the same
design again, and only its verdict signs a revision off. This document
describes how the project's own steps run, in CI and by hand.

Continuous integration
----------------------

The test command, which CI runs, is::

  make ci

It runs the lint for implicit nets, the sign-off command's lock, design and
bench checks, mutants and coverage, the model's own tests, ``make
loop-equiv`` and ``make loop-trace``, ``make bench-extra`` and ``make
bench-contexts``, synthesis, the floorplan and
placement, the placed-slack check against ``signoff/pending``, the check of
the kept points in the placed design (``check-kept-points``), the early
sign-off run and the floorplan check on the placed DEF, the flow through
routing to GDS, the routed-design check, the equivalence proof of the final
netlist, the scan shift simulation and the project's own layout checks.

These 20 steps run in five lanes at once (``make -j 5`` in ``mk/ci.mk``).
The steps of a lane run in turn, and the placed and routed lanes start when
``place`` and ``final`` have passed. Each step runs at the thread count that
``CI_THREADS`` gives it, so that the lanes never ask for more than the build
machine's 15 cores together:

============ ============================================ ============= ============
Lane         Steps, in order                              Threads       Estimate (s)
============ ============================================ ============= ============
Layout       synth, place, final, check-routed            8, 8, 8, 4    827
Placed       lint, check-placed-slack,                    1, 1, 1,      523
             check-kept-points, early, check-floorplan    2, 1
Routed       equiv, scan-sim, checks                      4             389
Sign-off     mutants, coverage, lock-design-bench         4             569
Loop         loop-equiv, loop-trace, model-test,          1, 1, 1,      589 + about
             bench-extra, bench-contexts                  4, 4          200
============ ============================================ ============= ============

The times are estimates, the sums of single steps; ``check-kept-points``
took about 10 s by hand on r24's placed design. Those of the layout,
``check-placed-slack``, ``check-floorplan``, ``scan-sim`` and ``checks``
come from r09's CI run. The others were timed alone at the thread counts
above, on a machine shared with other runs, with the build of r09's CI run
as input where a step needs one. The layout lane is the longest, so a whole
run should take about 14 minutes, or up to 20 where the lanes slow one
another. The steps timed alone peaked at 3.0 GB or less, and the flow's
stages at 2.5 GB in r09's CI run.

A step whose input comes from a step that failed is not run and counts as
failed, so that no two steps ever rebuild the layout at once. Each step
writes its log to ``build/ci/STEP.log``. The run ends on a table of every
step's result and seconds, the wall time and a line that counts passed and
failed steps, and exits non-zero when any step failed.


Lint
----

``make lint`` reads each design set with Verilator's lint, its IMPLICIT
warning made an error. The sets are ``rtl/`` and ``rtl/`` with the files of
``rtl/record/``, ``rtl/proved/`` and each numbered subfolder in place, the
package first, in the base revision and in the ECO revision. The ECO
revision is patched into a copy of its own in ``build/lint/eco``, so that
``build/eco`` is left alone. No top module is named, because Verilator
drops the modules outside the top's hierarchy before it looks for implicit
nets. The step prints a line for each set and fails on an implicit net,
any other error, a missing or crashed Verilator, or a run past
``LINT_WALL_S`` (600 s). Other warnings are counted in the line but pass,
and the default warning set finds none in any set. ``LINT_RTL_FILES`` names
the files of the base revision's ``rtl/``, so a copy can stand in for one of
them. With a copy of ``orford_context.sv`` whose declaration of
``col_from_l0`` was removed, ``make lint`` printed the following line for
each of the base revision's five sets and exited 2::

  base rtl: FAIL, implicit net 'col_from_l0' at build/lint/demo/orford_context.sv:195:18, 1 in the set (build/lint/logs/base/rtl.log)


Bench runs outside sign-off
---------------------------

The sign-off bench has its twelve runs, so further runs at the built
``NUM_CONTEXTS`` go into ``make bench-extra``. It builds the same bench with
``tb/orford_tb_fifo_edges.sv`` bound into every clock-crossing FIFO, which
reaches inside the design and therefore stays out of ``design.json``. The
probe fails a run when a FIFO half's ready, valid or active output changes
anywhere but at a rising edge of its own clock while that half's own reset
is high. CI runs ``make bench-extra``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Check
     - Fault that fails it
   * - ``+test=amvp_round``
     - Every item of the ``amvp_round`` case against the model, among them
       the four-CU picture whose last CU must give (0,-131072).
     - an AMVP compare of predictors rounded to 18 bits, which drops B
       where it differs from A by 2^18 (ITU-T H.266, clauses 8.5.2.8 and
       8.5.2.14)
   * - ``+test=col_chain +aw_ready_pct=5 +w_ready_pct=30``
     - Motion and fields of the ``col_chain`` case, with AWREADY high in
       5% of cycles and WREADY in 30%.
     - a slot read before the engine's writes of that slot are issued
   * - ``+test=col_chain +writes_at_response``
     - The same case, with every write visible only at its B, 100 to 300
       ``axi_clk`` cycles after its last W beat.
     - a slot read before the writes of that slot are answered
   * - ``+test=reset_edges``
     - The ``resets`` case with ``core_rst_n`` asserted alone, then
       ``axi_rst_n`` alone, 300 ps after an ``axi_clk`` edge at which
       ``axi_rvalid`` and ``axi_bvalid`` are high, then both resets and
       phase 2. The FIFO probe and the AXI port check judge the edges.
     - a FIFO half reset at once by the other domain's reset, between
       its own clock's edges (Orford specification, Resets)

Every run of the sign-off bench also checks that no AXI output changes away
from a rising edge of ``axi_clk`` while ``axi_rst_n`` is high, also during a
core reset, and the AXI memory fails a run in which a read burst meets the
words of a write burst that has not had its response. Each of the four runs
above, and the edge check in ``reset_core``, ``resets`` and ``stalls``, was
seen failing on the RTL before the mend of its fault (run r28).


Bench at two to four contexts
-----------------------------

The design is built at one context, and the sign-off bench runs that build
only. ``make bench-contexts`` builds the same bench at four, three and two
contexts in ``build/contexts`` and runs the cases that ``model/gen_cases.py``
writes there for each count (listed in ``tests/cases/README.rst``). The
sign-off bench may not override the design's parameters, and the simulator's
``-G`` reaches only the bench's top, so each build reads a copy of
``rtl/orford.sv`` whose ``NUM_CONTEXTS`` default is the count. Every run
keeps the bench's watchdogs (``+max_cycles``, and 20,000 cycles without a
transfer on any port) under a wall limit of ``CONTEXTS_WALL_S`` (120 s). The
target prints one line a run and fails when any run fails, except a run
listed in ``signoff/pending`` as ``contexts_NAME_COUNT``, which it reports as
open. A listed run that passes fails the target, so that its row is removed.
Most of its time goes into the three builds.

======== ================================ =========================================================
Contexts Run                              Checks
======== ================================ =========================================================
4        ``interlock_early``,             every item and the memory against the model. P's last
         ``AWREADY`` high in 5% of cycles row reads B2 from entries that Q's row 0 rewrites if it
                                          starts early (Orford specification, section Start
                                          interlock)
4        ``interlock_stop``               every item and the memory, and that the engine never
                                          stops (Orford interface, section Timing without a bound)
4, 3, 2  ``rate``                         every item and the memory, and the small-CU rate below
4        ``rate_seed13``, the rate case's as ``rate``; a listed miss (one CTU of 1,032 cycles)
         stream made with seed 13
4 and 3  ``workload``, made for the       every item and the memory (``+test=function``), to show
         context count                    the build at work on a stream with the temporal MVP
======== ================================ =========================================================

The committed streams are made for one context and cannot run at more,
because row r belongs to context r mod ``NUM_CONTEXTS`` (Orford interface,
section Ordering rules). The one-context ``workload`` stream stops after its
first CTU row on the four-context build.

The rate run (``+test=rate``) has an AXI memory without wait states, R one
cycle after AR and B at once, and ``mo_ready`` always high. Its window opens
with the first item of the context that starts last and closes with the last
item of the context that ends first, so the pipeline's fill and the
wavefront's start lie outside it. Each context must take an 8x4 or 4x8 CU
every two cycles and end a CTU of 512 such CUs every 1,024 cycles, so N
contexts give N/2 CUs a cycle (Orford specification, sections Context
pipeline and AXI bandwidth). The tolerances follow from the stage figures. An
item leaves 11 to 13 cycles after its beat, so each end of a span between two
CTU ends can move by 2 cycles, and each end of the window can also cut one
2-cycle slot of a context's items. One cycle a CTU is allowed for the holds
that the store's banks 0 and 2 can cause, which are nearly fully used at this
rate (Orford specification, section CTU motion store). The one-context build
stays within that allowance on a 12 x 1 stream of the same kind, with CTUs of
1,024 or 1,025 cycles.

=================================================== ==========================================
Figure                                              Limit
=================================================== ==========================================
each CTU of a context in the window                 at most 1,024 + 1 + 4 = 1,029 cycles
the n CTUs of a context in the window, on average   at most 1,025 + 4 / n cycles
CUs of a context in a window of W cycles            at least (W - 8) / 2 x 1,024 / 1,025
CUs of all N contexts in the window                 at least N times that
=================================================== ==========================================

At four contexts the window holds 33 or 34 CTUs of each context at the stated
rate, and at two contexts 9 or 10. Every run was seen failing on the RTL
before the mends of the start interlock and of the rate (run r28).


Loop proof
----------

``make loop-equiv`` proves each module of ``rtl/record/`` equal to its
``rtl/`` version from reset, with Yosys and ABC. A module's proof runs as a
chain: from the record through each version of it in ``rtl/proved/`` and
its numbered subfolders (``rtl/proved/2/``, ``rtl/proved/3/``) to ``rtl/``,
each link proved in turn; the versions exist for the proof only and are
never synthesized. The macros are cut at their pins, so both sides share
their read data and every macro input is compared. The clock gates are read
as the enables of the registers behind them (``scripts/loop_ungate.py``),
so that every register runs on the one clock; a link may keep the older
model of clock edges as logic instead (``LOOP_MODEL.DIR.MODULE`` in
``mk/loop.mk``). A file ``MODULE.inv`` beside a link's golden side adds
invariants, internal signals of each side read through hierarchical names,
which the miter compares with the ports (``scripts/loop_wrap.py``), so that
they are proved, never assumed. A file ``MODULE.map`` there instead proves
the link in one step (``scripts/loop_step.py``): both sides' registers are
cut, each golden register is given as an expression of the candidate's, and
ABC's iprove shows that from every state where the candidate's invariants
hold and the golden registers are the map of the candidate's, both sides
drive the same ports and reach such a state again, and that the reset
leaves one (r20). The final motion unit's chain has four links, each with a
map. The motion-out unit of ``rtl/record/`` is the version before the stall
restructure, proved by dprove.

The motion store's link has a map too (r26). Its ``rtl/`` keeps the edge
walk's place in four registers that replace the record's ``edge_index``
(``map edge_index`` reads it back from them) and load as if no unit were
written while the oldest entry is not active. That holds only while no
allocation takes a valid entry's slot, which the neighbour fetch ensures but
the module's inputs alone do not, so the map states it as a contract: an
``assume`` line, over the module's inputs and the candidate's registers,
limits the one-step check to cycles that keep it, and an assertion in
``rtl/orford_motion_store.sv`` checks the same contract in every bench run.
dprove and pdr gave no answer on this link (600 s each); the map proves it
in about 20 s. Without the assume line the check fails, as it does on a
copy of the RTL whose ``edge_down`` steps by three. The RTL's assertions
were seen failing on that copy in the mixed case, and the contract's
assertion on a neighbour fetch that stages a CU without room in the table
(workload case).

Every caller of an equivalence proof (``make equiv``, both routes of ``make
loop-equiv``, their CI steps and ``make signoff``) passes only on a proof.
A difference, no answer within the budget, a time-out, a crash or a missing
report fails with a non-zero exit and a line that names the cause, for
example::

  equivalence: FAIL, no answer within the 120 s budget, which counts as a failure (build/scratch/equiv)

which ``make equiv EQUIV_WALL_S=120`` printed, with exit 2, on a copy of the
synthesized netlist of r09's CI run with one AND2 gate turned into an OR2.
The proof of ``make loop-equiv`` fails the same way when it runs past
``LOOP_OPEN_WALL_S`` (1800 s) or gets no proof from any engine.
``tools/README.rst`` gives the outcomes of each route.


ECO revision
------------

The ECO revision is the frozen sources with the patches of ``eco/`` applied
to a copy in ``build/eco/src`` (``make eco-rtl``). Its bench, mutants, loop
proof and traces run on that copy (``make eco-bench``, ``make eco-mutants``,
``make eco-loop-equiv``, ``make eco-loop-trace``).

The routed ECO is built by ``make eco-layout`` on a copy of the routed base.
Its edit list is written by ``make eco-edits`` from the base's routed
netlist: every object that an edit touches is found from registers that the
RTL names, and the script stops on a query that finds nothing or an
unexpected cell. The new registers go on the clock leaf of their sibling
bit and into existing scan chains, and no clock-tree cell changes.

The ECO netlist is proved against the changed RTL in two links, because the
resynthesis of the changed RTL keeps the RTL's register names:

=============================== ======================================= ============================
Target                          Golden and candidate                    Hints
=============================== ======================================= ============================
``make eco-equiv-netlists``     changed RTL's resynthesis, ECO netlist  the resynthesis's stages
``make eco-equiv-synth``        changed RTL, its resynthesis            the resynthesis's stages
``make eco-equiv-direct``       changed RTL, ECO netlist                both syntheses' stages
=============================== ======================================= ============================

The first link compares registers pair by pair from the first cycle, since
both netlists carry the resynthesis's register names. The other two let registers be merged or moved
and compare after the reset, as ``make equiv`` does. The first link failed
(exit 1) on a copy of r28's ECO netlist with one AND2 gate turned into an
OR2.

``make eco-equiv`` runs the first two. ``make eco-kept-modules`` checks that
the temporal scaler and the window's dividers, which synthesis builds alone,
are the same in the base netlist and the resynthesis: every cell under their
instance paths has the same type and inner nets on the same pins, and their
nets to the rest of the design pair one to one. ``make eco-check-routed``, ``make
eco-scan-sim`` and ``make eco-checks`` run the routed-design check, the scan
shift simulation and the layout checks on the ECO layout, with the ECO's
sign-off configuration, scan chains and parasitics.

The edit list moves one pin of the kept point of the history fold
(``flow/kept_points.tcl`` marks it dont_touch at the start of the floorplan
stage, ahead of that stage's setup repair; the ECO script lifts the mark for
that edit and sets it again), and takes its
gates from the spare clusters beside the queue head, the stage-2
availability register and the configuration registers before it adds any.
``check-kept-points`` fails where a context has no kept point, where the
kept point is not the ``AND2x4_ASAP7_75t_SL`` that ``orford_keep_gate``
places, or where an availability pin lies in its fan-out. It was seen
failing on r18's placement, on a netlist with an availability gate moved
onto the kept net, and on a build of r26 whose floorplan repair had swapped
the kept gate to ``AND2x4_ASAP7_75t_L`` before it was marked.

The bench on the ECO netlist is the sign-off command's gatesim check, which
runs every case of the ECO's design file, ``eco_levels`` among them, on the
resynthesis and the final netlist. A run of the bench on a routed netlist in
the project's simulator was tried on r24's base: it stopped at 200 errors, the
first 20 of them outputs (``cu_ready``, the AXI channels) changing away from
their clock's edge, so it could not judge the function, and no such target
was kept. A Verilator build of the same netlist had built 11 of its 327 files
after 40 minutes and was stopped.

``scripts/eco_edits.py`` holds the netlist reader that the edit list, its
checks and ``check-kept-points`` use. Its command line, which rebuilt
differing cones from the resynthesis onto the routed netlist, served the
attempts on r16's and r18's bases and is no longer used; the stand-in edit
list and its targets (``eco-standin``, ``eco-cone-edits``) were removed.
The first ECO script of r07 and its target ``eco-dry-run``, which edited a
copy of the routed base with a stand-in function, were removed too, because
the ECO revision is built by ``make eco-layout`` alone.


Release run
-----------

``make signoff`` builds both revisions from the checkout and judges them.
It runs in five parts, each under GNU time and a wall limit of
``RELEASE_LIMIT`` (3 h):

================ ================================================== ==============================
Part             Runs                                               Jobs and threads
================ ================================================== ==============================
``layouts``      ``make final``, the ECO layout, its resynthesis    flow default (8)
                 and the models that both revisions' checks read
``base-checks``  ``check-routed``, ``equiv``, ``scan-sim``,         4 for equivalence and the
                 ``checks``, ``bench-4state``                       routed check, 2 for simulation
                                                                    and the loop proof
``eco-checks``   ``eco-check-routed``, ``eco-equiv``,               as ``base-checks``
                 ``eco-scan-sim``, ``eco-checks``,
                 ``eco-loop-equiv``, ``eco-loop-trace``
``base-signoff`` ``signoff run signoff/orford.toml --record``       ``-j 8`` (``RELEASE_JOBS``)
``eco-signoff``  ``signoff run signoff/orford_eco.toml --record``   ``-j 8``
================ ================================================== ==============================

The two own-check parts run side by side once the layouts are built. Each
runs its steps in turn, and every step runs even when one before it failed.
``bench-4state`` passes a run only when the four-state simulator exits 0 and
the bench's last line is ``BENCH PASS``. Until r26 it read the last line
alone, so the runs of r26's first own checks passed while the simulator
reported failed assertions of the motion store (its edge walk registers
compared with a head view that no allocation had written yet, unknown in
four states); with the exit status read, ``latency`` and ``reset_core``
failed on that RTL, and the assertions now hold only for a written head
entry.
The base sign-off run starts when both own-check parts have ended, whatever
their result, and the ECO sign-off run starts when the base run has ended.
Nothing else runs beside a sign-off run.

The order follows the memory log of release 1.0 (r25), which ran the two
sign-off runs side by side at ``-j 7`` each and sampled ``free -m`` every
30 s. Its phases peaked as follows, against 47.2 GiB:

=================================================== =============== ==========
Phase of r25                                        Time            Peak used
=================================================== =============== ==========
Layouts                                             04:06 to 04:16  3.5 GiB
Own checks of both revisions                        04:16 to 04:47  14.2 GiB
Base sign-off run, ECO's loop proof beside it       04:47 to 05:08  37.3 GiB
Both sign-off runs                                  05:08 to 06:51  41.2 GiB
ECO sign-off run alone                              06:51 to 07:13  14.0 GiB
=================================================== =============== ==========

A sign-off run is heaviest in its first quarter hour, when its six timing
sessions (two modes at three corners) each hold the routed design while the
bench, coverage and mutant runs start. The base run reached 37.3 GiB there
with only the ECO's loop proof beside it, and held about 10 GiB after
20 minutes. In r25 the ECO run's first quarter hour fell in the base run's
second, and the machine reached 41.2 GiB. A later release run on commit
41e1b4c reached the same moment and had its ECO sign-off run killed by the
kernel for memory. One sign-off run at a time bounds the sum at what one run
needs.

Each sign-off run gets ``-j 8``, the job count at which the whole runs r16
and r18 ran alone in 84 and 69 minutes. A run's length is set by its
single-threaded timing audits (51 and 71 minutes in r25) and by the 105 DRC
windows, while each extra job adds a simulation and a DRC window to the
memory peak, so more jobs would gain little. The release run should thus
take about 10 minutes for the layouts, 52 for the own checks (the ECO's, r25)
and 70 to 85 for each sign-off run, or about 3.5 to 4 hours in all.
Release 1.1's run (r27), the first in this order, took 6 minutes for the
layouts, 28 for the own checks and 87 for each sign-off run, 3 h 28 min in
all, with other runs beside it. Its largest process took 14.7 GiB, and the
machine's peak of 39.8 GiB included those other runs. Release 1.2's run
(r30) took 7 minutes for the layouts, 20 for the own checks, 81 and 86 for
the sign-off runs, 3 h 14 min in all, with a largest process of 12.8 GiB
and a machine peak of 34.3 GiB that again included other runs.
The wall limits make every part end, so a hung part costs at most 3 hours.

Results
~~~~~~~

The run keeps its results in ``build/release``:

======================== ====================================================
File                     Contents
======================== ====================================================
``PART.log``             the part's output
``PART.time``            GNU time's report of the part
``PART.status``          the part's exit status (124 past its limit, 137
                         killed)
``memory.log``           time, used and available MiB and load, from
                         ``free -m`` every 30 s until the run ends
``summary.txt``          the table and verdict lines that the run prints last
======================== ====================================================

The table gives each part's status, wall time and largest resident set.
GNU time reports the largest single process of a part, not the sum of its
processes, so the machine's use is given by the peak of ``memory.log``,
which the run prints below the table.

Each revision then gets one verdict line, with the own checks and the
sign-off run reported apart, for example::

  release base: own checks passed (5 of 5, build/release/base-checks.log); sign-off: SIGNOFF PASS orford: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (build/release/base-signoff.log)
  release eco: own checks passed (6 of 6, build/release/eco-checks.log); sign-off: no verdict (the run ended with status 137, killed) (build/release/eco-signoff.log)

The first part of a line reads ``own checks passed``, ``own checks FAILED``
with the failed steps, ``own checks: no result`` when the part ended before
every step reported (its status says why), or ``own checks not run``. The
second gives the sign-off command's last verdict line, ``no verdict`` with
the run's status, or ``sign-off not run``. The sign-off runs do not depend on
the own checks, so a failed own check never hides a verdict. ``make signoff``
exits 0 only when both revisions' own checks passed and both verdicts are
SIGNOFF PASS.

The verdict logic was tried with stand-in commands in place of the steps
and the sign-off command, which passed, failed, killed themselves, printed
no verdict or ran past a short limit, and with layouts that failed. Every
case but the one that passed throughout gave the expected line and a
non-zero exit. No part and no memory sampling was left running, also when
the run was stopped by an interrupt or a TERM signal.



Mutant survivors
----------------

The sign-off mutants check draws its mutants from the RTL as it stands, so
each change of the RTL brings a new draw. Each survivor is caught by a bench
run, shown equivalent by the argument below, or listed as a miss. The table
gives the survivors of release 1.0's draws (run r25) and of release 1.2's
draws (run r30, the same five survivors in both revisions) at their places
in release 1.2's ``rtl/``. The ECO revision's patch moves some of them and
adds the region-end field to the stage records, which changes none of the
arguments below. The arguments name the lines of the RTL in which they were
made (runs r26 to r28), and hold for release 1.2 by the same signals.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Place (release 1.2)
     - Change
     - Status
   * - ``orford_axi_master.sv``, ``core_live_q`` (r25)
     - reset value of ``core_live_q`` inverted
     - caught by ``reset_core``
   * - ``orford_neighbor_fetch.sv``, ``s_need_picture`` (r25)
     - ``s_need_picture[3]`` inverted
     - caught by ``latency``
   * - ``orford_context.sv``, ``g_cu`` (r25)
     - ``g_cu[31]`` stuck at 0
     - equivalent
   * - ``orford_sram_lb_bank.sv`` line 34 (r25, r30)
     - ``bank_read[0]`` stuck at 1 in ``read_pending`` of bank 0
     - equivalent
   * - ``orford_tmv_writer.sv`` line 331 (r25, r30)
     - reset condition inverted for ``second_issued``
     - equivalent at one context; caught at two to four contexts by every
       run of ``make bench-contexts``
   * - ``orford_tmv_writer.sv`` line 411 (r30)
     - ``queue_head_next[0]`` stuck at 1
     - equivalent at one context; caught at two to four contexts by every
       run of ``make bench-contexts``
   * - ``orford_tmv_writer.sv`` line 298 (r30)
     - ``second_behind`` inverted in ``issue_second``
     - equivalent at every context count
   * - ``orford_motion_store.sv`` line 656 (r25, r30)
     - ``head[1]`` stuck at 0 in ``last_of_ctu[head]`` of ``retire``
     - miss

Bench checks
~~~~~~~~~~~~

Three checks were added to the bench. Each passes on the unchanged RTL in all
twelve runs in Verilator, in the ECO revision's bench and in the
``latency``, ``reset_core`` and ``resets`` runs of the four-state simulator,
and each was seen to fail on a copy of the RTL with the fault named below.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Check
     - Seen failing on
   * - ``reset_core``
     - The run powers up with ``axi_rst_n`` released 64 cycles of ``clk``
       after ``core_rst_n``, when the core has asked for its first slot. The
       first ``axi_arvalid`` must follow the release within 8 cycles of
       ``axi_clk`` and 3 of ``clk`` (Orford specification, section Minimum
       lengths). Twelve seeds gave 10.0 to 12.0 ns against the limit of
       12.5 ns.
     - ``core_live_q`` reset to 1, which gives a restart pulse after every
       core reset and opens the ports two cycles late. The first read came
       13.8 to 14.8 ns after the release, and the run printed ``first read
       address 14.333 ns after the AXI reset, limit 12.541 ns``.
   * - ``reset_core``, ``resets``, ``stalls``
     - After each core reset alone (no AXI reset from its assertion to the
       address), the first address that AR and AW newly present after
       ``core_rst_n`` rises must be a slot header.
     - an AXI side that presents its last read and write address again when
       it reopens after a core reset. ``reset_core`` printed ``first read
       burst after a core reset alone is at 00000097e0, length 40, not a
       slot header``.
   * - ``latency``
     - The ``latency`` case has a second picture that repeats the CUs of the
       first, and each of its 39 CUs must take exactly as many cycles as the
       CU at the same place in the first picture (Orford specification,
       section Syntax-to-motion latency).
     - ``s_need_picture[3]`` read inverted, with the register toggling that
       bit while it holds, as Yosys's register model of the mutant does. The
       first CU of each CTU of the second picture and its top-right CU took
       one cycle more, for example ``context 0 item 39 took 10 cycles, and 9
       as item 0 in the first picture``.

With the bench and cases of release 1.0 all twelve runs pass on both faulty
copies, as in r25's draw. The sign-off command's mutants check, run alone on
the new bench, caught the two mutants in the draws of both revisions (by the
``latency`` and ``reset_core`` runs) and left the other four of the base
draw, and three of the ECO draw, as survivors.

The ``core_live_q`` mutant cannot change a port after a core reset alone. The
restart pulse that it adds finds the loader and the writer in their reset
state, and the core side opens two cycles late, 8 to 10 cycles of ``clk``
after the release in the bench, while the first slot request reaches it 16
cycles after the release (Orford specification, section Minimum lengths). It
shows only when a request waits as the ports open, which happens when the AXI
reset ends last.

The interlock mutant makes the need of a CU in row 0 of a later picture
alternate between its value and that value with bit 3 inverted, starting
with the inverted one. Where the inverted need is higher, the first CU and
the top-right CU of the CTU wait one cycle more, as at every CTU below 7 of
a picture that follows one of fewer than eight CTUs. Where it is lower, they
may start before the previous picture's last row has written back the CTU.
At one context that row belongs to the same context and has left stage 2, so
no line-buffer entry that it still reads can be overwritten. With more than
one context the early start would let row 0 overwrite such entries.

Equivalence arguments
~~~~~~~~~~~~~~~~~~~~~

**g_cu[31] stuck at 0** (``orford_context.sv`` line 462). ``flight_t``
(lines 125 to 136) ends with ``col_arrive`` [3:0], ``col_bank`` [5:4],
``col_read`` [7:6], ``bank`` [17:8], ``lb`` [22:18] and ``arrive`` [32:23],
so bit 31 is bit 0 of ``arrive[4]``, the round in which B2's read data
arrives. The only reader of ``g_cu.arrive`` is line 408, which asks whether
the value is 2. ``t1_cu`` and ``t2_cu`` copy the field (lines 466 and 470),
but the final motion reads only ``info``, ``posavail``, ``source`` and
``tag`` of them (lines 435 to 446 and 517 to 534). The value comes from
``out_arrive`` in ``orford_neighbor_fetch.sv`` line 925: 2 for a CU that
leaves in its first round, else 2 - ``held_rounds`` + ``held_round[i]``. Both
are captured in the same cycle (lines 774 to 779), and ``live_rounds`` is the
largest ``live_round`` of that cycle (lines 798 to 807), so ``held_round[i]``
never exceeds ``held_rounds``. ``live_round`` cannot wrap past 3, because
A0 and A1 lie in one column one row apart and B0 and B1 in one row one column
apart (lines 526 to 535), so the banks of each pair differ (line 589) and a
bank takes at most one read of each pair and B2. The field therefore holds
0, 1 or 2 for every valid CU, and ``t1_in_record`` is only used while
``g_valid`` is high. Bit 0 stuck at 0 turns 1 into 0 and leaves 0 and 2, and
line 408 gives the same record for 0 and 1. A copy of the RTL that reports
``arrive`` equal to 3 at stage g printed nothing in the twelve runs.

**bank_read[0] stuck at 1 in read_pending** (``orford_sram_lb_bank.sv`` line
34). The bank's ``ce`` is ``bank_read | write_want`` and ``we`` is
``~bank_read`` (``orford_line_buffer.sv`` lines 164 and 165), so ``ce & ~we``
is ``bank_read``. With ``bank_read[0]`` stuck at 1 in either term, or both,
``read_pending`` of bank 0 is high in every cycle in which it was high before,
and possibly in more. ``rvalid`` has no reader (``bank_rvalid`` of
``orford_line_buffer.sv``, lines 28 and 194). ``rdata`` loads the macro
output in the extra cycles too, but a port's ``rd_data`` (lines 206 to 209)
is taken only two edges after one of its reads was granted. The line-buffer reads are asked in the first round, the CU goes
only in a cycle in which both are granted (``orford_neighbor_fetch.sv`` lines
899 to 903), and ``arrive`` picks the edge two after that grant. At that
edge the register loads the granted read's data in both designs, so every
value taken is the same. The ECO revision's draw of r25 proved this mutant
equivalent in the same module, and the base draw proved the stronger
``read_pending`` stuck at 1 (line 33, bank 3) equivalent.

**second_issued of the temporal writer** (``orford_tmv_writer.sv`` line
290, 274 in r26). The mutant keeps ``second_issued`` at zero. At
``NUM_CONTEXTS`` = 1, the built configuration, the second job never starts, and ``second_issued``
reaches no output while ``second_valid`` is low: ``second_wants`` is low
(line 271), so ``issue_first`` and ``twr_rd_index`` follow the first job
alone (lines 274 and 276), and the first job takes over the second's state
only when ``second_valid`` is high (line 302). ``second_valid`` is set only by
a start while the first job is incomplete (line 319, ``to_second`` at line
183). A quarter start then needs a candidate, and ``candidate`` excludes the
first job's context (line 188), which at one context is the only one. A
claim needs ``done_valid`` (line 169), which the motion store holds low while
``reading`` (``orford_motion_store.sv`` line 597). ``reading`` is set when
the writer claims a CTU and cleared by its 256th served read (lines 574 to
583), and the store serves the writer's reads only while ``reading`` (line
625). Every job reads a quarter of the last CTU claimed, so while a job is
incomplete not all 256 reads of that CTU are served and no claim can start a
second job. ``first_queued`` is set only when the first job takes over from
the second (line 304), so it stays low and ``first_complete`` follows
``first_issued[6]``. A copy of the RTL that reports ``second_valid`` high
printed nothing in the twelve runs. With two or more contexts the second job
runs, and the mutant would read its first record again and again. The
sign-off bench builds the design at one context and cannot reach it, but
every run of ``make bench-contexts`` fails on a copy of the RTL that holds
``second_issued`` at zero outside reset: each stops on the watchdog with
no transfer for 20,000 cycles (run r30).

**queue_head_next[0] stuck at 1** (``orford_tmv_writer.sv`` line 411). The
queue holds records read for a job that is not first in line, and only such
reads push it (``queued_d1`` takes ``first_queued`` and the second job's
takes). At one context neither occurs, as the argument above shows, so the
queue stays empty, ``queue_pop`` stays low and ``queue_head`` never leaves
its reset value. Every run of ``make bench-contexts`` fails on a copy with
the bit stuck (1,624 to 11,925 errors, run r30).

**second_behind inverted in issue_second** (``orford_tmv_writer.sv`` line
298). ``issue_second`` is ``second_wants`` AND (``OWN_INDEX`` OR ``~first_wants``
OR ``same_index`` OR ``second_behind``). ``OWN_INDEX`` is 1 at two or more
contexts, where the term is then 1 whatever ``second_behind`` is. At one
context ``second_wants`` is low, as above. The mutant therefore changes no
value at any legal context count. The compare of the two jobs' places
is left from the writer's single read index and decides nothing now that
each context has an index of its own.

Miss
~~~~

**head[1] stuck at 0 in the retire condition** (``orford_motion_store.sv``
line 534). The mutant reads the last-of-CTU flag of entry ``head & 5``
instead of the head's own entry when it decides whether the head must wait
for a free descriptor and for the previous CTU's line-buffer writes
(``wave_pending``). The descriptor term never holds a CU: the first CU of
every CTU writes unit (0,0), a temporal top-left unit, and that write waits
until the writer has claimed the previous CTU (line 440), so no earlier
descriptor is waiting when a last CU retires. The mutant therefore differs
from the RTL only in a cycle in which a head may retire while
``wave_pending`` is high. A head that is not last, but whose aliased entry
is, then waits a few cycles, which only moves the retirement. A last CU whose
aliased entry is not last would retire at once, and its descriptor push
would reload ``wave_pending`` before the previous CTU's announcement went
out, so that CTU's credit would be lost and the next row or picture would
wait forever. That needs a CTU that finishes within the few cycles in which
the previous CTU's line-buffer writes drain, and it cannot finish sooner than
three cycles after the previous CTU's last CU retires. In all twelve runs no
head was ready to retire while ``wave_pending`` was high, and a one-row
picture 136 samples wide built for it (a CTU of 15 CUs followed by a single
8x8 CU) retired its last CU two cycles after the last cycle with
``wave_pending`` high. No case reaches the window and no argument rules it
out, so the mutant stays a miss.


Hand-off views
--------------

``make handoff`` builds each revision's views, checks them against the
routed DEF (``scripts/check_handoff.py``) and then reads them as a timer at
the top does (``flow/handoff_read.tcl``, judged by
``scripts/check_handoff_read.py``). The Orford integration guide, sections
Views and Reading the views, gives what each check compares and the
tolerance of the timing. Both revisions' views are built before either is
read, and both are read even if the first reading fails.

The reading failed on release 1.0's views of both revisions: every
kept-module name in the SPEF held the divider unescaped (12,084 names), the
FF session stopped on the slow library named in ``set_driving_cell``, and
setup at SS lay 6.5 to 6.6 ps (func) and 9.3 to 9.4 ps (shift) below
sign-off's figures.
``make eco-kept-modules`` failed on a copy of the resynthesis with one of
the scaler's AND2 cells made an OR2.
