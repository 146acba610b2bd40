r18: whole sign-off after the motion store's room fix
=====================================================

The loop proof of the motion store (run r19) found the room register of
rtl/ different from the record's compare when the count of finished records
wraps at 15; commit 11552f3 makes the register compare the count plus one,
four bits wide like the record's. Synthesis is not incremental, so the
change gave a new netlist and layout (``make final`` at 8 threads), which
was judged by the whole sign-off run,
``signoff run signoff/orford.toml -j 8 --record``, from a clean checkout of
11552f3 and a copy of its build. The run took 68.8 minutes and ended::

  SIGNOFF PASS orford: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A short run of ``--only lock,equiv,slack`` on the same layout came first
(5.1 minutes, setup +10.1 ps, hold +5.3 ps). The excerpt of the whole run is
``r18_signoff_excerpt.txt``, written from the run's log and its
``report.json``, and its figures are in ``signoff.csv``.

Results
-------

========================== ============= ============= ============= =============
Figure                     r16 func SS   r18 func SS   r18 func TT   r18 func FF
========================== ============= ============= ============= =============
Setup WNS (ps)             +22.6         +10.1         +80.9         +120.1
Hold WNS (ps)              +21.3         +24.8         +15.1         +5.3
========================== ============= ============= ============= =============

In shift mode setup is +255.4 ps at SS and hold the same as in func mode.
The worst setup path at SS runs from t3_record into l2_predictor in the
final motion unit (the loop's first cycle); the worst hold is at FF.

============================== ================== ==================
Figure                         r16 (7ba71f3)      r18 (11552f3)
============================== ================== ==================
Verdict                        SIGNOFF PASS, 28   SIGNOFF PASS, 28
Synthesized cells (sign-off)   78,392             76,895
Power, sign-off (mW)           144.3              144.3
Static IR drop, VDD / VSS      1.04% / 1.11%      0.94% / 1.11%
Mutant survivors               6                  5
Gate-level bench               24 items           24 items
Timed endpoints                80,878             80,878
Overflow at global route (trk) 367                324
Flow's routed setup WNS (ps)   +14.5              +0.6
Placed setup WNS (ps)          -56.6              -190.9
Starting utilization           64.21%             63.96%
============================== ================== ==================

The timed endpoints are counted once in each mode and summed: 40,445
distinct pins with a setup or hold check in the functional mode and 40,433
in the shift mode, read from the timer's slack table at SS
(``timing/func/SS/sta.tsv`` and ``timing/shift/SS/sta.tsv`` of the sign-off
in release run r23, which rebuilt this layout bit for bit). In the
functional mode they are the D pins of the registers (19,049), the scan
inputs of the 18,457 scan flops, 1,645 clock-gate enables, the macros'
inputs, 384 outputs and the reset pins of the synchronizers.
r09's figure of 39,811 is the endpoint count of one check (setup, functional
mode, SS), and its whole run counted 80,438 timed endpoints in the same way
as r16 and r18.

The placed slack is before any setup repair, with ideal clocks; its worst
paths (read with the placed database) are ``mo_ready`` into the store's room
register (-190.9 ps) and into L2's valid bit (-112.6 ps), scaling stage 2
into t3 (-98.2 ps) and the store's entry flags into its macros' address
pins (-96.0 ps). The repair after the tree closes them, but the flow's own
routed margin fell from +14.5 to +0.6 ps: one run is no stable margin, as
r13 showed. The starting utilization is back inside 62% +-2, so
``make checks`` passes it and its pending row is gone.

What the run did not cover
--------------------------

* The DRC deck ran on 105 of the die's 522 windows, and 99,662 markers in
  20 rules that stock blocks break too were not judged.
* IR drop is static, fed over the M9 pin shapes, and the macros' power is
  the specification's estimate.
* The five mutant survivors are in the excerpt. Four sit where r16's
  survivors sat (the tmv writer, the neighbour fetch, the AXI side, the
  store's retire); the context's survivor is on another bit of line 462
  (``f_cu[69]`` against r16's ``g_cu[31]``), and r16's survivor in the line
  buffer bank was caught. They were not compared again with the interface's
  Timing without a bound in this run.
