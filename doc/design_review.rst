Orford design review
====================

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a failing case and led to a change of the
plan. The covering test is a run of the top-level testbench (``+test=NAME``)
or a layout run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With store bank {y4[0], x4[0]}, B1, A0 and B2 of an 8x4 CU at even x4
       (A1, B0 and B2 of a 4x8) share one single-port bank. The 8x4 at
       x4 = 16, y4 = 8 puts all three in bank 3. Such a CU needs three
       cycles, and four contexts reach at most 1.33 CUs per cycle.
     - high
     - Bank (x4 - y4) mod 4, address {y4, x4[4:2]}. No 8x4 or 4x8 CU puts more
       than two of its seven accesses on one bank. Unavailable and forwarded
       neighbours are not read, and writes take a bank only when no read
       wants it.
     - ``workload``, ``directed`` (8x4 at x4 = 16, y4 = 8)
   * - DR-2
     - The store read of CU n+1 is captured three cycles before CU n's final
       motion, so CU n-2 is unwritten too. In the 8x4 sequence (0,0), (0,4),
       (8,0), (8,4), (0,8), (0,12), (8,8) the seventh CU reads B1 from the
       fourth and gets the previous CTU's record. A 32x32 CU followed by 8x4
       CUs is read before most of its records are written.
     - high
     - A neighbour in one of the six newest CUs takes that CU's final
       record, CU n on the loop and the others just ahead of it. A CU writes
       its right column and bottom row first, four units a cycle, and stage 2
       holds a CU that needs a unit of an older CU until it is written.
     - ``directed`` (both sequences), mutants on the forwarding selects
   * - DR-3
     - The collocated window has no fill interlock. With four 64x64 CUs the
       second reads CTU c+1 at z-index 128 two cycles after the load was
       requested. CTU 0 of a row is never fetched, and the last CTU of a
       picture fetches a slot past the field's end.
     - high
     - Each window bank counts its received records, and stage 2 waits until
       the count is above the needed index. A context requests its next CTU,
       which after a row's last CTU is CTU 0 of its next row, and nothing past
       a row's end or the picture's last row.
     - ``directed`` (large CUs at a CTU's right edge, CTU 0 of each row, last
       CTU of a picture), ``backpressure`` (long read latency)
   * - DR-4
     - One configuration set serves contexts in different slices or pictures.
       A slice starting at row 17 rewrites the POC and lists while rows 14 to
       16 still decode the old slice. At a picture change row 33's last CTUs
       are written at the new field base.
     - high
     - Packets name their contexts and arrive ahead of each context's first
       CU in the new slice or picture. Each context keeps a reduced
       copy, and neighbours in an earlier slice are unavailable.
     - ``mixed`` (slices starting mid-row and at a row start, back-to-back
       pictures)
   * - DR-5
     - The collocated reference index was mapped through the current slice's
       lists, but ITU-T H.266, clause 8.5.2.12, uses the collocated block's own
       slice. Collocated slices with L0 = (16, 8) and (8, 16) give the wrong td.
     - high
     - Each 4 KiB temporal slot starts with a 3-beat header holding the writing
       slice's clipped POC differences and long-term flags. A slot is 167
       beats.
     - ``mixed`` (collocated picture of two slices with swapped lists and a
       long-term reference)
   * - DR-6
     - Each reset cleared only its own half of an asynchronous FIFO. An AXI
       reset with the core's write pointer at 6 and the read pointer at 5
       leaves the AXI side seeing six entries in a four-entry FIFO, and old
       bursts are issued again.
     - high
     - Each FIFO resets as a unit. Either reset clears both halves through
       synchronizers of their clocks, and each half holds valid and ready
       low until the other has left reset. The minimum reset lengths include
       that round trip.
     - ``resets`` (each reset alone and both, at minimum length, random start
       state, every cycle of a transfer between the clocks)
   * - DR-7
     - After an AXI reset alone the writer cannot issue again a write whose
       response was outstanding, because the next CTU has already overwritten
       the store entries.
     - high
     - Only reads are issued again. Unanswered writes are lost, the picture
       ends, and decoding restarts at the next IRAP picture.
     - ``reset_axi`` (reset while a write burst waits for its response)
   * - DR-8
     - Synchronized resets reach the ports two to three cycles late, so
       ``cu_ready`` and the AXI valids stay high after the reset pin falls.
     - medium
     - Reset synchronizers assert at once and release after two edges. All
       handshake outputs is gated by its domain's synchronized reset.
     - ``reset_core``, ``reset_axi``, ``resets`` (handshake outputs checked
       in every cycle of a reset)
   * - DR-9
     - A picture one CTU wide deadlocks, because the parser rule has no
       whole-row case and row r's items may fill the queue ahead of row r-1's.
     - medium
     - The parser rule and the start interlock of the CU that reads column 0
       of the next CTU use CTU min(c+1, W-1).
     - ``directed`` (picture one CTU wide)
   * - DR-10
     - The macro rows do not fit. Sixteen 16.72 um columns with nine 15 um
       channels need 402.5 um of a 380 um core.
     - high
     - End macros flush with the core edge, pins inward, and eight channels of
       about 14 um. Line-buffer pairs side by side, two to a column. Channel
       escape (about 370 pins each) and the east half's local density (about
       74%) are checked at the first placement.
     - first placement (congestion map), floorplan check in CI
   * - DR-11
     - The parallel-merge-level ECO needs about 45 gates per context and 33
       shared, 213 at four contexts, against 150 added cells.
     - high
     - Spare clusters by each context's position-availability logic (at least
       20 XOR2, 8 AO222 or AO22, 8 AOI31 or NOR2) and by the configuration
       registers. The ECO script is first run on the first routed database.
     - ECO dry run on the first routed database, added-cell count in the ECO
       sign-off
   * - DR-12
     - The AXI budget assumed the lightest load. 8x4 and 4x8 CUs never use
       the temporal candidate, while larger CUs finish a CTU in as little as
       512 cycles and need nearly twice each channel. A writer queued behind
       three whole-CTU bursts falls behind the next CTU's write-back.
     - medium
     - The AXI-bound rate (one CTU per context about every 985 cycles) is
       stated for integration. Loads and writes use z-order quarter bursts of
       41 beats, round-robin between contexts.
     - ``workload`` (throughput figure), ``mixed`` (large CUs)
   * - DR-13
     - The ``mo_ready`` budget is about 215 ps at SS after the clock gate's
       enable setup, not 250 ps, and temporal scaling does not fit two cycles
       at LVT.
     - medium
     - At most 16 clock-gate enables and holds per context on ``mo_ready``.
       Scaling takes three cycles, off the loop. The latency is 11 cycles,
       and at most 13 with three read rounds in stage 2.
     - placed timing of the ``mo_ready`` paths, ``latency``; routed
       timing (r09, r10) missed by 64 ps, because the tree below each gate
       clocks it about 125 ps ahead of its registers, which the budget
       left out. The stall timing of the third review keeps ``mo_ready``
       off every clock-gate enable, and setup at SS is met in sign-off
       (r16)

Second review
-------------

A second reading of the plan against the requirements gave six more cases.
The first five are rules of the design from its first RTL. DR-19 is a rule for
the ECO revision, whose RTL stands as patches in ``eco/``.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - The picture size was sent in whole CTUs. Row 33 of a 4,320-line picture
       is 96 lines high but looks 128. A 64x32 merge CU at (0,64) of CTU 5 in
       that row finds A0 and the bottom-right collocated position at line 96,
       both outside the picture, and takes stale records for them.
     - high
     - The picture size is sent in 8-sample units and used for spatial and
       temporal availability and for the end of a partial CTU.
     - ``directed`` (a last CTU row 96 lines high), ``mixed`` (partial last
       CTU row and column)
   * - DR-15
     - A new configuration packet replaced settings that work in progress
       still needed. The writer, still draining row 32's last CTU, took its
       field base from the next picture's packet, and queued CUs of an old
       slice used the new lists.
     - high
     - Packets travel through each context's queue and are applied only when
       the context is empty. A CTU's slot address and table come from the
       configuration in force when it finishes, which cannot change before
       the writer has sent the slot's header, and the writer keeps the
       address.
     - ``mixed`` (back-to-back pictures, slices starting mid-row)
   * - DR-16
     - After a vertical split into two 64x128 CUs the left CU rewrites
       line-buffer entry 15 of the CTU with its bottom record. The right CU
       then reads B2 there and gets the left CU's motion, or the row above,
       depending on input timing.
     - high
     - Each CU with y4 = 0, intra too, reads B1 and keeps it in the corner
       register, which is B2 of the next CU with y4 = 0.
     - ``directed`` (CTU split into two 64x128 CUs), ``backpressure``
   * - DR-17
     - Row 0 of the next picture had no row above it and could write the
       shared line buffer while the previous picture's last row still had to
       read it.
     - high
     - The previous picture's last row counts as the row above row 0 for the
       start interlock and the parser rule only. Its records are never
       neighbours.
     - ``mixed`` (back-to-back pictures without a drain)
   * - DR-18
     - The 88-bit compare included ``bcw_idx`` and ``hpel_if``. B1 and A1 with
       equal motion and different ``bcw_idx`` were both kept, so merge index 1
       selected A1 instead of B0, and the history table kept both entries.
     - high
     - Pruning and history compares use bits [81:0]. Unused-list fields are
       zero in all records, so that compare is exact.
     - ``directed`` (B1 and A1 equal except ``bcw_idx``)
   * - DR-19
     - The ECO applied the merge level to AMVP CUs too, and held it in three
       shared flops although contexts can be in different sequences. An AMVP
       CU at (8,8) with 64x64 regions lost its spatial predictors.
     - high
     - The neighbour term applies to merge CUs only. Each context keeps three
       level bits, loaded in order with its CUs. The cell count was redone
       (about 268 cells, about 124 added).
     - ``eco_levels`` on the ECO revision (AMVP CUs at (8,8) and (16,16)
       inside 64x64 regions, a level change at every slice start), ECO dry
       run on the first routed database. A level change between contexts
       needs two contexts, so the case shows it only when written for two or
       more.

Third review
------------

The planned stall timing (Orford specification, sections mo_ready budget and
Stall timing) was worked through, cycle by cycle, against the final-motion,
motion-store and motion-out RTL of record. Below, CU n is written at the edge
that ends cycle A, the cycle after it is cycle B (``fm_written`` high), and
CU n+1 enters the loop in cycle B at the earliest. ``fm_written`` is never
high in two cycles in a row, because L2 is empty in cycle B. DR-20 and DR-21
are faults of the plan as written. The other rows hold with the plan, but
each depends on one detail that a test must keep. The stall run of the
testbench plays nine segments, listed with the bench cases, and
``+segment=N`` plays one alone.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - A core reset is asserted in a cycle in which ``mo_ready`` is low and
       the beat register holds a refused beat. The record keeps that beat on
       ``mo_data`` at the first reset edge, because its hold select comes from
       the valid register ahead of the reset gate, and loads zero at the
       second edge. The planned select ``~mo_valid | mo_ready``, taken from
       the port ``mo_valid``, which the reset pulls low at once, loads zero
       one edge early, so ``mo_data`` differs for one cycle. A reset term on
       the data register does the same.
     - medium
     - The select is taken from the valid register before the reset gate,
       and the data register has no reset of its own. ``mo_data`` in reset
       is now stated in the interface and checked by the testbench.
     - ``+test=stalls``, segment 8
   * - DR-21
     - At two to four contexts the motion-out round-robin pointer moves at
       every edge at which a beat loads, so ``mo_ready`` reaches its
       NUM_CONTEXTS - 1 bits within its cycle, and the plan's list leaves them
       out. Moved a cycle later, two contexts that alternate bi items give the
       second beat to the context just served, whose next item was written at
       the same edge, and the beat order changes.
     - medium
     - The pointer bits join the one-bit registers that ``mo_ready`` may
       reach. They do not exist at one context.
     - not at the built size, because the testbench runs at one context.
       ``+test=stalls``, segments 0, 1 and 4, cover the one-context grant.
   * - DR-22
     - The record's ``fm_record`` feeds the loop, the output item and the
       newest records. After the change the loop reads the last-record
       register, which takes CU n+1's record from the edge after CU n+1
       enters L2. If the output item is also formed from it, a stall of three
       cycles or more from cycle B, with CU n+1 in L2, shows CU n+1's motion
       under CU n's header from the third cycle on.
     - low
     - The output item is formed from the newest of the six records, through
       the bypass in cycle B, and never from the last-record register.
     - ``+test=stalls``, segments 2 and 5
   * - DR-23
     - A CU that enters t3 at the end of cycle B resolves its pending
       neighbours at entry against the six newest records. In the 8x4
       sequence of DR-2 the fourth CU, at (8,4) in samples, finds A1 in the
       second, and the seventh finds B1 in the fourth. When the third or the
       sixth CU is CU n+1, a list without the bypass leaves the fourth CU's
       A1 pending, and a bypass that replaces entry 0 instead of shifting
       leaves the seventh CU's B1 pending. The loop then gives each the
       record of CU n+1.
     - low
     - Every reader at t3 entry sees the whole shifted list in cycle B.
     - ``+test=stalls``, segments 0, 1 and 2
   * - DR-24
     - After a long stall CU n is the only CU in the table. In the record it
       becomes the active head in cycle B, writes its lanes and its line-buffer
       record there, and a CU of two units retires in cycle B. The done flag
       is also read by the pair test of the second entry and the refresh of
       its view, and the unretired count by the loop's start. A reader that
       takes the register alone moves the head's writes and retire a cycle
       late. A start in cycle B while five earlier CUs are unretired lets
       CU n+1's record push the head out of the six newest records, and the
       head then writes zero into the store.
     - low
     - Every reader takes the done flag ORed with the tag match and the count
       plus ``fm_written``, as planned. The match is a one-hot copy of the
       tag taken in every cycle, the count plus one is a register beside the
       count, and the start reads a room register that ``fm_write`` selects,
       so none of them adds a sum to the start.
     - ``+test=stalls``, segments 3 and 7
   * - DR-25
     - A core reset is asserted in cycle B, so the delayed shift of the
       newest records, the output header, the done flag and the count fall
       due at the first reset edge. Whichever wins there, ``fm_written`` is
       low from that edge on, and the reset lasts at least 16 edges and
       clears the newest records, the done flags and the count at the next
       one. Nothing of CU n is left when the reset ends. No hazard, as long
       as each of these registers has the reset that it has in the record.
     - low
     - None needed. The reset should still win at that edge, as it wins over
       the write in the record.
     - ``+test=stalls``, segment 8
   * - DR-26
     - The last-record register is rewritten only while L2 holds a CU, so a
       reset that discards an inter CU in L2 leaves its record there. The
       first CU after the reset takes it as the previous CU's record, where
       the record reads zero from the reset newest records. The first CU after
       a reset starts CTU 0 of a picture and clears the history, so the value
       never reaches a port in a stream that keeps the ordering rules.
     - low
     - The reset opens the last-record register's clock gate and clears it,
       as it clears the newest records, so the first CU after a reset sees
       what it sees in the record. ``make loop-equiv`` proves it from reset.
     - ``+test=stalls``, segment 8
   * - DR-27
     - A configuration packet between slices waits for an idle context, which
       needs CU n to leave the table. Its earliest retire is in cycle B, so the
       packet applies two edges after the write at the earliest, after every
       delayed update. CU n's item can still wait at the output then, and it
       is formed from registers only. No hazard.
     - low
     - None needed.
     - ``+test=stalls``, segments 4, 5 and 6
   * - DR-28
     - CU n+1 enters the loop in cycle B while CU n's item waits behind a
       refused beat, and the history table is updated then. It takes CU n's
       record from the last-record register, which holds the same value as
       the record's register in that cycle. No hazard.
     - low
     - None needed.
     - ``+test=stalls``, segments 2 and 3
   * - DR-29
     - With ``mo_ready`` toggling every cycle the L2 and output valid bits
       follow ``out_ready`` in each cycle, and every cycle of the loop meets
       both values. No delayed update can meet the next write. No hazard.
     - low
     - None needed.
     - ``+test=stalls``, segments 0, 1 and 4

Review of the revised ECO readiness
-----------------------------------

The ECO on the first signed-off base failed its proof (run r22): the plan's
section ECO readiness was revised, and the revision was reviewed once by a
reviewer who had only the requirements and the plan. The findings stand in
the Design review of the architecture as DR-15 (found by the ECO runs) and
DR-16 to DR-19 (the reviewer's). This document had used DR-15 to DR-29 for
its own reviews before, so they stand here as DR-30 to DR-34, each with the
architecture review's ID. Each was checked against the design; the kept
point, the spares and the hierarchy were built into the base of run r24, and
the ECO was tried on that base's first layout.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30 (architecture review DR-15)
     - The history term of the ECO gates the history update in L2, on the
       loop, and in the base a pending neighbour is available only when the
       same fold of the final motion's ``inter_dir`` is set. Flat synthesis
       kept one fold literal for both uses, so the ECO on r18's base, with
       every copy of the fold split by query, left 250 registers of the list
       outputs different from the changed RTL, and the gate-level bench
       failed ``eco_levels`` (r22, r23).
     - high
     - Every history-side use of the fold reads one kept AND gate
       (``orford_keep_gate``, second input tied high), in ``rtl/`` and the
       RTL of record; the availability reads the fold itself. The ECO moves
       the gate's second input from its tie to ``l2_ends_region``. The
       base's traces are the same as r18's RTL in all 12 bench runs, and
       every loop link is proved.
     - r24: ``make eco-equiv`` (both links equivalent), sign-off's equiv
       with no register different and no point undecided; r25: the ECO's
       whole sign-off run, SIGNOFF PASS, its gate-level bench passing
       ``eco_levels`` on both netlists
   * - DR-31 (DR-16)
     - r17 and r22 added 137 and 139 cells with only 7 spares used, about 13
       under the limit of 150.
     - high
     - A spare cluster beside the queue head holds the region test gate for
       gate (62 cells) with 19 BUFx2 and 5 BUFx4 for the taps, and one
       beside the stage-2 availability register holds the five AND2 and the
       flops' inverters. The history fold costs no gate now, only a pin.
     - r24: 32 cells added (10 flops, 13 gates, 9 hold buffers), 108 spares
       used, none moved, clock tree unchanged; setup and hold at the ECO
       script's slow-corner timing unchanged (+11.4 and +7.6 ps)
   * - DR-32 (DR-17)
     - Sign-off's equiv fails on any undecided point; on r22 it left
       ``t3_col_mv`` and the scaler's ``second_factor`` undecided, the
       scaler because the ECO widened ``cu_info_t`` on its port.
     - high
     - The region-end term travels beside ``cu_info_t``, as the first field
       of the context's stage records and a port of its own into the final
       motion unit. The temporal scaler and the window's divider
       (``orford_col_reciprocal``, split out of the window) are built alone
       with the ports of the text in both revisions. The finding's third
       block, the collocated MV logic behind ``t3_col_mv``, is the scaler's
       last stage (``t3_col_mv`` loads the scaler's ``col_mv`` port as it
       is), so it needed no module of its own.
     - r24: both kept modules identical in the base and ECO netlists;
       ``points.txt`` of the ECO's equiv empty
   * - DR-33 (DR-18)
     - A kept buffer would not survive the layout: placement removes
       buffers, and repair unbuffers and clones.
     - medium
     - The kept point is an AND2 (``AND2x4_ASAP7_75t_SL``), marked
       dont_touch by query in the floorplan stage (``flow/kept_points.tcl``,
       which stops on a missing, extra or other cell); repair may still
       buffer its output net. CI's ``check-kept-points`` finds one per
       context in the placed design, with the fold at its input and no
       availability pin in its fan-out.
     - r24: ``check-kept-points`` passed on the placed and the routed
       design (258 and 259 gate pins in the fan-out); seen failing on r18's
       placed design, which has no kept point; ``make eco-edits`` found it
   * - DR-34 (DR-19)
     - The level bits would be shared, so one context applying a new
       sequence's level would change the merge list of another.
     - low
     - The level bits are per context, as built from the first ECO RTL
       (this document's DR-19). The finding's estimate that the ECO fits
       the limit only at one context assumed the old spares: at r24's
       figures (32 cells added per context with per-context clusters) four
       contexts would add about 130 cells. That is an estimate; no
       four-context layout was built.
     - ``eco_levels``; a two-sequence case needs two contexts and is not
       run at the built one

Findings of release 1.1
-----------------------

The items that release 1.0 left open were read again before the base was
rebuilt in run r26. Each finding below was found in the paths, the logs or
the checks of r24 to r26, and each fix is in the base and the ECO built on
it.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - Placed with ideal clocks, the worst paths of r24 ran from the motion
       store's ``edge_index`` through a 6-bit add and compare on every write
       lane into store bank 0's write-data select (-64.0 ps, 57 ends) and
       into the room register (-60.8 ps).
     - medium
     - The walk's place is kept as four registers (distances to the edge's
       end and to the corner, row and column reached) that load with the
       head's view and step by four; ``edge_index`` is gone. They load as
       if nothing were written while the head is not active, which relies
       on the context never allocating a valid entry's slot.
     - r26: neither path among the placed leaders; loop link proved by a
       map with that contract as an assume line, asserted in the RTL; bench
       12/12 in both simulators
   * - DR-36
     - The floorplan stage's own setup repair times the netlist without
       wires. On r26's netlist it resized 21,590 cells and, with only the
       kept point's mark moved ahead of it, swung the placed setup from
       -35.7 to -157.5 ps (TNS -58.0 ns).
     - medium
     - The floorplan stage only removes buffers (``REMOVE_ABC_BUFFERS``);
       synthesis has already sized the netlist for its layout estimate.
     - r26: placed -62.5 ps, TNS -0.48 ns over 23 ends; routed setup +21.0
       ps in the flow
   * - DR-37
     - The kept point was marked dont_touch after the floorplan's repair,
       which swapped it to ``AND2x4_ASAP7_75t_L`` in one build; the check
       accepted any AND2.
     - medium
     - Marked at the start of the floorplan stage; ``check-kept-points``
       requires the cell that ``orford_keep_gate`` places.
     - check-kept-points, seen failing on that build
   * - DR-38
     - The east region keeps every other cell out (a suggested region too,
       in this placer), so 2,232 of its 2,400 um2 stood empty.
     - low
     - A strip 2.8 um wide on the region's west side, where its six
       registers gather, 40 um from the east edge as before.
     - r26: band outside the region 51.7% used (r24 54.6%), mo_ready paths
       within the budget
   * - DR-39
     - The kept modules' flat names held a slash, which the hand-off SPEF
       wrote under ``*DIVIDER /``; a timer at the top split 12,084 names and
       lost their parasitics.
     - high
     - Synthesis writes one flat module whose kept modules' names begin
       with their path and a dot; the hand-off SPEF is extracted as
       sign-off extracts it, and ``make handoff`` reads the views as
       integration does.
     - ``make handoff`` (reading per revision and corner), seen failing on
       release 1.0's views
   * - DR-40
     - ``make signoff`` ran the two sign-off runs side by side at ``-j 7``,
       which went past the machine's 47 GiB and had the ECO's run killed;
       its verdict line then read as a failed own check.
     - high
     - The sign-off runs go one after the other, each part under GNU time
       and a wall limit, with the machine's memory logged; each verdict line
       gives the own checks and the sign-off run apart.
     - the release target's control tests (stand-in commands); r26
   * - DR-41
     - The ECO's rules rested on r24's placement: spares in a cluster at the
       centre of all queue head bits fed the taps, the region end's
       inverters and the merge level's load. On r26's base the tapped bits,
       the stage-2 registers and the pipeline lay 60 to 135 um apart, so
       the ECO missed setup by 68 to 113 ps and left a head item bit with
       a 336 ps slew, over the 320 ps limit (sign-off's electrical check).
     - high
     - The queue cluster lies halfway between the tapped bits and the
       stage-2 registers; taps, the region end's inverters and select and
       the merge level's item buffers are new cells beside their registers;
       new registers sit beside their clock siblings.
     - r26: 64 cells added, none moved, 84 spares, clock tree unchanged,
       setup +5.8 ps at the ECO script's timing; the ECO's electrical check
       passed on the second sign-off run
