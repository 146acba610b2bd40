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
``signoff/pending`` (250 and 245 registers differ). drc, gatesim and
mutants had not ended.
