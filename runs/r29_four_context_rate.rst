r29: the small-CU rate at four contexts
=======================================

Four contexts gave 1.9698 CUs a cycle on the rate run of ``make
bench-contexts`` against the 1.9977 that the run asks for (r28). This run
finds the rest of the loss by counts taken inside the design and mends it
with a deeper CU table above two contexts. The design is built at one
context, and its synthesized netlist is byte-identical to that of main at
00f4646, so the layouts of r28 stand.

Inputs: main at 00f4646, and the branch's RTL. The counts came from a probe
module bound into the intake and the contexts of the bench's four-context
build, in the build folder only, over the run's own window (35,354 cycles
from cycle 6,249 before the mend).

Cause
-----

At four contexts the intake takes a beat of two CUs in every cycle, so it
has no margin, and a cycle that one context loses stalls the intake for
all. Before the mend the intake stalled in 535 cycles of the window (43,
277, 184 and 31 of them on a full queue of contexts 0 to 3). Each context's
loop was held for room in 327 to 421 cycles, one cycle at a time, and 99% of
those holds came while the temporal writer was reading that context's store.
The writer reads a quarter at the W channel's pace, about one record a
cycle, and above two contexts in pairs that take banks 0 and 2 together.
Neighbour reads come first and the write-back lanes lose those banks in
turn to reads and to the writer, so during a quarter burst up to six
finished CUs waited, the room limit of six held the loop, and the eight
entries of the table were full.

A probe copy in which the writer's reads took no bank (its data wrong) gave
2.0000 CUs a cycle, which puts the whole loss on that contention. A copy in
which a lane that lost its bank to the writer kept the bank's claim while
reads took it gave 1.8109: the writer then fell behind and context 3 held
the intake in 3,332 cycles. Priority only moves the shortfall, so the mend
gives the write-back room to fall behind during a burst.

Mend
----

Above two contexts the CU table has sixteen entries, and the motion store
keeps each entry's final record, so the write-back no longer needs the six
newest records and the loop never waits for room. A neighbour in an entry
older than the six newest, which stage 2 read once written or waited for,
now takes the kept record at stage g. With sixteen entries and the waits
left in place, stage 2 held on those older entries (267 of context 3's 364
lost cycles) and the rate was 1.9796. With kept records in an eight-entry
table it was 1.9780. Both together give 1.9999. One and two contexts keep
the table of eight and the stored state of before, and the RTL of record of
the motion store carries the same change, off at its default parameters.

Results
-------

Last lines of ``make bench-contexts`` before and after::

  4 contexts, rate   BENCH FAIL rate: 13 errors, 1.9698 cus a cycle, 0.4924 to 0.4925 a context, ctus of 1039.6 to 1039.8 cycles, longest 1049
  4 contexts, rate   BENCH PASS, 1.9999 cus a cycle, 0.5000 to 0.5000 a context, ctus of 1024.0 to 1024.1 cycles, longest 1025
  2 contexts, rate   BENCH PASS, 0.9997 cus a cycle, 0.4997 to 0.5000 a context, ctus of 1024.1 to 1024.3 cycles, longest 1025

=========================================== ==================== ====================
Figure, four-context rate run               00f4646              r29
=========================================== ==================== ====================
CUs a cycle (limit 1.9977)                  1.9698               1.9999
CTU cycles a context, longest               1,039.6 to 1,039.8,  1,024.0 to 1,024.1,
                                            1,049                1,025
Intake stall cycles in the window           535 of 35,354        2 of 34,827
Loop starts held for room, each context     327 to 421           0
Most finished CUs waiting in one context    6                    12
Most table entries in use                   8                    15
Two-context rate run, CUs a cycle           0.9997               0.9997
=========================================== ==================== ====================

The synthesized netlist at one context (``make synth``) has the sha256
fbb08b7bbbe5207d389351fcc77226d4c77f559b6d1ff4342ee62938322e7504 on main
and on the branch, and the ECO revision's (``make eco-synth``)
1147c1d0d0e86857a84a98e4fe3e4184fab9cc921cae5b3038cf04fab89a5c9f on both.
``make bench``, ``make bench-extra``, ``make lint``, ``make eco-bench`` and
``make loop-equiv`` (three modules proved) pass, and ``make loop-trace``
gives 12 of 12 traces equal.

The bench runs in Verilator without assertions, so the four-context build
was also run with them (``--assert``), on the four cases of ``make
bench-contexts`` and on ``mixed``, ``directed``, ``scaling`` and
``latency`` made for four contexts. All passed. The new assertion, that
the loop's writes come in table order and never in two cycles running,
failed on a copy whose finish pointer stopped at entry 9. In the rate run
a context takes 155 to 429 neighbours from kept records, and 112 to 254 in
``mixed``.
The ECO revision (``make eco-rtl``) built at four contexts passed the
same four ``bench-contexts`` runs with assertions, its rate run at 1.9999
CUs a cycle.

Three contexts, which build the sixteen-entry table too, ran once outside
``make bench-contexts``, with assertions: the rate case made for three
contexts gave 1.4998 CUs a cycle (CTUs of 1,024.0 to 1,024.3 cycles), and
``mixed``, ``directed``, ``scaling`` and ``workload`` passed.

Three more streams of the rate case's kind, made by the case's generator
with seeds 11, 12 and 13, gave 1.9989, 1.9993 and 1.9995 CUs a cycle at four
contexts, above the run's limit, but seed 13 fails the run on one CTU of
1,032 cycles against 1,029. Their table peaks at 15 entries, and the
cycles that they still lose (5 to 25 a context in the window) follow
line-buffer read waits of CUs on a CTU's top row and CUs of two read rounds.
Eight-item intake queues at four contexts moved the long CTU from seed 13 to
seed 12 (1,031 cycles) and took the committed case to 1.9997, so they were
not kept.

Not checked
-----------

Three contexts have no run in ``make bench-contexts``. No design above one
context was synthesized, so the table's cost at four contexts (about 2,300
flops a context) is counted from the RTL. The four-context rate run uses 15
of the 16 entries. Sign-off's coverage and mutant checks were not run on
the branch.
