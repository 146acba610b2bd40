Runs
====

One row for each run that decided something. Slack is at SS with ideal clocks
before the clock tree, 5% OCV and the limits' uncertainty; area is the
standard-cell area without macros. A record of each run stands beside this
file.

====== ========== ============ ========== ============ ========= ========== ===== ============ ==========================
Run    RTL        Stage        WNS (ps)   TNS (ns)     Hold (ps) Overflow   DRC   Cells        Record
====== ========== ============ ========== ============ ========= ========== ===== ============ ==========================
r01    b399306    synthesis    -731       -4,836       n/a       n/a        n/a   276,366      r01_first_synthesis.rst
r02    b399306    placement    -621.5     -4,659       n/a       0.0999     n/a   286,009      r02_first_placement.rst
r03    1497695    placement    -317.0     -659.0       +6.8      0.0989     n/a   129,703      r03_two_contexts_clock_gating.rst
r04a   ae59d28    placement    -268.1     not kept     +11.8     n/a        n/a   123,921      r04_restructured_loop.rst
r04b   fc6f7a8    placement    -467.8     -1,148.9     +13.4     0.0997     n/a   120,116      r04_restructured_loop.rst
r05a   75fc055    synthesis    -291.3     -622.6       n/a       n/a        n/a   71,305       r05_one_context.rst
r05b   e7b02ef    placement    -148.5     -123.3       +9.9      0.0994     n/a   71,305       r05_one_context.rst
r06a   965335c    placement    -97.2      -11.1        n/a       n/a        n/a   77,161       r06_first_full_pass.rst
r06b   965335c    routed       -78.2      -4.98        >= 0      n/a        0     77,161       r06_first_full_pass.rst
r07    130d67a    ECO dry run  -77.0      -7.09        +6.3      n/a        0     +4 cells     r07_eco_dry_run.rst
r08    965335c    routed       -71.7      -6.26        n/a       n/a        6,562 77,161       r08_power_grid_drc.rst
r09a   4ea82d4    placement    -134.0     -6.71        -15.2     0.0994     n/a   77,341       r09_shorter_adds.rst
r09b   4ea82d4    routed       -70.6      -0.575       +10.1     3,423 trk  0     77,341       r09_shorter_adds.rst
r10a   4ea82d4    global route -115.8     -22.9        n/a       n/a        n/a   +58 gates    r10_mo_ready_trials.rst
r10b   4ea82d4    global route -92.2      -16.9        n/a       n/a        n/a   +30 gates    r10_mo_ready_trials.rst
r10c   4ea82d4    routed       -99.9      -2.52        n/a       n/a        n/a   77,341       r10_mo_ready_trials.rst
r10d   4ea82d4    routed       -102.3     -6.30        n/a       n/a        n/a   77,341       r10_mo_ready_trials.rst
r10e   scratch    routed       -66.6      -25.7        n/a       n/a        n/a   75,484       r10_mo_ready_trials.rst
r11a   4ea82d4    global route -89.6      -0.74        n/a       264 trk    n/a   77,341       r11_hold_and_congestion.rst
r11b   4ea82d4    routed       -73.4      -0.530       +7.4      235 trk    0     77,341       r11_hold_and_congestion.rst
r12a   4ea82d4    hand-off     -64.1      -0.823       +10.1     n/a        0     77,341       r12_handoff_and_eco_script.rst
r12b   4ea82d4    ECO stand-in -64.1      -0.823       +10.1     n/a        0     +5 cells     r12_handoff_and_eco_script.rst
r12c   4ea82d4    ECO test     -64.1      -0.823       +10.1     n/a        0     +7 cells     r12_handoff_and_eco_script.rst
r14    b7d07be    synthesis    -167.7     -71.6        n/a       n/a        n/a   77,673       r14_eco_revision_rtl.rst
r13a   b169287    routed       +19.6      0            +6.6      289 trk    0     77,526       r13_stall_timing.rst
r13b   b169287    routed       +16.4      0            +9.7      151 trk    0     77,526       r13_stall_timing.rst
r13c   b169287    routed       -31.1      -1.03        +8.9      395 trk    0     77,526       r13_stall_timing.rst
r13d   9701df7    routed       +22.0      0            +9.6      186 trk    0     77,526       r13_stall_timing.rst
r13e   4f31c71    routed       +13.0      0            +8.9      118 trk    0     78,741       r13_stall_timing.rst
r15    4f31c71    sign-off     stopped    n/a          n/a       n/a        n/a   77,888       r16_whole_signoff.rst
r16    7774f58    sign-off     +22.6      0            +3.3      367 trk    0     78,392       r16_whole_signoff.rst
r17    7774f58    ECO routed   +14.5      0.0          +4.8      n/a        0     +137 cells   r17_eco_layout.rst
r18a   11552f3    placement    -190.9     -16.5        +7.4      n/a        n/a   76,895       r18_whole_signoff.rst
r18b   11552f3    sign-off     +10.1      0            +5.3      324 trk    0     76,895       r18_whole_signoff.rst
r19    11552f3    loop proof   n/a        n/a          n/a       n/a        n/a   n/a          r19_loop_proof.rst
r22    0eb5626    ECO routed   +1.1       0.0          +8.3      n/a        0     +139 cells   r22_eco_on_r18.rst
r23a   0eb5626    sign-off     +10.1      0            +5.3      n/a        0     76,895       r23_release.rst
r23b   0eb5626    ECO sign-off +10.5      0            +5.3      n/a        0     +139 cells   r23_release.rst
r24a   63613a5    placement    -64.0      -2.32        -8.0      n/a        n/a   77,958       r24_kept_point_base.rst
r24b   63613a5    routed       +11.4      0            +7.6      n/a        0     77,958       r24_kept_point_base.rst
r24c   63613a5    ECO routed   +11.4      0            +7.6      n/a        0     +32 cells    r24_kept_point_base.rst
r25a   af22ea4    sign-off     +23.3      0            +4.2      n/a        0     77,936       r25_release.rst
r25b   af22ea4    ECO sign-off +23.3      0            +4.2      n/a        0     +32 cells    r25_release.rst
r26a   scratch    placement    -33.2      -0.25        n/a       n/a        n/a   77,738       r26_release_candidate.rst
r26b   16036a7    placement    -62.5      -0.48        -10.9     n/a        n/a   79,408       r26_release_candidate.rst
r26c   dca84bb    placement    -62.6      -0.49        -10.8     n/a        n/a   79,408       r26_release_candidate.rst
r26d   dca84bb    routed       +21.6      0            +4.7      285 trk    0     79,408       r26_release_candidate.rst
r26e   8e59473    ECO routed   +5.8       0            +4.7      n/a        0     +64 cells    r26_release_candidate.rst
r27a   62899ef    sign-off     +26.3      0            +3.8      n/a        0     79,386       r27_release.rst
r27b   62899ef    ECO sign-off +22.1      0            +3.8      n/a        0     +64 cells    r27_release.rst
r28a   d9da4bb    placement    -53.9      -1.39        -16.0     n/a        n/a   78,715       r28_port_defects.rst
r28b   d9da4bb    routed       +0.9       0            +5.0      116 trk    0     78,715       r28_port_defects.rst
r28c   0a350d7    ECO routed   +1.8       0            +5.0      n/a        0     +72 cells    r28_port_defects.rst
r28d   d9da4bb    sign-off,    +9.7       0            +5.3      n/a        n/a   78,715       r28_port_defects.rst
                  stopped
r28e   0a350d7    ECO sign-off +10.9      0            +5.3      n/a        n/a   +72 cells    r28_port_defects.rst
                  stopped
r29    f0978f4    synthesis    -200.0     -119.4       n/a       n/a        n/a   78,715       r29_four_context_rate.rst
r30a   610896f    sign-off     +9.7       0            +5.3      n/a        0     78,693       r30_release.rst
r30b   610896f    ECO sign-off +10.9      0            +5.3      n/a        0     +72 cells    r30_release.rst
====== ========== ============ ========== ============ ========= ========== ===== ============ ==========================

In r11 the routed row takes setup and hold from sign-off and the overflow
from global route after its repair; its hold buffers fell from 19,302 to
2,488. The DRC figure of r08 counts M5.W.3 markers at a cut pitch of 0.114 um; at
0.112 um the check is clear (r09b). The r10 rows are trials that were not
kept, and their cells column counts clock-gate copies where there were any.
The r12 rows are the routed r09 layout timed by the hand-off and ECO scripts'
own extraction.

The r13 rows are routed layouts of the stall restructure; r13a's setup and
hold come from sign-off's slack check, the others from the flow's routed
report, and r13c (a setup margin in the repair after the tree) was not
kept. Their overflow is at global route, and their cells column gives the
synthesized cells.

r16 is the whole sign-off run, SIGNOFF PASS with 28 checks passed; its
setup is at SS and its hold at FF, both from sign-off, and its overflow is
from global route. r15 was stopped before its end, with 23 checks passed.

Run r14 is the ECO revision: main's sources at b7d07be with the patches of
``eco/`` applied, synthesized as a whole.

The r17 row is the ECO revision (RTL 7774f58 with the patches of ``eco/``)
applied to the routed base of 7ba71f3 by ``flow/eco.tcl``, timed by the
script's own extraction. Its netlist has not been proved equivalent to the
patched RTL, so it is not a candidate for sign-off.

r18b is the whole sign-off run of the motion store's room fix, SIGNOFF PASS
with 28 checks passed; r18a is its placement before setup repair. r19 is
the loop proof in links; it decided the motion store's room fix and leaves
one link of the final motion undecided.

The r22 row is the ECO revision applied by ``flow/eco.tcl`` to the routed
base that commit 0eb5626 rebuilt from 11552f3's inputs, timed by the ECO
variant's final report. Its netlist differs from the changed RTL in 250
registers, so it is not signed off.

r23a is the base part of ``make signoff`` from a clean checkout (SIGNOFF PASS, r18's
layout bit for bit); r23b is the ECO revision's whole run (SIGNOFF FAIL on the
gate-level bench, equiv and rtl open).

The r24 rows are the ECO-ready base (the kept history fold) in the working
copy's build: its placement, the flow's routed report and the ECO script's
own timing of the ECO on it. r25a and r25b are ``make signoff`` on a clean
clone of af22ea4, both SIGNOFF PASS, on layouts equal to r24's bit for bit.

The r26 rows are the base rebuilt for release 1.1 in the working copy's
build: r26a the edge walk registers' first form alone, which also kept
``edge_index`` (r24's east region, the hierarchical netlist and the
floorplan's own repair, before the kept point was marked ahead of it), r26b
and r26c the placed base of the flow as kept, r26d its routed report and
r26e the ECO script's timing of the ECO on it. The sign-off runs of r26
stand in its record.

r27 is the release run of 1.1, ``make signoff`` on a clean clone: r27a and
r27b are the two sign-off runs. The r28 rows are the base laid out again
from the RTL that mends the port defects, in the working copy's build: r28a
the placed base, r28b the flow's routed report, r28c the ECO script's
timing of the ECO on it, and r28d and r28e the two sign-off runs, stopped
before their verdicts with every finished check passed.

r29 is the four-context rate mend. Its row is the synthesis at one context,
whose netlist is byte-identical to that of main at 00f4646; the run itself
was decided by the bench at four contexts.

r30 is the release run of 1.2, ``make signoff`` on a clean clone of
610896f: r30a and r30b are the two sign-off runs, on the layouts of r28.
