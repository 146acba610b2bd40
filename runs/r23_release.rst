r23: make signoff from a clean checkout, and the ECO revision's whole run
=========================================================================

``make signoff`` was run on a clean clone of commit 0eb5626, with its build
folder a link to an empty folder. It builds the base from the RTL to GDS,
runs the project's own checks and the whole sign-off run, and then does the
same for the ECO revision on the base that it has just built, ending with a
verdict line for each revision. Its base part took 2 h 37 min (the sign-off
run 6,897 s at ``-j 8``, slower than r18's 69 minutes because the ECO
revision's whole run shared the machine from its second hour) and printed::

  release base: SIGNOFF PASS orford: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks passed (build/release/base.log)

The layout is r18's, bit for bit (the same routed netlist), and every
figure of the sign-off run equals r18's. The project's own checks passed
before it: ``check-routed``, ``equiv``, ``scan-sim``, ``checks`` and
``bench-4state``. The excerpt is ``r23_base_signoff_excerpt.txt``.

Its ECO part built the ECO layout on that base (bit for bit the layout of
r22) and ran the project's checks of it::

  release step eco-check-routed: passed
  release step eco-equiv: FAILED
  release step eco-scan-sim: passed
  release step eco-checks: passed

``eco-equiv`` failed in its first link (the ECO netlist differs from the
resynthesis, as in r22) and passed its second. The ECO part was then stopped,
with its whole sign-off run just started, because it would not have ended
within the session: the ECO revision's whole run was already under way on
the working copy's build, on the same ECO layout, and is reported below. So
``make signoff`` printed no verdict line for the ECO revision, and release
1.0 is not made.

ECO revision's whole run
------------------------

``signoff run signoff/orford_eco.toml -j 6 --record --out
build/signoff/orford_eco`` ran on the working copy's build, whose ECO layout
is the release's bit for bit, from 23:23 with the release beside it. When
this record was written it had passed lock, frozen, size, placement,
structure, design, grid, crossings, bench, coverage, lvs, electrical,
parasitics, slack, corners, power, macros, constrained, exceptions, clocks,
sdc, ir and routing, and equiv and rtl stood OPEN on the rows of
``signoff/pending`` (250 and 245 registers differ). drc passed, and
gatesim failed on the ECO's own bench case::

  FAIL  gatesim      23 of 24 items passed, 8498 s
          fail final/test=backpressure,case=eco_levels,seed=3: fails from seed1, seed2, seed3, ones: BENCH FAIL backpressure: 74 errors, after: BENCH ERROR context 0 item 24 expected 000000000000000041c80a00020000f4 actual 000000000000000041c8080000000000 (at x4 7 y4 4 size 4x8: list 1/0 mv_x 128/0 mv_y 244/0) (cycle 3267)

The routed ECO netlist thus gives wrong merge candidates in the bench too,
as the proofs said. The run took 8,900 s and ended::

  SIGNOFF FAIL orford_eco (not signed off): 26 passed; failed: gatesim; open: equiv, rtl; not applicable: antenna, rebuilt, levels, faults, record

================================== ====================== ======================
Figure                             Base (r23)             ECO (r23)
================================== ====================== ======================
Setup WNS, func, SS / TT / FF (ps) +10.1 / +80.9 / +120.1 +10.5 / +82.3 / +118.4
Hold WNS, func, FF / TT / SS (ps)  +5.3 / +15.1 / +24.8   +5.3 / +14.4 / +23.9
Power (mW)                         144.3                  144.4
Cells added / moved                n/a                    139 / 0 (r22)
DRC windows                        105 of 522, passed     passed
Verdict                            SIGNOFF PASS, 28       SIGNOFF FAIL
================================== ====================== ======================

The excerpt is ``r23_eco_signoff_excerpt.txt``; the ECO run's figures are in
``signoff.csv``.
