r22: the merge estimation region ECO on r18's base, found by query
===================================================================

The routed ECO of r17 was built on r16's layout, and its edit list named
nets and instances that one synthesis and repair had generated. Commit
0eb5626 generates the edit list from the routed base that ``make final``
builds (``make eco-edits``, into ``build/eco/edits.tcl``), and
``make eco-layout`` applies it to a copy of r18's layout, which the build
of this run rebuilt from 11552f3's inputs (``make final``, 6 min 53 s, flow
setup margin +0.6 ps as in r18).

Queries
-------

``scripts/eco_patch_edits.py`` reads ``build/flow/final.v`` and finds each
object of the base from registers that the RTL names. It stops with the
object's name when a query finds nothing, or a cell, driver or load count
other than the one it expects. On r18's base it found::

  max_merge[0]: D gate _126849_ (AO32x1_ASAP7_75t_L), load net8475 (26 loads), hold net8477 (35 loads), reset net18964 behind net10239
  t3_info[108]: D gate _105862_ (AO332x1_ASAP7_75t_L), pins {'A1': (None, 'net14217'), 'A2': ('t1', True), ...
  fold: 19 nets carry it, roots ['net18959', '_037676_']; gate pins {'availability': 6, 'history': 236}
  fold: split net18959 (no_fold, driver remap33805), 12 of 16 loads move
  fold: split net14048 (no_fold, driver rebuffer14048), 7 of 9 loads move

========================= =============================================================================
Edit                      Query on the routed base
========================= =============================================================================
``merge_level[2:0]``      the D gate of ``max_merge[0]`` (an AO32 of load, item and not-reset, and of the
                          register's value and hold), its load and hold nets, and the reset behind the
                          inverter of its not-reset term
Queue head taps           QN of ``head_item[57:42]`` and ``head_item[63:61]``, by register name
``s_posavail[4:0]``       D of each register, by register name
Bit 177 of each stage     the clock leaf of bit 176 of ``f_cu``, ``g_cu``, ``t1_cu`` and ``t2_cu``
``t3_info[109]``          a copy of the gate at the D of ``t3_info[108]``, each pin that carries bit 176 of
                          g, t1 or t2 (directly or through inverters) moved to bit 177 in the same polarity
``l2_info[109]``          checked that the D of ``l2_info[108]`` is ``t3_info[108]`` through buffers
History fold              every net whose function of ``last_record[81:80]`` is the fold or its inverse;
                          a gate pin stays on it when the gate's other inputs read only
                          ``t3_pending``, ``t3_posavail`` and ``t3_record``, and every other pin moves
                          to an OR2 of the net and the inverted ``l2_info[109]``, placed at its driver
========================= =============================================================================

Layout
------

``make eco-layout`` (8 threads) took 67 s, 25 s of it in the ECO script.
From ``build/eco/eco.log``::

  eco: 10 new registers, 115 new cells, 7 spares used, 0 gates swept
  eco: 14 hold buffers at 33 changed endpoints
  eco: cells added 139, removed 0, resized 0, moved 0
  eco: spares used 7, nets rewired 207, router violations 0
  eco: clock tree cells 3962 before, 3962 after, 0 changed

The layout is repeatable: a second run gave the same netlist bit for bit.
The ECO script's timing, on parasitics extracted before and after, and the
flow's final report of the ECO variant:

================================ ============ ============
Figure (ps)                      r18 base     r22 ECO
================================ ============ ============
Setup WNS, ``clk``, SS           +0.6         +1.1
Setup WNS, ``axi_clk``, SS       +284.1       +284.1
Hold WNS, ``clk``, FF            +8.3         +8.3
Hold WNS, ``axi_clk``, FF        +9.1         +9.1
Final report setup / hold        +0.6 / +8.3  +1.1 / +8.3
================================ ============ ============

Equivalence
-----------

The sign-off subset ``signoff run signoff/orford_eco.toml -j 4 --only
lock,frozen,goals,equiv,rtl --out build/signoff-eco-logic`` ended::

  PASS  frozen       5 of 5 items passed, 408 s
  FAIL  equiv        5 of 6 items passed, 557 s
        fail registers: 250 of 18491 registers' next states differ from the synthesised netlist: g_context[0].u_context.u_final_motion.l2_first[80], ...
  FAIL  rtl          5 of 6 items passed, 848 s
        fail registers: 245 of 18491 registers' next states differ from the RTL: ...

The registers that differ are the list outputs of the final motion unit:
``l2_record`` (88), ``l2_second`` (83), ``l2_predictor`` (72), ``l2_zero``,
``l2_first`` and ``l2_kind``. The history registers and ``history_count``
agree. The equiv check also left 15 registers undecided (13 of
``t3_col_mv`` and 2 of the temporal scaler's ``second_factor``), whose
arithmetic the resynthesis built differently. The goals check errs on two
figures that only a whole run measures. The rtl check left 206 registers
undecided besides the 245 that differ, all in arithmetic: ``t3_col_mv``
(72), ``t3_same`` (60), the collocated window's ``staged_quotient`` (30)
and the temporal scaler (31), with 5 others. r18's whole run decided every
point of both checks on the base, and why the ECO leaves these open was not
looked into, so a correct edit list may still fail these checks on them.

The project's chain gives the same answer:

====================================================== ======== =====================================
Link                                                   Time     Verdict
====================================================== ======== =====================================
ECO netlist against the changed RTL's resynthesis      1,479 s  NOT-EQUIVALENT at ``mo_data[20]``,
(``make eco-equiv-netlists``)                                   frame 92
Resynthesis against the changed RTL                    63 s     EQUIVALENT
(``make eco-equiv-synth``)
====================================================== ======== =====================================

The first link pairs the registers by name, since both netlists keep the
RTL's register names. It counted 20,155 registers, clock gates and macros in
the resynthesis and 20,136 in the ECO netlist, and only the 19 clock gates
that the resynthesis has beyond the base synthesis's found no partner. The
difference it reports is real (see below).

The direct route, the ECO netlist against the changed RTL with the stages of
both syntheses as hints (``make eco-equiv-direct EQUIV_THREADS=4``), was run
once more and gave no answer in its 1,800 s budget, which counts as a
failure. It counted 19,021 stores in the RTL's reference against 20,136 in
the ECO netlist, and ended before its diagnosis, so which registers r17's run left
without a partner (2,159 of them) was not confirmed. The likely cause is
that the RTL's reference numbers its words in order, so that the base
synthesis's hints name other registers once the changed RTL adds some, but
that was not shown.

Why the fold split fails
------------------------

A throwaway co-simulation in the build folder (not part of the project)
evaluated the next state of every final motion register in both netlists
from 1,024 random states at a time, with registers paired by name and the
records drawn from small pools so that the 82-bit compares hit. On r18's
base against its own synthesis it found no difference. On the ECO netlist
against the resynthesis it found 91, 18 and 4 differing registers with
pools of 2, 8 and 64 records, all in the list outputs.

In the base RTL a pending neighbour is available only when the fold is set,
and the base synthesis uses that: a gate that reads a pending neighbour's
availability and the fold, such as the pruning of the first two history
entries against A1 and B1, keeps one fold literal for both. In the changed
RTL the availability keeps the old fold and the pruning takes the new one,
so no choice of the pins can give both. Ten fold pins feed the list cone.
Moving each of them, and each pair, back to the old fold left at least 107
of 147 differing bits. Copying the cones of the differing registers from the
resynthesis, down to the nets whose values the ECO netlist also has, would
add 1,393 gates. The rows ``orford_eco:equiv:registers`` and
``orford_eco:rtl:registers`` of ``signoff/pending`` hold the miss.

Not run or not met
------------------

* The ECO revision is not equivalent to its RTL, so it is not signed off.
* The edit list itself is not proved: the queries check structure, not
  function, and the proof of the layout is the judge.
