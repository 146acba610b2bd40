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
loop-equiv`` and ``make loop-trace``, synthesis, the floorplan and
placement, the placed-slack check against ``signoff/pending``, the check of
the kept points in the placed design (``check-kept-points``), the early
sign-off run and the floorplan check on the placed DEF, the flow through
routing to GDS, the routed-design check, the equivalence proof of the final
netlist, the scan shift simulation and the project's own layout checks.

These 18 steps run in five lanes at once (``make -j 5`` in ``mk/ci.mk``).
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
Loop         loop-equiv, loop-trace, model-test           1             589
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
map. The motion-out and motion-store units of ``rtl/record/`` are the
versions before the stall restructure, proved by dprove.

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

``make eco-equiv`` runs the first two. ``make eco-kept-modules`` checks that
the temporal scaler and the window's dividers, which synthesis builds alone,
are the same in the base netlist and the resynthesis: every cell under their
instance paths has the same type and inner nets on the same pins, and their
nets to the rest of the design pair one to one. ``make eco-check-routed``, ``make
eco-scan-sim`` and ``make eco-checks`` run the routed-design check, the scan
shift simulation and the layout checks on the ECO layout, with the ECO's
sign-off configuration, scan chains and parasitics.

The edit list moves one pin of the kept point of the history fold
(``flow/kept_points.tcl`` marks it dont_touch in the floorplan stage; the
ECO script lifts the mark for that edit and sets it again), and takes its
gates from the spare clusters beside the queue head, the stage-2
availability register and the configuration registers before it adds any.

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
