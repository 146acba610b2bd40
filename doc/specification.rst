Orford specification
====================

Orford is the merge and AMVP candidate list engine of an 8K VVC decoder SoC.
It receives CU syntax from the parser, derives the final motion of every inter
CU as ITU-T H.266 (Versatile video coding), clause 8.5.2, specifies it, and
sends that motion to the reference prefetcher. It is one flat block in ASAP7,
timed at 1.18 GHz (clk period 0.847 ns) at SS, 0.63 V and 100 C. The plan was
about 80,000 cells and 40 SRAM macros at four contexts. The first synthesis
gave 276,366 cells at four contexts and 120,116 at two. One sign-off run fits
about 110,000 synthesized cells on the build machine, so the design is built
at one context, below the planned range, with 71,305 cells and 22 macros.

The engine runs ``NUM_CONTEXTS`` CTU-row contexts (default 1, legal 1 to 4).
Context k decodes CTU rows k, k + N, k + 2N and so on of each picture, where N
is ``NUM_CONTEXTS``, so that neighbouring rows proceed in wavefront order. Each
context owns a pipeline, a history table, a CTU motion store and a collocated
window, which is why the context count sets the size of the design. A context
accepts one 8x4 or 4x8 CU every two cycles. Four contexts therefore sustain two
CUs per cycle, two contexts one and one context a half. With one context, the
context decodes every CTU row in turn and waits on its own previous row.

Ports, beat formats, the configuration state and the arbitration outcomes are
specified in the Orford interface document.

Function
--------

Supported coding tools
~~~~~~~~~~~~~~~~~~~~~~

The engine implements these parts of ITU-T H.266, clause 8.5.2:

* regular merge and skip (clause 8.5.2.2): spatial candidates B1, A1, B0, A0
  and B2 with the pruning pairs of clause 8.5.2.3, the temporal candidate
  (bottom-right, then centre), history candidates (clause 8.5.2.6), the
  pairwise average (clause 8.5.2.4) and zero candidates, up to
  ``max_num_merge_cand`` entries
* the bi-to-uni conversion of merge motion for 8x4 and 4x8 CUs, which keeps L0
  and sets ``bcw_idx`` to 0
* AMVP with the spatial candidates A0, A1 and B0, B1, B2 without scaling, the
  temporal candidate, history candidates and zero fill, AMVR rounding of the
  predictors (quarter, half, integer and four-sample) and the MVD add modulo
  2^18
* temporal scaling of collocated motion vectors by POC distance (clauses
  8.5.2.11 and 8.5.2.12), with the long-term rules
* the five-entry history table per context and its update

The parser resolves symmetric MVD and ``mvd_l1_zero_flag`` into explicit
reference indices and MVDs before the engine sees them.

Not supported
~~~~~~~~~~~~~

MMVD, CIIP, GPM, affine motion, SbTMVP and IBC are not implemented. A stream
that uses them cannot be decoded with this engine. The block also assumes:

* a CTU size of 128x128 luma samples
* one tile per picture
* raster-scan slices that contain whole CTUs
* CUs from 8x4 and 4x8 up to 128x128 (width and height 4 to 128, area at least
  32 samples), all inside the picture
* a picture width of at most 7,680 luma samples and at most 2,048 CTUs per
  picture
* at most 15 reference indices per list
* the minimum parallel merge level in the base revision (the ECO revision
  honours the signalled level)
* ``sps_entropy_coding_sync_enabled_flag`` equal to 0, because with
  entropy coding synchronization ITU-T H.266 makes the CTU above and to the right
  unavailable, while the engine reads B0 there
* ``sps_dmvr_enabled_flag`` equal to 0, because ITU-T H.266 keeps the
  DMVR-refined vectors for the collocated motion of later pictures, while the
  engine writes its own final motion into the temporal field

Availability
~~~~~~~~~~~~

A spatial neighbour is available when all of these hold:

* it lies inside the picture, with the picture size taken in 8-sample units
  (``pic_width8``, ``pic_height8``), so that a partial last CTU row or column is
  exact
* it lies in the current slice, which means that its CTU address is at least
  the slice's ``first_ctu_addr``
* it is already decoded (decoding order, the order of the coding tree, inside
  the CTU, CTU raster order in the picture)
* its record is inter (``inter_dir`` not 0)

The first three terms depend only on positions. They are computed and
registered in stage 2. The loop only ANDs them with the record's
``inter_dir``. The store's contents never decide availability, because a
position that the current CTU has not written yet still holds a record of an
earlier CTU.

Merge estimation regions, ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision divides each CTU into square merge estimation regions whose
side is the parallel merge level, 2^(``merge_level`` + 2) luma samples, and
drops every spatial merge neighbour that lies in the CU's own region (ITU-T
H.266, clause 8.5.2.3). A neighbour at (xN, yN) of the CU at (xCb, yCb) is in
the region when xN >> L equals xCb >> L and yN >> L equals yCb >> L, where L
is log2 of the level. The CU's position is that of its top-left sample, so a
CU larger than a region, or one that reaches across a region edge, tests its
neighbours against the region of that sample.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``merge_level``
     - Region
     - Effect
   * - 0
     - 4x4
     - none, since no neighbour shares the unit of a CU's top-left sample
       (the base revision's behaviour)
   * - 1, 2, 3, 4
     - 8x8 to 64x64
     - neighbours of the same region are dropped
   * - 5
     - 128x128
     - every neighbour inside the CTU is dropped
   * - 6, 7
     - reserved
     - taken as 5

The standard allows the level up to the CTU size, so 6 and 7 never occur in a
conforming stream. A region never crosses a CTU edge, so neighbours in the CTU
to the left and in the row above are never dropped. The line buffer, the corner
register and the column register therefore serve the ECO revision unchanged.

The rule applies to merge CUs only. AMVP and intra CUs keep the base
availability, because clause 8.5.2.3 is the derivation of spatial merging
candidates and the AMVP derivation has no such rule. The term depends only on
the CU's position, size and kind and on the context's level, so stage 2 forms
it and ANDs it into the position availability before that is registered. A
dropped neighbour is therefore neither read nor waited for. Pruning and the
B2 condition see the dropped neighbours as unavailable, as the clause
requires.

The bottom-right collocated position is used only when it lies in the same CTU
row and inside the picture, again in 8-sample units. Otherwise the centre
position is used. CUs of 32 samples (8x4 and 4x8) have no temporal candidate.

Candidate compares
~~~~~~~~~~~~~~~~~~

Two candidates have the same motion when bits [81:0] of their records are
equal. These bits hold both MVs, both reference indices and ``inter_dir``. The
fields ``bcw_idx``, ``hpel_if``, ``lt_l0`` and ``lt_l1`` are left out of the
pruning compares and of the history update. The compare is exact because each
record carries zero in the MV and reference index fields of a list that
``inter_dir`` does not use, and an intra or unwritten record is all zero.
Selection and storage always use the full 88-bit record.

History table
~~~~~~~~~~~~~

Each context keeps five history entries. The table is emptied at the
first CTU of every CTU row and of every slice, so no history passes between
contexts. In the base revision every inter CU updates the table after its
final motion, with the compare above.

In the ECO revision only an inter CU that ends a merge estimation region
updates the table. That holds when (xCb + cbWidth) >> L is greater than
xCb >> L and (yCb + cbHeight) >> L is greater than yCb >> L (ITU-T H.266,
clause 8.5.2.1, which invokes the update of clause 8.5.2.16 only then). The
rule applies to merge and AMVP CUs alike. A CU that reaches across a region
edge without ending on it, such as the middle part of a ternary split, counts
as ending its region. Where the picture's right or bottom edge cuts a region,
no CU of that region reaches its far edge, so none of them updates the table.
At level 0 every CU ends its region.

Stage 2 registers this term with the CU (``s_ends_region``), and it travels
beside the CU's information to L2 (``l2_ends_region``). The history update of
CU n is made when CU n+1 enters the loop, and CU n's term is then still in L2,
so the loop only ANDs the term with the record's ``inter_dir`` test, at the
kept point of section Kept points. The pending-neighbour test, which uses the
same ``inter_dir`` test of CU n's record, is left as it is.

The level is loaded from the slice packet when the context applies it. Every
older CU has left the context by then, and the table is emptied at the first
CTU of the new slice, so a level change between slices needs no further rule.
Each context keeps its own level, so contexts in different slices, pictures or
sequences decode with their own levels at the same time.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module
     - Job
   * - intake
     - ``orford_intake``
     - input register, slot split, one queue of CU and configuration items
       per context
   * - context (one per row context)
     - ``orford_context``
     - configuration apply, neighbour and collocated fetch, temporal scaling,
       merge and AMVP assembly, history table, write-back, CTU descriptors for
       the temporal writer
   * - line buffer
     - ``orford_line_buffer``
     - eight banks of above-row records shared by all contexts, with read
       slots that rotate over the contexts
   * - collocated loader
     - ``orford_col_loader``
     - AXI read bursts into the collocated windows, record unpacking
   * - temporal writer
     - ``orford_tmv_writer``
     - reads each finished CTU's 8x8 records from its store and writes them
       over AXI
   * - AXI master
     - ``orford_axi_master``
     - the AXI4 channels in the ``axi_clk`` domain, behind asynchronous FIFOs
   * - motion out
     - ``orford_motion_out``
     - packs up to two motion items per beat from the contexts, round-robin
   * - wrappers
     - ``orford_sram_256x128``, ``orford_sram_lb_bank``,
       ``orford_clock_gate``, ``orford_sync``, ``orford_reset_sync``,
       ``orford_async_fifo``
     - SRAM macros, clock gates and synchronizers, and the clock-domain
       FIFO built from them. Only the wrappers name kit cells or macros.

Context pipeline
----------------

Stages
~~~~~~

A CU passes the registers below, one cycle each when nothing holds it. The
cycle count starts with the edge that takes the ``cu_data`` beat.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Cycle
     - Register
     - Work
   * - 1
     - intake input
     - The beat is taken and split into its items.
   * - 2
     - context queue
     - Each item is pushed into the queue of its context, whose head item
       has a register of its own. A configuration item is applied from the
       head of the queue, and the POC differences of a list item one cycle
       later.
   * - 3
     - stage 2
     - The CU is taken from the head of the queue. On the way in, its
       neighbour positions, position availability, the CU-table entries that
       cover each neighbour, the read banks and addresses and the collocated
       indices are decoded against the CTU state and table that stage 2 will
       see. In stage 2 the entries found are checked against the table's valid
       and written flags, followed by the start interlock, window counts,
       line-buffer grant and the store and window read requests.
   * - 4
     - f
     - Read requests taken by the macros.
   * - 5
     - g
     - Read data in the wrapper registers.
   * - 6, 7, 8
     - t1, t2, t3
     - Read data, kept records, corner and column registers merged into the
       CU's five neighbour slots in t1. Temporal scaling in three steps: the
       collocated record, its list and the reciprocal of td into t1,
       distScaleFactor into t2, and each MV scaled, rounded and clipped into
       t3. Neighbours that were pending on a recent CU are resolved from the
       six newest final records while the CU waits in t3. A CU without a
       temporal candidate skips t1 and t2 where they are empty ahead of it.
   * - 9
     - loop L1
     - Forwarding of the previous CU's record, history update, pruning
       compares, merge list and AMVP predictor select.
   * - 10
     - loop L2, final motion
     - Pairwise average, zero candidate, MVD add and bi-to-uni, ending in the
       final motion register. This register is also the context's output
       and holds its item while ``out_ready`` is low.
   * - 11
     - ``mo_data``
     - Packed by the motion-out arbiter.

The reciprocal of td is not formed in the pipeline. Each record waits one
cycle in a register at the window's write port with the td of its list 0 and
list 1 references from the slot's header, and both reciprocals are looked up
there. They are stored in bits [111:82] beside the record (list 0 in
[96:82], list 1 in [111:97]), and the record counts as received once it is in
the bank. The t1 step then only picks a stored reciprocal.

Stage 2 reads each store bank and each window bank at most once a cycle, in
read rounds. A CU whose reads meet on one bank stays up to three rounds in
stage 2. An 8x4 or 4x8 CU never needs more than two, which is why a context
can take a CU every two cycles (see the bank table below). A read has no side
effect, so the first round does not wait for every condition. Its store reads
are made once the CU table and the room downstream let the CU go, also while
the interlock, the window or the line buffer still hold it. A CU held for four
cycles in this way skips a cycle, in which it cannot go, so that store writes
get their banks. Line-buffer reads are asked for in every cycle of the first
round, and the CU goes in a cycle in which both are granted. A queued
line-buffer write that a read kept out of its bank takes that bank in the next
cycle. Stage 2 keeps at most three CUs between itself and the loop.

Syntax-to-motion latency
~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted as in the stage table, with the edge that takes the beat as
cycle 1. A CU whose reads take one round in stage 2 is in the ``mo_data``
register in cycle 11 when it has a temporal candidate. A CU without one skips
the scaling stages that are empty ahead of it. It goes from g straight to t3
when t1 and t2 are empty, and from t1 to t3 when t2 is empty, so it is in
``mo_data`` in cycle 9, 10 or 11.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - CU, one read round
     - t1 and t2 empty
     - a CU in t2 only
     - a CU in t1
   * - with a temporal candidate
     - 11
     - 11
     - 11
   * - without one
     - 9
     - 10
     - 11

Each further read round adds a cycle, so a CU without contention is in
``mo_data`` by cycle 13, one under the limit of 14, at every ``NUM_CONTEXTS``.
Holds in stage 2, stalls from ``out_ready`` and the wait behind an earlier item
of the same context come on top.

Above one context a line-buffer read that meets another context's read of the
same bank waits for the read slot of its own context (section Line buffer),
which comes round within ``NUM_CONTEXTS`` - 1 cycles. With that contention the
bound is 14, 15 and 16 cycles at two, three and four contexts.

Row 0 of a later picture waits only until the previous picture's last row has
written back the CTUs that it needs (section Start interlock). Once that row
has, the interlock adds no cycle. At one context a CU therefore takes as many
cycles as a CU of the same kind at the same place in the first picture after a
reset. Above one context the line-buffer wait depends on the cycle in which the
CU reaches stage 2, so the same CU can take up to ``NUM_CONTEXTS`` - 1 cycles
more in one picture than in another.

The loop
~~~~~~~~

The loop runs from one CU's final motion register to the next CU's, and it
takes two cycles. It holds:

* forwarding of CU n's record into CU n+1's neighbour candidates and history
  table
* the masked equality compares of pruning and of the history update
* list compaction and merge-index select
* AMVP select with AMVR rounding and the MVD add
* the stall from ``out_ready``, which follows ``mo_ready`` and holds L2 and
  the output item while ``mo_data`` is full (see Stall timing below)

Only CU n's record is on the loop. Position availability, the AMVP
same-picture compares and the temporal candidate arrive registered in t3.

CU table and forwarding
~~~~~~~~~~~~~~~~~~~~~~~

A CU that leaves stage 2 takes an entry of the CU table, which holds its
position and size until its records are written. The table has eight entries
at one and two contexts and sixteen above two contexts (section Write-back).
Stage 2 compares each store neighbour with the table:

* a neighbour that lies in no table entry is read from the store
* a neighbour in one of the six newest entries is marked pending and takes
  that CU's final record, either in t3 from the six newest final records or,
  for CU n itself, on the loop
* a neighbour in an older entry is read once that CU's right column and
  bottom row are written, and stage 2 holds until then. Above two contexts
  it takes the record that the store keeps for that entry instead, in stage
  g, and stage 2 neither reads it nor holds.

An older entry has always finished its loop, because at most four CUs lie
between stage 2 and the end of the loop, three in flight and one in L2.

Pending neighbours cover the case that the store read cannot. For example,
8x4 CUs at (0,0), (0,4), (8,0), (8,4), (0,8), (0,12) and (8,8) in samples make
the seventh CU read B1 from the fourth, three CUs earlier, before the fourth
has been written.

Write-back
~~~~~~~~~~

The CU table writes back in decoding order, from its oldest entry once that
CU has its final motion. A CU writes its right column from the top, then its
bottom row from the right, four units a cycle, and consecutive units of a
column or row always fall in four different banks. It then writes the top-left
unit of each 8x8 block inside it, two a cycle, for the temporal field. When
the oldest entry is a CU of two units, the next CU of two units can write in
the same cycle on the two lanes left free, where their banks allow it. Other
units are never read, so they are not written. Neighbour reads have the banks
first, then the temporal writer's reads, then the write-back.

At one and two contexts the write-back takes each CU's record from the six
newest final records, so the loop starts a CU only while fewer than six
finished CUs wait to be written back. Above two contexts the store keeps the
final record of each entry itself, loaded from the newest record one cycle
after the loop's write, and the loop never waits for the write-back. The
table's sixteen entries then bound how far the write-back can fall behind.

That size follows from the temporal writer. Above two contexts it reads a
context's quarter at the pace of the W channel, 64 records in 41 beats at
0.68 beats a ``clk`` cycle, so for about 60 cycles it takes banks 0 and 2 of
that store in about half the cycles each. Neighbour reads, which come first,
use each of these banks in 0.29 of the cycles at the small-CU rate (1.15 reads
of banks 0 and 2 a CU, counted on the four-context rate run), and the
write-back needs one unit of bank 0 or 2 for each CU of two units, 0.25 a bank
and cycle. During the burst the two banks are therefore over-subscribed by
about 7%, and between bursts they are about half free, which is when the
write-back catches up. On the four-context rate run up to 12 finished CUs
wait and up to 15 entries are in use. The deeper table costs about 2,300
flops a context: eight more entries, the kept records and the entry numbers
that travel with a CU from stage 2 to stage g.

The walk's place on the edge is held as the oldest entry's distance to the end
of the edge and to the corner (its edge length and its height less the units
written, signed) and as the row and column that it has reached. These four
registers load with the entry's geometry and step by four with each group, so
a lane's enable, bank and address come from compares and sums with the lane
number alone. A count of the units written, with its sums on every lane, made
the write-data select of store bank 0 and the room register the two slowest
paths of the placed block (run r24). An entry that has not finished its loop
has written nothing, because the context never allocates a valid entry's slot,
and the registers load on that assumption, which the motion store asserts.

A CU whose bottom edge is the CTU's bottom edge also writes its bottom row into
the line buffer, one record a cycle. The CU leaves the table when its writes are
done. The last CU of a CTU also waits until its line-buffer writes have left
the line buffer's write queue. The CU that hands a CTU's descriptor to the
writer (section End of a CTU) waits until the writer has taken the previous
CTU's descriptor.

End of a CTU
~~~~~~~~~~~~

A CTU ends with its last CU in decoding order, which is the CU that covers the
CTU's last 4x4 unit inside the picture. For the CTU in column c and row r that
unit is at x4 = min(32, 2 pic_width8 - 32c) - 1 and y4 = min(32, 2 pic_height8 -
32r) - 1, so a CTU cut by the picture's right or bottom edge ends without
waiting for the next CTU. When that CU leaves the CU table, the CTU counts as
written back for the start interlock. At one context its descriptor (slot
address and reference table) goes to the temporal writer then. Above one context
the descriptor goes as soon as the CTU's first quarter is complete (section
Temporal field).

Wavefront
---------

Start interlock
~~~~~~~~~~~~~~~

A row reads the line-buffer entries that the row above wrote and then writes
its own bottom row over them. So a context starts CTU c of row r only when row
r-1 has written back CTU c. The CU at the top-right corner of CTU c (y4 = 0,
reaching the CTU's right edge inside the picture) also reads B0 from column 0
of CTU c+1, and it waits until row r-1 has written back CTU min(c+1, W-1),
where W is the picture width in CTUs (``ceil(pic_width8 / 16)``). The min()
keeps a picture one CTU wide from deadlocking. A picture always starts at
context 0. Each context counts the CTUs that the context of the row above has
written back.

Row 0 of a picture reads nothing above it, but it waits until the last row of
the previous picture has written back CTU c, counted in that picture's width.
That row is treated as the row above row 0 only for this interlock and for the
parser's ordering rule. Its records are never used as neighbours, because they
lie in another picture. Without the wait, row 0 of the next picture could
write its bottom records into the shared line buffer while the last row of the
previous picture still has to read them. The first picture after a core reset
does not wait.

Only the write-backs of the previous picture's last row count toward this wait,
each once, and those of an older or a newer picture never do. Context 0 keeps a
count of the last-row write-backs of each context and waits on that of context
(H-1) mod ``NUM_CONTEXTS``, where H is the previous picture's height in CTUs.
A context writes back its rows in picture order, so the count covers a CTU of
the previous picture only once the last rows of older pictures on that context
have finished. Write-backs that arrive before row 0 starts are counted.

Parser rule
~~~~~~~~~~~

The parser may interleave the items of different contexts freely, but it sends
the items of row r for CTU c only after all items of row r-1 for CTU
min(c+1, W-1) (Orford interface, section Ordering rules). That covers every
wait of the start interlock. The intake blocks only on a full queue. Without
the rule, items of a waiting context could fill its queue, stall the intake
and block the context that it waits on.

Configuration
-------------

Configuration packets travel through each context's queue, like CUs, and
arrive ahead of the context's first CU in a new slice or picture. A context
applies a packet only when it is empty, which means that all older CUs have
left the CU table and the writer has sent the header of the context's last
finished CTU. Older CUs therefore finish with the old settings, at the cost of
a short drain at every slice start. The context reduces each list entry to its
16-bit POC, its long-term flag and ``diff8``, the POC difference clipped to 8
bits. A list part uses the ``slice_poc`` already in force, so the slice packet
must come first.

The descriptor of a CTU (its slot address in the current field and the slice's
288-bit reference table) is formed from the configuration in force while the CTU
is written back. That configuration cannot change before the writer has sent the
slot's header, and the writer keeps the slot address for the quarter bursts. A
packet for the next slice or picture therefore never redirects a CTU's bursts or
changes its header. The collocated loader takes its field base from the
requesting context's copy at the time of the request.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 26 10 44

   * - Array
     - Macro
     - Count, N contexts
     - Organization
   * - CTU motion store
     - ``fakeram_256x128``
     - 4N
     - four banks per context, one record per 4x4 unit of the current CTU
       (1,024 units, 256 per bank), record in bits [87:0]
   * - line buffer
     - ``fakeram_256x64`` and ``fakeram7_256x32``
     - 8 of each
     - eight shared banks of 96 bits, 240 entries each, 1,920 records for a
       7,680-sample width
   * - collocated window
     - ``fakeram_256x128``
     - 2N
     - two banks per context, each one CTU's 256 8x8 records of 82 bits in
       z-scan order, for CTUs c and c+1, with the reciprocals of the
       record's two td values in bits [111:82]

Each macro sits behind a wrapper that registers the read data and marks it
valid. A fakeram output is unknown in the cycle after a cycle without chip
enable, and registering the data also takes the macro's output delay off the
following logic. Read data is usable two edges after the request.

CTU motion store
~~~~~~~~~~~~~~~~

The store of a context holds the 32x32 4x4 units of its current CTU. The unit
at (x4, y4) is in bank (x4 - y4) mod 4 at address {y4[4:0], x4[4:2]}. The left
neighbours of a CU in column 0 are the previous CTU's column 31, which is still
in the store. Because 32 is a multiple of 4, column -1 and column 31 fall in
the same bank, and the map needs no special case at the CTU edge.

An 8x4 or 4x8 CU reads at most five neighbours (A1, B1, B0, A0, B2) and writes
two units. With d = (x4 - y4) mod 4 of the CU, these seven accesses fall on
the banks below.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - CU
     - bank d
     - bank d+1
     - bank d+2
     - bank d+3
   * - 8x4
     - B2, write (x4, y4)
     - write (x4+1, y4)
     - B1, A0
     - A1, B0
   * - 4x8
     - B2, write (x4, y4)
     - B1, A0
     - A1, B0
     - write (x4, y4+1)

No bank carries more than two of a CU's accesses, at any position in the CTU,
so the four single-port banks serve a CU every two cycles. Neighbours that are
unavailable or forwarded are not read, and the write-back uses a bank only in
a cycle in which no read wants it. The earlier map {y4[0], x4[0]}
puts B1, A0 and B2 of an 8x4 CU at even x4 into one bank, for example all
three into bank 3 for the CU at x4 = 16, y4 = 8, and would have needed three
cycles per CU.

The temporal field takes the record of the top-left 4x4 unit of each 8x8 unit.
Those units have even x4 and y4, so they lie in banks 0 and 2 only. At the
small-CU rate the temporal writer reads 128 entries of each of these banks per
CTU of 512 CUs, a quarter of a read per CU. With the seven accesses of the table
spread evenly, banks 0 and 2 would then be fully used. The margin comes from
neighbours that are forwarded or unavailable and so are not read, and a
write-back that falls behind is absorbed by the CU table, whose size above two
contexts is derived in section Write-back. The top-left units of 8x8 units 2i
and 2i+1 in z-scan order lie at one address of banks 0 and 2, so above two
contexts the writer reads both in one cycle when both banks are free.

Line buffer
~~~~~~~~~~~

The line buffer holds the bottom row of the CTU row above, one record per 4x4
column of the picture. Column X4 (0 to 1,919) is in bank X4 mod 8 at address
X4 / 8. Each bank is a ``fakeram_256x64`` for bits [63:0] beside a
``fakeram7_256x32`` for bits [95:64]. Above-row neighbours of a CU with y4 = 0
come from it. A CU whose bottom edge is the CTU's bottom edge writes its bottom
row into it, one record a cycle through a short write queue. Between contexts
the start interlock keeps a read from meeting the write of the same entry,
because a row reads the entries of CTU c only after the row above has written
back CTU c, and column 0 of CTU c+1 only after it has written back CTU c+1.
Within a context only B2 can find its entry already rewritten by the current
row, and the corner register below covers that case. A read slot rotates over
the contexts one cycle each. The reads of the slot's context take their banks
first, and the reads of the other contexts follow in turn, each granted if no
earlier read has taken its bank. The two reads of a context (B0 and B1) are
neighbouring columns, so they never meet in a bank. Stage 2 asks for its reads
from registers in every cycle that a CU waits there, because a read has no side
effect, and the CU leaves in a cycle where both are granted. A queued write
takes a bank that no read uses in that cycle, lower context first. A write that
a read kept out of its bank takes that bank in the next cycle ahead of any read,
so reads never starve the writes that the interlock waits on.

Above-left registers
~~~~~~~~~~~~~~~~~~~~

B2 of a CU with y4 = 0 lies in the row above the CTU. Its line-buffer entry may
already hold the current row's bottom record, because a CU of the current CTU
that reaches the CTU's bottom edge can write it first. A 64x128 CU at the left
of a CTU, for example, rewrites entry 15 of the CTU before the right CU reads
B2 there. So each CU with y4 = 0, intra CUs included, reads B1, and the
context keeps that record in a corner register. The next CU with y4 = 0 takes
its B2 from the register instead of the line buffer. At x4 = 0 of a CTU the
register holds the B1 record of the previous CTU's CU that covers unit
(31, 0).

B2 of a CU with x4 = 0 and y4 > 0 is unit (31, y4-1) of the previous CTU, which
is still in the store unless the current CTU has already written its unit
(31, y4-1). In that case the CU takes B2 from a column register, which holds
the A1 record of the previous CU with x4 = 0, and stage 2 waits until that CU
has reached the loop.

Collocated window
~~~~~~~~~~~~~~~~~

Each context has two window banks. One holds CTU c of the collocated picture,
the other CTU c+1, which the bottom-right position of a CU at the CTU's right
edge needs. Only the first 8x8 column of CTU c+1 is ever read, at z-scan
indices up to 170.

The loader fills a bank with the slot's header table first, then the records in
z-scan order, indices 0 to 255. Each bank counts the records that have been
written into it, one cycle after the loader hands them over, and the count
restarts with every header. Stage 2 waits until the
header of the bank's latest request has arrived and the count is above the
index of the CU's collocated record.

When a context starts a CTU it requests the CTU itself, unless it was
prefetched, and its next CTU. That is CTU c+1 of the same row, or CTU 0 of
the context's next row when c is the last CTU of the row and that row is in the
picture. Nothing past a row's end or the picture's last row is requested. Any
configuration item cancels the prefetch, so the first CTU after a new slice or
picture is requested at its start with the new field base, and stage 2
waits on the count as usual. The two banks alternate from CTU to CTU. A
request for a bank waits until no CU of the earlier CTU that reads that bank is
still in flight. No window is loaded while ``tmvp_enable`` is 0.

After an AXI reset alone the loader resumes each unfinished slot read at its
first burst that had not been delivered. Records of a partly delivered quarter
are read again and skipped, so the window receives each header and record
once.

Temporal field and AXI traffic
------------------------------

Temporal field
~~~~~~~~~~~~~~

Each picture has a temporal field in AXI memory, one 4 KiB slot per CTU at
``field_base + (ctu_row * width_in_ctus + ctu_col) * 4096``. A slot holds a
3-beat header and four quarter bursts of 41 beats, 167 beats in all. The
header is the writing slice's table of ``{lt, diff8}`` for each reference index
of each list, because clause 8.5.2.12 of ITU-T H.266 takes the collocated
block's reference list and long-term marking from its own slice. The records
are the 82-bit temporal records of the CTU's 256 8x8 units in z-scan order.
The exact layout is in the Orford interface document.

The temporal writer reads a CTU's 8x8 records from banks 0 and 2 of its store in
z-scan order, one quarter burst at a time, round-robin between contexts. The
context counts the reads that it has served, and a write of the next CTU to an
8x8 top-left entry that has not been read yet waits. Two quarters are read at a
time, one into the packer and the next into a queue of 24 records. Above one
context each store gets its own read index, so both are read in every cycle.

At one context the writer takes a CTU when its last CU leaves the CU table.
Above one context it takes a CTU once the first quarter (8x8 units 0 to 63 in
z-scan order) is complete, and it starts each later quarter once that one is
complete, so a slot is written while its CTU is written back. A quarter is
complete when the CU that covers its bottom-right 4x4 unit leaves the CU table.
No CU later in decoding order covers a unit above and left of a unit that an
earlier CU covers, so every unit of the quarter has been written by then. A
quarter whose bottom-right unit lies outside the picture completes when the CTU
ends. The CTU's own writes do not wait on the reads of its slot, because the
writer reads a quarter only after the last write into it.

AXI orders no read after a write until the write's response has arrived. The
writer therefore holds the slot address of each CTU that it has claimed until
the response of the slot's last quarter burst, which is the slot's last burst
and, since responses return in order, answers the whole slot. Each context
has two such entries, and its next CTU is claimed only when one of them is
free. The collocated loader issues no burst of a slot that the writer holds.
A context reads only slots that it wrote itself in an earlier picture of the
same size, and it applies a new picture's configuration only after the writer
has claimed all its descriptors, so a slot is always claimed before it is
read.

AXI bandwidth
~~~~~~~~~~~~~

Each CTU of each context costs one slot read (167 beats on R, when
``tmvp_enable`` is 1) and one slot write (167 beats on W). The read and write
channels are independent, so each carries that load alone.

At the small-CU rate a context takes a CU every two cycles. A CTU of 8x4 or 4x8
CUs holds 16,384 / 32 = 512 CUs, so a context finishes a CTU every 1,024 cycles,
which is 868 ns at 1.18 GHz. Four contexts then need 4 x 167 = 668 beats per
868 ns on each channel. At 800 MHz a channel moves 694 beats in that time, so
the small-CU rate needs 96% of each channel's 800 M beats/s. These CUs have no
temporal candidate, so the reads need not arrive in time. The writes must keep
pace, or the next CTU's write-back waits on the writer. Contexts that are fed
evenly finish their CTUs within a few cycles of each other, because each row
starts two CTUs behind the row above. Writing each quarter as soon as it is
complete (section Temporal field) spreads the four slots over the time in which
the CTUs are written back. Slots written one after the other at the end of the
CTUs would hold the last context for about three slots.

Larger CUs finish a CTU in as little as 512 cycles, which would need nearly
twice each channel's capacity. The engine is then AXI-bound. Four contexts'
668 beats take 668 / 0.8 = 835 ns per channel, which is one CTU per context
about every 985 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Workload
     - CTU per context every
     - Bandwidth assumed on R and on W
   * - 8x4 and 4x8 CUs, four contexts
     - 1,024 cycles (868 ns)
     - 668 beats per 868 ns, 96% of 800 M beats/s
   * - larger CUs, four contexts
     - about 985 cycles (835 ns), AXI-bound
     - 100% of 800 M beats/s
   * - 8x4 and 4x8 CUs, two contexts
     - 1,024 cycles (868 ns)
     - 334 beats per 868 ns, 48% of 800 M beats/s
   * - larger CUs, two contexts
     - as fast as 512 cycles, not AXI-bound
     - 334 beats per 434 ns, 96% of 800 M beats/s
   * - 8x4 and 4x8 CUs, one context (built)
     - 1,024 cycles (868 ns)
     - 167 beats per 868 ns, 24% of 800 M beats/s
   * - larger CUs, one context (built)
     - as fast as 512 cycles, not AXI-bound
     - 167 beats per 434 ns, 48% of 800 M beats/s

The throughput run uses an AXI model without wait states. A fabric that gives
less bandwidth lowers the rate in proportion.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.847 ns
     - intake, contexts, line buffer, loader, writer, motion out, core side
       of the AXI FIFOs
   * - ``axi_clk``
     - 1.25 ns
     - AXI channel logic and the AXI side of the FIFOs

The clocks are asynchronous. Data crosses between them only in
``orford_async_fifo``, one for each AXI channel, with Gray-coded pointers
passed through two-flop ``orford_sync`` synchronizers. A reset crosses only
into the FIFO halves of the other clock, as data into the first flop of each
half's ``orford_reset_sync``, so that its assertion and its release both take
effect at an edge of that clock. In scan shift both clocks run at 10 ns.

The function holds at any ratio of the two clocks, because the crossings
depend on no ratio. Each throughput figure in nanoseconds assumes the rated
periods of the table. A slower ``axi_clk`` lowers the fabric bandwidth that
the section AXI bandwidth derives, and the throughput that depends on it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - FIFO
     - Direction
     - Entries
     - Contents
   * - AR
     - core to AXI
     - 4
     - address and length
   * - AW
     - core to AXI
     - 4
     - address and length
   * - W
     - core to AXI
     - 8
     - data and strobes
   * - R
     - AXI to core
     - 8
     - data, response and last
   * - B
     - AXI to core
     - 4
     - response

The AXI side keeps at most 16 reads and 16 writes outstanding, and at most two
write bursts whose address has been sent but whose data is not complete.

Resets
------

Behaviour
~~~~~~~~~

``core_rst_n`` (clk domain) and ``axi_rst_n`` (axi_clk domain) are active low
and asynchronous at the pins. ``orford_reset_sync`` asserts its output at once
with its own domain's reset and releases it after two edges of its own clock.
The logic uses the synchronized reset synchronously, because ASAP7's scan
flops have no asynchronous reset. The two flops of each reset synchronizer are
the only flops outside the scan chains. Each handshake output (``cu_ready``,
``mo_valid``, the AXI valids and readies) is gated by its domain's
synchronized reset, so it falls in the cycle in which the reset pin asserts.
No port accepts a transfer while the logic behind it is in reset.

Either reset puts both halves of each asynchronous FIFO into reset. Each half
has a reset synchronizer of its own clock, which its own domain's synchronized
reset asserts at once. The other domain's synchronized reset enters that
synchronizer's first flop and asserts the half at the second edge of the
half's clock, or at the third when the first flop resolves late. A half's
active flag, valid and ready therefore change only at an edge of its own
clock while its own reset pin is high, and so do the AXI ports and the core
side's handshakes that follow them. The core side's FIFO state
(``core_live``), from which the ``axi_restart`` pulse is taken, is formed from
registers of ``clk`` alone. On release each half waits, through a two-flop
synchronizer of its own clock, until the other half is out of reset too, and
only then raises its valid or ready.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - core reset alone
     - All contexts, queues and windows are emptied. The AXI domain keeps
       running and finishes the bursts that it has started. Its FIFO halves
       take the reset at the third edge of ``axi_clk`` after ``core_rst_n``
       asserts at the latest, and until then it can still start bursts and
       send write beats that the core had queued. Read data of earlier bursts
       is taken and discarded. The rest of a write burst whose address was
       sent is completed with zero data and zero strobes. The responses of
       earlier writes are taken and dropped. From the next edge no new burst
       starts until the core side of each FIFO is out of reset. The core side
       then opens its AXI ports without an ``axi_restart`` pulse, and the
       loader and the writer start from their reset state. Nothing from before the reset is
       issued again: the first new read burst is the header burst of the
       first slot that the new stream asks for, and the first new write burst
       is the header burst of its first finished CTU.
   * - AXI reset alone
     - The AXI state is dropped. The core side closes its AXI ports when its
       FIFO halves take the reset, at the third edge of ``clk`` after
       ``axi_rst_n`` asserts at the latest, and keeps them closed until both
       FIFO halves are out of reset, then sees one ``axi_restart`` pulse, and
       opens them in the next cycle. The loader issues again each read burst
       that had not completed. Writes that had no response are
       lost. The picture ends there, and decoding restarts at the next IRAP
       picture.
   * - both resets
     - Both domains start from the reset state, whichever reset ends first.
       No ``axi_restart`` pulse is given. A slot read that the core asks for
       while the AXI reset is still asserted is issued once, when the AXI
       side opens.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must be asserted for at least 16 cycles of ``clk`` and 16 cycles of
``axi_clk``, whichever is longer. In the functional mode that is 20 ns, set by
``axi_clk``. In scan shift it is 160 ns. The same lengths hold when both resets
are asserted together, in either order and with any overlap.

The domain whose pin asserts enters reset in the cycle in which the pin
asserts, and the FIFO halves of the other domain enter it two or three edges
of their own clock later. The assertion must last until each domain has
cleared what the reset owns. The worst case, counted in cycles of the clock
concerned, is:

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Event while asserted
     - ``clk``
     - ``axi_clk``
   * - pin edge to the first edge of each clock, unknown phase
     - 1
     - 1
   * - the other domain's FIFO halves take the reset through their reset
       synchronizers, one edge of which may be lost to metastability
     - 2
     - 2
   * - synchronous clear of the registers with a reset
     - 1
     - 1
   * - flush of the SRAM wrappers' read-valid stages, which have no reset
     - 2
     -
   * - AXI side loads its counts of stale reads, stale writes and owed write
       beats with the FIFOs down
     -
     - 1
   * - total
     - 6
     - 5

The second row counts for the domain whose pin does not assert, and the SRAM
flush only for a core reset. A core reset therefore needs 4 cycles of ``clk``
and 5 of ``axi_clk``, and an AXI reset 4 of ``clk`` and 3 of ``axi_clk``.
Sixteen cycles of each clock cover this three times over. The margin also
covers any pipeline in the contexts that is flushed rather than reset, as long
as it is shorter than 12 stages.

After release the FIFO round trip runs before the AXI ports open. The
releasing domain leaves reset two edges after the pin. Each FIFO half leaves
reset two edges of its own clock after that, and it opens when it has seen the
other half out of reset through two more edges of its own clock, plus one for
the unknown phase. After a core reset the AXI side opens within 4 cycles of
``clk`` and 3 of ``axi_clk`` (about 7.1 ns) and the core side within 5 cycles
of ``clk`` and 2 of ``axi_clk`` (about 6.7 ns). ``cu_ready`` rises in the first
cycle after the core's synchronized reset releases, and a beat offered in that
cycle is taken.

When the AXI reset ends after the core reset, the core may already have asked
for a slot, and its read address waits at the core side of the AR FIFO. The
core side opens within 4 cycles of ``axi_clk`` and 2 of ``clk`` after
``axi_rst_n`` rises, and the address enters the FIFO at the next ``clk`` edge.
It reaches the AXI side through the two-flop synchronizer and the FIFO's empty
register in 3 cycles of ``axi_clk``, and one more registers it onto
``axi_arvalid``. Such a read is therefore on AR within 8 cycles of ``axi_clk``
and 3 of ``clk`` (12.5 ns) after ``axi_rst_n`` rises.

After a core reset alone no request waits for the opening. The first slot
request needs a CU, which the ordering rules put behind eight configuration
beats, so it reaches the AR FIFO about 15 cycles of ``clk`` after
``core_rst_n`` rises at the earliest (16 in the bench), when the core side has
been open for several cycles.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

The input and output delays, drive and load of the ports are given in the
port table of the Orford interface document. They are the specification's
limits and are used unchanged in the constraints. Setup uncertainty is 25 ps
and hold uncertainty 8 ps on both clocks, with 5% OCV, at the slow and fast
corners.

mo_ready budget
~~~~~~~~~~~~~~~

``mo_ready`` arrives 550 ps into the 847 ps period, at 65%, which leaves
847 - 550 - 25 = 272 ps for the path, its setup and 5% OCV. The first plan
let it reach clock-gate enables. Routed, the tree below each of the
final-motion record gates clocked the gate about 125 ps ahead of its
registers, and an ICGx1 enable needs about 52 ps of setup at SS, so that
path missed by about 70 ps at SS (runs r09 and r10). Neither copies of the
gates nor hold multiplexers on the records closed it, since both still sent
``mo_ready`` to hundreds of endpoints.

Within its cycle ``mo_ready`` therefore reaches only a few one-bit registers
and one hold select, and no clock-gate enable, counter or wide register:

* in the motion-out unit, the ``mo_valid`` register and, through one AND-OR
  level, ``out_ready`` to the contexts. The ``mo_data`` register holds by a
  multiplexer whose select is the valid register (ahead of its reset gate)
  and ``mo_ready``, not by a clock gate, and it has no reset of its own. At
  two to four contexts the round-robin pointer (``NUM_CONTEXTS`` - 1 bits)
  moves with each loaded beat too.
* in each context, through ``out_ready``, the write ``fm_write`` of the CU in
  L2, which reaches only the valid bits of L2 and of the output item, the
  one-bit ``fm_written`` registers of the final-motion unit and the motion
  store, the header's ``info_written`` and the store's room register

These registers are placed within a short reach of the east pins, and
``mo_ready`` has one buffer tree from its pin.

Stall timing
~~~~~~~~~~~~

All wide state that a stall holds is either rewritten in every cycle with
values that the stall keeps, or updated one cycle after the write from the
registered ``fm_written``, with a bypass for the readers of that cycle. The
ports see the same values in every cycle as with the first plan, in which
this state was written at the write itself.

* **Last record.** An 88-bit register takes L2's final record in every cycle
  in which L2 holds a CU. L2 changes only when a CU enters it, and that
  never happens while it is full, so during a stall it is rewritten with the
  same value, and its last write is at the write of the CU. The loop reads
  CU n's record there: when CU n+1 enters, L2 is empty, and the register
  holds CU n's record.
* **Six newest records and the output item's header.** They shift, and the
  header loads, at the edge after the cycle in which ``fm_written`` is high,
  from the last-record register and from L2's header, which have not changed
  since the write, because L2 reloads at that edge at the earliest. In that
  cycle the readers (the output item, the motion store's write-back, the
  resolution of pending neighbours in t3 and at its entry, and the A1 record
  that the column-0 above-left register takes) see the shifted list and L2's
  header through a multiplexer selected by ``fm_written``. The header has no
  reset, and its own ``info_written`` has none either, so a write in the
  cycle in which a reset is asserted still loads it, as before.
* **Motion store.** The done flag of the CU written and the count of finished
  CUs that are not retired update one cycle later from the store's own
  ``fm_written`` and a one-hot copy of the written tag taken in every cycle.
  In the cycle between, the readers see the flag ORed with that copy and the
  count plus ``fm_written``, which is a register kept beside the count. The
  loop's start reads a room register that holds the count's compare with
  six, for which ``fm_write`` selects between the compares of the next count
  and of the next count plus one, a sum as wide as the count that wraps as
  the count does. Above two contexts the store keeps its own records, and
  the loop's start does not wait for room.
* **History table.** It is updated when the next CU enters the loop, and
  that entry depends only on registers (t3 valid, L2 valid and the count
  above). ``mo_ready`` does not reach it.

A reset clears ``fm_written`` with the rest, so no update is left over from
a CU that the reset discards.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle at 1.6:1 east-west with a starting utilization of
62%, counting the macros. It is fixed at RTL freeze from the placed cell area,
so the figures below hold for the RTL of this writing and change with it. The
core area is (cell area + macro area) / 0.62, the width is sqrt(1.6 x area)
and the height is width / 1.6, snapped to the 0.054 um site and the 0.27 um
row. The die adds a margin of 2.16 um on every side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan, 4 contexts
     - Built, 1 context
   * - ``fakeram_256x128``, 16.72 x 84 um
     - 24, 33,708 um2
     - 6, 8,427 um2
   * - ``fakeram_256x64``, 16.72 x 42 um
     - 8, 5,618 um2
     - 8, 5,618 um2
   * - ``fakeram7_256x32``, 8.36 x 42 um
     - 8, 2,809 um2
     - 8, 2,809 um2
   * - standard cells
     - about 80,000, 13,470 um2 (11.5 sites each)
     - 71,305 synthesized, 12,326 um2 with flops as scan flops
   * - core area at 62%
     - 89,700 um2
     - 47,123 um2
   * - standard cells at RTL freeze
     - n/a
     - 77,161 synthesized, 13,310.5 um2 with flops as scan flops,
       14,215.5 um2 after detailed placement
   * - core
     - about 380 x 236 um
     - 279.018 x 174.420 um, fixed at RTL freeze
   * - die
     - about 384 x 240 um
     - 283.338 x 178.740 um, fixed at RTL freeze

The built column comes from the floorplan of run r05, and the rows at RTL
freeze from run r06. The cell counts at two and four contexts are kept in the
run records.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 965335c. Its cells give a core of 279.018 x
174.420 um at 62% and 1.6:1, and a die of 283.338 x 178.740 um with the 2.16
um margin. The floorplan script keeps that outline from then on and warns if
the derivation moves away from it. After detailed placement the standard
cells take 14,215.5 um2 and the core is 63.8% full (run r06). A later RTL
change needs a reason from a report, a review or a failing test, cited in its
commit.

Macro row
~~~~~~~~~

At four contexts the plan had two macro rows of 84 um, one along each long
edge. Two such rows with a 30 um band between them need a core 198 um high,
which at one context would leave a starting utilization of 48%. One context
therefore has a single row along the south edge, and the logic band above it
is 86 um high and reaches the AXI pins on the north edge.

The macros are unrotated (R0 or MY), because their pins are on one vertical
side in M4. Each pin edge faces a channel. A line-buffer column is a 256x64
(R0, pins west) back to back with its 256x32 (MY, pins east), 25.08 um wide
and two banks high, so it has pins on both sides. The row holds eight groups
from west to east:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Contents
   * - 1
     - collocated window 0, MY, flush with the west core edge, pins east
   * - 2, 3
     - line-buffer columns of banks 0 and 1, then 2 and 3
   * - 4
     - stores 0 (R0) and 1 (MY), back to back
   * - 5
     - stores 2 (R0) and 3 (MY), back to back
   * - 6, 7
     - line-buffer columns of banks 4 and 5, then 6 and 7
   * - 8
     - collocated window 1, R0, flush with the east core edge, pins west

The groups take 200.6 um and leave seven channels of 10.5 um. A store channel
carries the used pins of the two macros that face it, about 370 (88 data in,
88 data out, 8 address and 3 control pins each), against about 560 vertical
tracks on M3, M5 and M7 (pitches 36, 48 and 64 nm) in 10.5 um. The stores sit
in the middle, nearest the context's pipeline, and the middle channel lies on
the core's centre line, where the clock pins enter. Macro origins are snapped
to the 48 nm M4 track pitch.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Contents
   * - south row
     - the 22 macros above
   * - west strip of the band
     - intake, beside the ``cu_`` pins
   * - north of the band
     - AXI master and FIFOs, collocated loader and temporal writer, under
       the AXI pins
   * - middle of the band
     - the context's neighbour fetch and loop, above the stores
   * - east edge of the band
     - motion out, beside the ``mo_`` pins

The registers that ``mo_ready`` reaches within its cycle (section mo_ready
budget) lie in a placement region, a strip 2.8 um wide (two of its widest
registers) and 60 um tall, 40 um from the core's east edge below the
``mo_ready`` pin. The placer keeps every other cell out of a region, and the
registers gather at its west side, where their other inputs come from, so
the region is no larger than they need. Its box of 40 x 60 um until r24 left
2,232 um2 empty.

The ``cu_`` and ``mo_`` pins stand along the band, clear of the macro row. The
placement keeps the cells out of the macro halos (2.16 um on the pin sides,
0.54 um at the ends).

Pins
~~~~

Each port stands on the edge that the port table of the Orford interface
document gives it, next to the unit that serves it.

Power
-----

M1 and M2 carry the rails along the standard-cell rows. The straps run on M8
and M9 only and reach the rows and the macros' M4 rails through via stacks.
Signals use M1 to M7.

The static IR drop is at most 3% per rail, 18.9 mV at 0.63 V. The block is
flat, so the limit is not shared out between levels. For the analysis the SRAMs are taken at the
figures below, which are estimates and not characterized data.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Power, mW (estimate)
     - Count
     - Total, mW
   * - ``fakeram_256x128``
     - 2.4
     - 12
     - 28.8
   * - ``fakeram_256x64``
     - 1.5
     - 8
     - 12.0
   * - ``fakeram7_256x32``
     - 1.0
     - 8
     - 8.0
   * - all macros, two contexts
     -
     - 28
     - 48.8

The standard-cell power comes from the activity of the sustained workload run.
The Vt mix is LVT first, with SLVT on at most 35% of cells.

Test
----

The design has full scan with 16 chains. Chains 0 to 14 are on ``clk`` and
chain 15 is on ``axi_clk``, and no chain mixes the two. The chains are stitched
by placement. ASAP7's scan flops have only a QN output, so each flop inverts
and a chain of n flops returns its input inverted n times. Clock gates are
``ICGx*`` cells behind ``orford_clock_gate``, with ``scan_en`` on their test
enable. ``scan_out`` is tied low in the RTL until the chains are stitched.

ECO readiness
-------------

Change
~~~~~~

The ECO revision honours the parallel merge level (``merge_level``, which is
``log2_parallel_merge_level`` minus 2). Spatial merge neighbours inside the
current merge estimation region become unavailable (ITU-T H.266, clause
8.5.2.3), and only a CU that ends a region updates the history table (clause
8.5.2.1). The neighbour term applies to merge CUs only, so AMVP candidates are
unchanged. Each context keeps three level bits and loads them when it applies
a slice packet, in order with its CUs, because contexts can be in different
pictures or sequences. Both terms depend only on the CU's position, size and
kind, so they are formed and registered in stage 2. The neighbour term joins
the registered position availability, and the loop gains only an AND on the
history update. The base revision ignores the field. The function is given
in the sections Merge estimation regions and History table above.

The RTL change is kept as patches in ``eco/`` against the frozen RTL, so the
base revision's sources stay as they are. ``make eco-rtl`` applies them to a
copy in ``build/eco/src``, and the ECO targets build and check that copy.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Change
   * - ``orford_ctx_config``
     - three level bits ``merge_level``, loaded with the slice packet, reset to 0
   * - ``orford_neighbor_fetch``
     - the region test of each neighbour against the CU, ANDed into the
       availability of merge CUs ahead of the ``s_posavail`` register, and
       the region-end term, registered beside it as ``s_ends_region`` and
       put out beside the CU's info as ``out_ends_region``
   * - ``orford_context``
     - the level from the configuration to stage 2, and the region-end term
       as the first field of the stage records (bit 177 of ``f_cu``,
       ``g_cu``, ``t1_cu`` and ``t2_cu``) into the final motion unit.
       ``cu_info_t`` keeps its width, so the temporal scaler, whose port
       carries it, does not change
   * - ``orford_final_motion``
     - ``in_ends_region`` registered as ``t3_ends_region`` and
       ``l2_ends_region``, and the second input of the kept history fold
       taken from ``l2_ends_region`` in place of its tie, in the RTL of
       record and the proved versions too

Kept points
~~~~~~~~~~~

The ECO changes one term on the loop, the history fold: only a CU that ends
its region joins the history. In the base, a pending neighbour is available
only when the same fold is set, and a synthesis that sees both uses shares
one literal between them wherever the availability implies the fold (the
pruning of the first two history entries against A1 and B1 is one such
place). No rewiring of a routed base then separates them, which is what
stopped the first ECO (run r22). So the base keeps that point as a net that
synthesis can neither merge nor see through.

Every history-side use of the fold in ``orford_final_motion`` reads one
signal, ``history_fold``, the output of ``orford_keep_gate``: a wrapper
around one kit AND gate (``AND2x4_ASAP7_75t_SL``), whose instance synthesis
keeps as placed, with its first input the fold and its second tied high.
Those uses are the history shift and count, the entry kept after a match, the
pruning of the first two updated entries against A1 and B1, and the
qualifying test of the AMVP history candidates. The pairwise average and the
merge-index select read only the list that these build, and the neighbour
term enters at the D input of a register, so neither needs a point of its
own. The availability of a pending neighbour reads the fold directly. The
floorplan stage marks each kept gate dont_touch by query before anything else
runs, so that placement and repair neither remove, clone, resize nor swap
it, while repair may still buffer its output net. CI's ``check-kept-points``
step finds exactly one per context in the placed design, of the cell that
the RTL places, with the fold at its input and no availability pin in its
fan-out. The RTL of record takes the same point. The base gains no logic of
the ECO's function and no constant register for the level, its cycle
behaviour is unchanged, and its loop stays at two cycles.

The ECO then moves one pin: the kept gate's second input leaves its tie for
the value of ``l2_ends_region``.

The ECO's reference, the resynthesis of the changed RTL, builds the
arithmetic that the ECO does not change as the base synthesis does: the
temporal scaler (``orford_temporal_scale``) and the collocated window's
divider (``orford_col_reciprocal``) are built alone, with the ports of the
text, in both revisions, and their netlists are the same in both. The
collocated MV logic behind ``t3_col_mv`` is the scaler's last stage, so it
needs no module of its own.

Cell count
~~~~~~~~~~

The ECO may add at most 150 cells and move 600, with the clock tree frozen and
new flops joining existing clock leaves and scan chains. Per context it needs
ten flops (three level bits and seven that carry the region-end term from
stage 2 to L2), the region test of the five neighbours and the region-end term
(62 gates as synthesis maps it), taps on the queue head, five gates into the
registered availability with their buffers, the select of the region-end term
into the final motion unit, the level's load logic, inverters on the new
flops, and hold buffers on the new scan links.

Two spare clusters serve each context. One holds the region test gate for
gate (6 AND2, 7 AND4, 2 AO21, 5 AO221, 8 AO32, 4 AO331, 1 AO332, 12 INV,
5 NAND2, 1 NOR2, 1 OA21, 1 OA222, 1 OA331, 1 OAI21, 2 OR2, 5 OR3) with 19
BUFx2 and 5 BUFx4 for the level taps and the drive to stage 2, 86 cells. It
lies halfway between the queue head bits that the test reads (size,
position and kind, bits 42 to 57 and 61 to 63 of the head item) and the
stage-2 availability registers that take its result, because the placement
may spread those bits and registers over 130 um. The other lies beside the
stage-2 availability register and holds 5 AND2, 8 INV and 12 other gates. A
shared cluster of 40 cells lies by the configuration registers.

The taps on the queue head, for the region test and for the merge level's
load, are new buffers beside each tapped register,
because the queue head drives the late neighbour availability and a tap from
a spare in the cluster would hang a long wire on it. The region-end term's
inverters and select are new cells by the pipeline registers that they join,
and the inverter into the kept gate lies beside it. Each new flop is placed
beside the register whose clock leaf it joins, ahead of its nearest stitched
neighbour in the scan chain.

On the base of run r26, at one context, the ECO adds 64 cells, uses 84
spares, moves none and leaves the clock tree's 3,722 cells unchanged, with
setup at +5.8 ps and hold at +4.7 ps in the ECO script's timing of the
slow and fast corners. On r24's base, whose queue head and stage-2 registers
lay 90 um apart, it added 32 cells with 108 spares. At four contexts the
same change needs about four times the gates and flops, so it would fit the
limit only with four times the spares and the tap buffers, an estimate with
no layout behind it.

Status of the figures
---------------------

The outline, the channel widths, the ECO counts and the SRAM power figures are
estimates until RTL freeze and the first placement. The latency and the reset
timing are counted from the RTL. The testbench's latency and reset runs
measure them, and the run records keep the results.
