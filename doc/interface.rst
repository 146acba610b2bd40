Orford interface
================

Orford has three data interfaces: CU syntax in from the parser on the west
edge, motion out to the reference prefetcher on the east edge, and one AXI4
master with a read and a write channel on the north edge. The core logic runs
on ``clk`` and the AXI channels on ``axi_clk``. The design behind these
interfaces is described in the Orford specification.

Ports
-----

Budgets are the input or output delay against the named clock in the
functional mode. The scan ports keep 30% of their clock's period in that mode
too. All inputs are driven by ``BUFx4_ASAP7_75t_L`` and all ports carry
10 fF. In scan shift both clocks run at 10 ns and each port has 30% of the
period (3 ns) as its input and output delay.

.. list-table::
   :header-rows: 1
   :widths: 20 8 7 11 8 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget and notes
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 0.847 ns
   * - ``axi_clk``
     - in
     - 1
     -
     - south
     - AXI clock, 1.25 ns, asynchronous to ``clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - active low, synchronized to ``clk`` inside
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - south
     - active low, synchronized to ``axi_clk`` inside
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - held 0 in the functional mode and 1 in scan shift
   * - ``scan_in[15:0]``
     - in
     - 16
     - both
     - south
     - bits 0 to 14 on ``clk`` (254 ps), bit 15 on ``axi_clk`` (375 ps)
   * - ``scan_out[15:0]``
     - out
     - 16
     - both
     - south
     - as ``scan_in``, tied low until the chains are stitched
   * - ``cu_valid``
     - in
     - 1
     - ``clk``
     - west
     - input 380 ps
   * - ``cu_ready``
     - out
     - 1
     - ``clk``
     - west
     - output 380 ps, driven from a register
   * - ``cu_data[127:0]``
     - in
     - 128
     - ``clk``
     - west
     - input 380 ps
   * - ``mo_valid``
     - out
     - 1
     - ``clk``
     - east
     - output 550 ps
   * - ``mo_ready``
     - in
     - 1
     - ``clk``
     - east
     - input 550 ps
   * - ``mo_data[127:0]``
     - out
     - 128
     - ``clk``
     - east
     - output 550 ps
   * - ``axi_araddr[39:0]``
     - out
     - 40
     - ``axi_clk``
     - north
     - output 500 ps
   * - ``axi_arlen[7:0]``
     - out
     - 8
     - ``axi_clk``
     - north
     - output 500 ps
   * - ``axi_arsize[2:0]``
     - out
     - 3
     - ``axi_clk``
     - north
     - constant 3'd4 (16 bytes)
   * - ``axi_arburst[1:0]``
     - out
     - 2
     - ``axi_clk``
     - north
     - constant 2'b01 (INCR)
   * - ``axi_arvalid``
     - out
     - 1
     - ``axi_clk``
     - north
     - output 500 ps
   * - ``axi_arready``
     - in
     - 1
     - ``axi_clk``
     - north
     - input 500 ps
   * - ``axi_rdata[127:0]``
     - in
     - 128
     - ``axi_clk``
     - north
     - input 500 ps
   * - ``axi_rresp[1:0]``
     - in
     - 2
     - ``axi_clk``
     - north
     - input 500 ps
   * - ``axi_rlast``
     - in
     - 1
     - ``axi_clk``
     - north
     - input 500 ps
   * - ``axi_rvalid``
     - in
     - 1
     - ``axi_clk``
     - north
     - input 500 ps
   * - ``axi_rready``
     - out
     - 1
     - ``axi_clk``
     - north
     - output 500 ps
   * - ``axi_awaddr[39:0]``
     - out
     - 40
     - ``axi_clk``
     - north
     - output 500 ps
   * - ``axi_awlen[7:0]``
     - out
     - 8
     - ``axi_clk``
     - north
     - output 500 ps
   * - ``axi_awsize[2:0]``
     - out
     - 3
     - ``axi_clk``
     - north
     - constant 3'd4 (16 bytes)
   * - ``axi_awburst[1:0]``
     - out
     - 2
     - ``axi_clk``
     - north
     - constant 2'b01 (INCR)
   * - ``axi_awvalid``
     - out
     - 1
     - ``axi_clk``
     - north
     - output 500 ps
   * - ``axi_awready``
     - in
     - 1
     - ``axi_clk``
     - north
     - input 500 ps
   * - ``axi_wdata[127:0]``
     - out
     - 128
     - ``axi_clk``
     - north
     - output 500 ps
   * - ``axi_wstrb[15:0]``
     - out
     - 16
     - ``axi_clk``
     - north
     - output 500 ps
   * - ``axi_wlast``
     - out
     - 1
     - ``axi_clk``
     - north
     - output 500 ps
   * - ``axi_wvalid``
     - out
     - 1
     - ``axi_clk``
     - north
     - output 500 ps
   * - ``axi_wready``
     - in
     - 1
     - ``axi_clk``
     - north
     - input 500 ps
   * - ``axi_bresp[1:0]``
     - in
     - 2
     - ``axi_clk``
     - north
     - input 500 ps
   * - ``axi_bvalid``
     - in
     - 1
     - ``axi_clk``
     - north
     - input 500 ps
   * - ``axi_bready``
     - out
     - 1
     - ``axi_clk``
     - north
     - output 500 ps

The port order of the top module ``orford`` is the order of this table. The
parameter ``NUM_CONTEXTS`` (default 1, legal 1 to 4) sets the number of row
contexts.

Handshakes
~~~~~~~~~~

A valid and ready pair transfers on a rising edge of its clock at which
both are high. A sender keeps its valid high and its data stable until the
transfer. ``cu_ready`` comes from a register, so a beat offered while it is
high is always taken. The AXI channels follow the AMBA AXI and ACE Protocol
Specification, section A3.2 (handshake process) and section A3.3 (relationships
between the channels). There are no IDs, and responses return in order.

The handshake outputs (``cu_ready``, ``mo_valid``, ``axi_arvalid``,
``axi_rready``, ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``) fall in the
cycle in which their domain's reset pin asserts, and stay low while the logic
behind them is in reset. The minimum reset lengths and what each reset does are
given in the Orford specification, section Resets.

``mo_data`` comes from a register that keeps a refused beat (``mo_valid`` high
and ``mo_ready`` low) and otherwise loads the next beat, or zero when there is
none. ``mo_data`` is therefore zero in every cycle in which ``mo_valid`` is
low, except at a core reset. In the cycle in which ``core_rst_n`` asserts,
``mo_data`` keeps its beat while ``mo_valid`` falls. If it holds a beat and
``mo_ready`` is low in that cycle, the beat stays for one more cycle. From the
second ``clk`` edge of the reset on, ``mo_data`` is zero.

Motion record
-------------

The store, the line buffer and the forwarding paths carry an 88-bit record.
The MVs are signed, in 1/16 sample.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [17:0]
     - ``mv_l0_x``
     - L0 horizontal MV
   * - [35:18]
     - ``mv_l0_y``
     - L0 vertical MV
   * - [53:36]
     - ``mv_l1_x``
     - L1 horizontal MV
   * - [71:54]
     - ``mv_l1_y``
     - L1 vertical MV
   * - [75:72]
     - ``ref_idx_l0``
     - L0 reference index
   * - [79:76]
     - ``ref_idx_l1``
     - L1 reference index
   * - [81:80]
     - ``inter_dir``
     - 0 not inter, 1 L0, 2 L1, 3 bi
   * - [84:82]
     - ``bcw_idx``
     - bi-prediction weight index
   * - [85]
     - ``hpel_if``
     - half-sample interpolation filter
   * - [86]
     - ``lt_l0``
     - L0 reference is long-term
   * - [87]
     - ``lt_l1``
     - L1 reference is long-term

The MV, reference index and long-term fields of a list that ``inter_dir`` does
not use are zero in all records. An intra record, and a record that has not
been written, is all zero. Two candidates have the same motion, for pruning
and for the history update, when bits [81:0] are equal. The temporal record is
bits [81:0].

CU syntax in
------------

Input beat
~~~~~~~~~~

A ``cu_data`` beat holds two 64-bit slots, slot 0 in [63:0] first and slot 1 in
[127:64] second, or one whole-beat item whose kind is in slot 0. In a
whole-beat item slot 1 is part of the item and its kind field is not read. Slot
bits below are numbered within the slot, [63:0].

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Kind, slot[63:61]
     - Item
     - Size
   * - 0
     - empty
     - slot
   * - 1
     - merge (regular merge and skip)
     - slot
   * - 2
     - intra
     - slot
   * - 3
     - AMVP uni-prediction
     - slot
   * - 4
     - AMVP bi-prediction
     - whole beat
   * - 5
     - configuration
     - whole beat
   * - 6, 7
     - reserved, treated as empty
     - slot

CU header
~~~~~~~~~

All CU slots carry this header.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Slot bits
     - Field
     - Meaning
   * - [60:59]
     - context
     - row context of the CU
   * - [58]
     - first
     - first CU of its CTU
   * - [57:53]
     - x4
     - horizontal position in the CTU, 4x4 units
   * - [52:48]
     - y4
     - vertical position in the CTU, 4x4 units
   * - [47:45]
     - log2w
     - log2(width) - 2, width 4 to 128
   * - [44:42]
     - log2h
     - log2(height) - 2, height 4 to 128

Width times height is at least 32. The CTU address is not sent. It follows from
the context and the first flag, because a context decodes its rows in
order.

Merge, intra and AMVP uni
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 40

   * - Kind
     - Slot bits
     - Field
     - Meaning
   * - merge
     - [41:39]
     - ``merge_idx``
     - 0 to 5
   * - merge
     - [38:0]
     - zero
     -
   * - intra
     - [41:0]
     - zero
     -
   * - AMVP uni
     - [41]
     - list
     - 0 L0, 1 L1
   * - AMVP uni
     - [40:37]
     - ``ref_idx``
     - reference index
   * - AMVP uni
     - [36]
     - ``mvp_flag``
     - predictor index
   * - AMVP uni
     - [35:34]
     - ``amvr``
     - 0 quarter, 1 integer, 2 four-sample, 3 half-sample
   * - AMVP uni
     - [33:32]
     - zero
     -
   * - AMVP uni
     - [31:16]
     - ``mvd_x``
     - signed, in the AMVR unit
   * - AMVP uni
     - [15:0]
     - ``mvd_y``
     - signed, in the AMVR unit

AMVP bi
~~~~~~~

Bits are numbered within the beat. Slot 0 carries the CU header.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Beat bits
     - Field
     - Meaning
   * - [41:38]
     - ``ref_idx_l0``
     - L0 reference index
   * - [37:34]
     - ``ref_idx_l1``
     - L1 reference index
   * - [33]
     - ``mvp_l0``
     - L0 predictor index
   * - [32]
     - ``mvp_l1``
     - L1 predictor index
   * - [31:30]
     - ``amvr``
     - as for AMVP uni, both lists
   * - [29:27]
     - ``bcw_idx``
     - bi-prediction weight index
   * - [26:0]
     - zero
     -
   * - [127:112]
     - ``mvd_l0_x``
     - signed, in the AMVR unit
   * - [111:96]
     - ``mvd_l0_y``
     -
   * - [95:80]
     - ``mvd_l1_x``
     -
   * - [79:64]
     - ``mvd_l1_y``
     -

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration beat names the contexts that it applies to. Bits are numbered
within the beat. The payload is in [127:64] and [52:0].

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Beat bits
     - Field
     - Meaning
   * - [63:61]
     - kind
     - 5
   * - [60:57]
     - context mask
     - bit k applies the packet to context k
   * - [56:53]
     - subtype
     - 0 slice, 1 temporal fields, 2 to 4 L0 list, 5 to 7 L1 list

Subtype 0, slice:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Beat bits
     - Field
     - Meaning
   * - [127:96]
     - ``slice_poc``
     - POC of the current picture
   * - [95:85]
     - ``first_ctu_addr``
     - raster address of the slice's first CTU in the picture
   * - [84:75]
     - ``pic_width8``
     - picture width in 8-sample units
   * - [74:65]
     - ``pic_height8``
     - picture height in 8-sample units
   * - [64]
     - ``new_picture``
     - first slice packet of this context in a new picture
   * - [52:49]
     - ``num_ref_l0``
     - entries in L0
   * - [48:45]
     - ``num_ref_l1``
     - entries in L1, 0 for a P slice
   * - [44]
     - ``col_from_l0``
     - collocated picture is in L0
   * - [43:40]
     - ``col_ref_idx``
     - index of the collocated picture, not used by the engine
   * - [39]
     - ``tmvp_enable``
     - temporal candidates are used
   * - [38:36]
     - ``max_num_merge_cand``
     - 1 to 6
   * - [35:33]
     - ``merge_level``
     - log2 parallel merge level minus 2 (sps_log2_parallel_merge_level_minus2
       of ITU-T H.266), ignored by the base revision
   * - [32:0]
     - zero
     -

Subtype 1, temporal fields:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Beat bits
     - Field
     - Meaning
   * - [127:100]
     - ``cur_field_base``
     - bits [39:12] of the current picture's field
   * - [99:72]
     - ``col_field_base``
     - bits [39:12] of the collocated picture's field
   * - [71:64], [52:0]
     - zero
     -

Subtypes 2, 3 and 4 carry L0 entries 0 to 5, 6 to 11 and 12 to 14. Subtypes 5,
6 and 7 carry the same entries of L1. Entry e of a part is ``{lt, poc[15:0]}``,
17 bits, where ``poc`` is the reference picture's POC modulo 2^16.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Entry of the part
     - Beat bits
     - Example
   * - e = 0, 1, 2
     - [127-17e -: 17]
     - entry 0 in [127:111], entry 2 in [93:77]
   * - e = 3, 4, 5
     - [52-17(e-3) -: 17]
     - entry 3 in [52:36], entry 5 in [18:2]

The third part of a list carries three entries, in positions 0 to 2, and its
positions 3 to 5 are ignored.

Ordering rules
~~~~~~~~~~~~~~

The parser must keep these rules.

1. The items of one context are sent in decoding order, CTUs in raster order
   and CUs in decoding order (the order of the coding tree) within a CTU.
2. For every context that starts a new slice or picture, the parser sends the
   slice packet, the temporal field packet and the six list parts, in that
   order, ahead of that context's first CU in it. One packet can serve several
   contexts through its mask. The mask may also name contexts that have no
   row in the picture (one mask for all contexts at a picture start, for
   example), and such a context only updates its copy of the configuration.
   ``new_picture`` is set in the slice packet that a context receives ahead
   of its first CU of a picture, also when that slice began in the rows of
   another context.
3. Items of CTU row r for CTU c are sent only after every item of row r-1 for
   CTU min(c+1, W-1), where W is the picture width in CTUs. Row 0 of a picture
   is held in the same way against the last row of the previous picture, with
   W the previous picture's width. The first picture after a core reset is not
   held.
4. Every picture starts at context 0, and row r is decoded by context r mod
   ``NUM_CONTEXTS``.

Rule 3 is what lets the intake block only on a full queue. A waiting context
then never holds up the context that it waits on.

Intake
~~~~~~

The intake takes a beat in every cycle in which ``cu_ready`` is high. It splits
the beat into its items and pushes them into the queues of their contexts. A
configuration beat goes to each context in its mask. Slot 0 is queued ahead of
slot 1 when both go to one context.

Each context queue holds 4 items and accepts up to two items a cycle. A beat
leaves the input register only when each queue that it targets has room for
all of its items, with room judged without the pop of the same cycle. Behind a
stalled beat the intake takes one more beat into a spare register and then
drops ``cu_ready``. Items for a context at or above ``NUM_CONTEXTS``, and mask
bits at or above it, are dropped.

Motion out
----------

Output beat
~~~~~~~~~~~

A ``mo_data`` beat holds two 64-bit slots, slot 0 in [63:0] first and slot 1 in
[127:64] second, or one whole-beat item. Every CU leaves exactly one item,
intra CUs too. An 8x4 or 4x8 CU always leaves a short item.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Slot bits
     - Field
     - Meaning
   * - [63:62]
     - kind
     - 0 empty, 1 uni motion or intra (short), 2 bi motion (whole beat)
   * - [61:60]
     - context
     - as in the CU header
   * - [59]
     - first
     - first CU of its CTU
   * - [58:54]
     - x4
     - position in the CTU, 4x4 units
   * - [53:49]
     - y4
     -
   * - [48:46]
     - log2w
     - log2(width) - 2
   * - [45:43]
     - log2h
     - log2(height) - 2

Short item, kind 1:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Slot bits
     - Field
     - Meaning
   * - [42]
     - intra
     - 1 for an intra CU, whose bits [41:0] are then zero
   * - [41]
     - list
     - 0 L0, 1 L1
   * - [40:37]
     - ``ref_idx``
     -
   * - [36]
     - ``hpel_if``
     -
   * - [35:18]
     - ``mv_x``
     - signed, 1/16 sample
   * - [17:0]
     - ``mv_y``
     - signed, 1/16 sample

Bi item, kind 2, with bits numbered within the beat:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Beat bits
     - Field
     - Meaning
   * - [63:43]
     - header
     - as above
   * - [42]
     - zero
     -
   * - [41:38]
     - ``ref_idx_l0``
     -
   * - [37:34]
     - ``ref_idx_l1``
     -
   * - [33:31]
     - ``bcw_idx``
     -
   * - [30]
     - ``hpel_if``
     -
   * - [29:12]
     - ``mv_l1_y``
     - signed, 1/16 sample
   * - [11:0]
     - zero
     -
   * - [127:110]
     - ``mv_l0_x``
     - signed, 1/16 sample
   * - [109:92]
     - ``mv_l0_y``
     -
   * - [91:74]
     - ``mv_l1_x``
     -
   * - [73:64]
     - zero
     -

Slot 1 has room for three 18-bit vectors only, so ``mv_l1_y`` of a bi item is
carried in slot 0.

Items of one context leave in CU order. The order between contexts is free.
When only one short item is ready, slot 1 is empty (all zero).

Temporal field
--------------

A picture has a field of one 4 KiB slot per CTU in AXI memory.

.. code-block:: text

   slot address = field_base + (ctu_row * width_in_ctus + ctu_col) * 4096
   width_in_ctus = ceil(pic_width8 / 16)

``field_base`` is ``{cur_field_base, 12'b0}`` for the writer and
``{col_field_base, 12'b0}`` for the loader.

Each part of a slot is one INCR burst of 16-byte beats, on AR for the loader
and on AW and W for the writer.

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 10 44

   * - Part
     - Byte offset
     - ``arlen``, ``awlen``
     - Beats
     - Contents
   * - header
     - 0
     - 2
     - 3
     - the writing slice's reference table
   * - quarter 0
     - 48
     - 40
     - 41
     - records 0 to 63 of the z-scan order
   * - quarter 1
     - 704
     - 40
     - 41
     - records 64 to 127
   * - quarter 2
     - 1,360
     - 40
     - 41
     - records 128 to 191
   * - quarter 3
     - 2,016
     - 40
     - 41
     - records 192 to 255
   * - slot
     -
     -
     - 167
     - 2,672 bytes used of 4,096

The 384-bit header holds 32 entries. Entry e = list x 16 + idx is
``{lt, diff8}`` of that reference at header bits [9e+8:9e], with ``diff8`` in
two's complement as kept in the configuration state. Entry 15 of each list and
header bits [383:288] are zero. Entries at or beyond ``num_ref`` of their list
are not specified. Beat b of the header is header bits [128b+127:128b].

Record i of a quarter is the 82-bit temporal record at bits [82i+81:82i] of
the quarter's 5,248-bit stream, and beat b of the quarter is stream bits
[128b+127:128b]. The 64 records fill the 41 beats exactly. The record of an 8x8
unit is bits [81:0] of the store record of its top-left 4x4 unit. Records are
numbered in z-scan order of the CTU's 16x16 8x8 units, so record index i has
the 8x8 column in its even bits and the row in its odd bits.

Records of 8x8 units outside the picture are not specified. They can hold
stale store contents, and no reader uses them.

A burst lies inside one slot, so no burst crosses a 4 KiB boundary (AMBA
AXI and ACE Protocol Specification, section A3.4.1). Write beats have all
16 strobes set, except those of a write burst that a core reset cuts short.

Configuration state
-------------------

Each context keeps a copy of the configuration. A context applies a
packet when it pops it from its queue, in order with its CUs.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - State
     - Bits
     - Reset
     - Source
   * - ``slice_poc``
     - 32
     - 0
     - slice packet
   * - ``first_ctu_addr``
     - 11
     - 0
     - slice packet
   * - ``pic_width8``, ``pic_height8``
     - 10 + 10
     - 16, 16
     - slice packet
   * - ``num_ref_l0``, ``num_ref_l1``
     - 4 + 4
     - 0, 0
     - slice packet
   * - ``col_from_l0``
     - 1
     - 1
     - slice packet
   * - ``tmvp_enable``
     - 1
     - 0
     - slice packet
   * - ``max_num_merge_cand``
     - 3
     - 6
     - slice packet
   * - ``merge_level``
     - 3
     - 0
     - slice packet, kept only in the ECO revision
   * - ``cur_field_base``, ``col_field_base``
     - 28 + 28
     - 0, 0
     - temporal field packet
   * - per list and index: ``poc16``, ``lt``, ``diff8``
     - 2 x 15 x 25
     - 0
     - list parts, with ``diff8`` computed by the context

``diff8`` is Clip3(-128, 127, d), where d is ``slice_poc - poc`` taken modulo
2^16 and read as a signed 16-bit value, because the lists carry the reference
POCs modulo 2^16. It is the POC distance that temporal scaling uses for tb, and
the header copy gives td.

Parallel merge level, ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base revision reads no bit of ``merge_level`` and behaves as at level 0
whatever the packet carries. The ECO revision keeps the field in each
context's copy and applies it to every CU that the context takes after the
packet. A context applies a slice packet only when all its older CUs have
left it, so every CU is decoded with the level of the slice packet that the
parser sent ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - ``merge_level``
     - Parallel merge level
     - Use
   * - 0
     - 4 (4x4 regions)
     - same motion as the base revision
   * - 1 to 4
     - 8 to 64
     - merge estimation regions of that side
   * - 5
     - 128, the CTU
     - one region per CTU
   * - 6, 7
     - reserved
     - taken as 5

A change of level between slices, between pictures or between contexts takes
effect at the packet, in order with the context's CUs, because nothing of the
level is shared between contexts. The motion that the ECO revision gives at
each level is specified in the Orford specification, sections Merge
estimation regions and History table.

``col_ref_idx`` is not kept, because ``col_field_base`` already names the
collocated picture's field and the slot headers give td.

A packet changes only the context's copy. The temporal writer takes a CTU's
slot address and reference table from the configuration in force while the CTU
is written back, and that configuration cannot change before the slot's header
has been sent.

Arbitration and ordering
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where requests meet
     - Outcome
   * - intake, two slots for one context
     - Slot 0 is queued first.
   * - context queue, a configuration item behind CUs
     - The item waits until every older CU of the context has been written
       back and the writer has sent the header of the context's last
       finished CTU. Older CUs keep the old settings.
   * - store, a neighbour read against a CU whose records are not written
     - If the CU is one of the six newest in the CU table, its final record
       is forwarded. Otherwise stage 2 holds until that CU's right column and
       bottom row are written. Above two contexts the older CU's record is
       taken from the copy that the store keeps, and stage 2 does not hold.
       A read never returns a stale record of the current CTU.
   * - store bank, several accesses in one cycle
     - Neighbour reads first, then the temporal writer's read, then the
       write-back. A write that loses is made in a later cycle.
   * - store, the temporal writer against the next CTU's write-back
     - The next CTU's write of an 8x8 top-left unit waits until the writer
       has sent the finished CTU's header and has read that unit's entry.
       Other writes go ahead.
   * - line-buffer bank, several requests in one cycle
     - Reads come before writes, except that a write kept out of its bank
       by a read in one cycle takes the bank in the next, and a read of that
       bank is then refused. The reads of one context, in rotation, take
       their banks first, and the other contexts' reads follow in turn in the
       banks left. A context's B0 and B1 never share a bank. A context's
       stage 2 asks in every cycle its CU waits and lets the CU go when both
       reads are granted. One queued write takes each bank that no
       read uses, lower context first.
   * - line buffer, a read against a write of the same entry
     - Cannot happen. A row reads the entries of CTU c only after the row
       above has written back CTU c, and column 0 of CTU c+1 only after it
       has written back CTU c+1. A CTU counts as written back only when its
       line-buffer writes have left the write queue.
   * - window bank, a fill write against a context read
     - The read takes the bank and the loader waits a cycle. A record is read
       only after the bank's count shows that it has arrived.
   * - window bank, a new request against CUs still reading the bank
     - The request waits until no CU of the earlier CTU that reads the bank
       is in flight.
   * - motion out, several contexts ready
     - Round-robin between contexts. Up to two short items from different
       contexts, or one whole item, leave per beat. The order between contexts
       is free and no check may depend on it.
   * - AXI read channel
     - The collocated loader alone issues on AR and receives on R. It takes
       the slot requests of the contexts round-robin and issues the five
       bursts of one slot in order before it takes the next request.
   * - AXI write channel
     - The temporal writer alone issues on AW and W and receives on B. It
       takes CTUs lowest context first and sends each slot's header burst at
       once. The quarter bursts of different contexts are taken round-robin.
       Above one context a CTU is taken, and each quarter burst started, once
       that part of the CTU is written back (Orford specification, section
       Temporal field). Data beats follow the order of the addresses.
   * - AXI, a slot read against a write of the same slot
     - The read waits. The loader issues no burst of a slot while the writer
       holds a write of that slot, from the claim of the CTU's descriptor
       until the response of its last burst. A read therefore returns what
       the engine wrote. Requests for other slots wait behind it, because the
       loader finishes one request before it takes the next.

AXI traffic
-----------

The loader reads a slot as its five bursts in the order of the slot table and
keeps at most eight bursts in flight. The writer sends the header burst when it
takes a CTU, and the quarter bursts in order after it.

A read beat whose ``axi_rresp`` has bit 1 set (SLVERR or DECERR) is taken as
all zero, so the header entries and records that it carries read as zero and
the records are not inter. A record that lies partly in such a beat reads as
zero as a whole. A header entry read as zero gives a td of 0 to the records
that refer to it, and the scaled motion of such a record is not specified.
Write responses are counted, and their codes are not checked.

The fabric bandwidth that each throughput figure assumes is derived in the
Orford specification, section AXI bandwidth.

Timing without a bound
----------------------

A check can rely on the order and contents of every transfer, on the
handshake rules and on the bounds of this document and of the Orford
specification (latency, throughput, reset lengths and opening times). The
cycles below are free within the rule given, and no check may depend on
them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Behaviour
     - Rule
   * - slot reads of the collocated loader
     - A context asks for slots when it starts a CTU, and a request for a
       window bank waits until no CU of the CTU that last used that bank is
       between stage 2 and t1. The cycle of each burst on AR is otherwise
       free and moves with the CUs in flight. Only the order of slots and of
       the bursts of a slot is specified.
   * - AXI ports after a core reset
     - No new burst starts from the fourth edge of ``axi_clk`` after
       ``core_rst_n`` asserts until it rises, and the first new address on AR
       and on AW is a slot header. Its cycle moves with the stream and is
       free, except for a slot read that already waits when the AXI reset
       ends after the core reset (Orford specification, section Minimum
       lengths). Bursts that the core had queued before the reset can still
       start up to the third edge (Orford specification, section Resets).
   * - row 0 of a picture
     - Row 0 is held against the last row of the previous picture inside
       the engine only, until that row has written back CTU min(c, W - 1).
       With the ordering rules kept, that row is already in the engine, so
       the hold always ends and the engine never stops taking beats and
       giving items for good. The cycle in which a CU of row 0 leaves stage
       2 is free while the hold lasts. Once that row has written back the
       CTU, the hold adds no cycle (Orford specification, section
       Syntax-to-motion latency).
   * - end of a CTU
     - A CTU is written back when its last CU leaves the CU table, after its
       line-buffer writes have left the queue and the writer has taken the
       previous CTU. Its slot is then written completely (header and four
       quarters). The cycle in which the last CU leaves the table is free.

The hold on slot requests never changes a transfer, only the cycle of AR
bursts. Each CU carries the parity of its CTU through stages f and g, and a
request is held while a CU whose parity differs from that of the CTU in stage
2 is in either of them. Nothing else reads that bit. A CU takes its window
bank's header table into t1 at the end of stage g, and its collocated records
have already been read from the bank by then. A new header enters the bank
only with the third R beat of the slot's first burst, after the request has
crossed to ``axi_clk`` in the AR FIFO and the beats have crossed back in the R
FIFO, each through a two-flop synchronizer (Orford specification, section
Clocks and crossings). It therefore arrives after every CU of the earlier CTU
has left stage g, with or without the hold. A fault in the hold (an inverted
parity bit in stage f, for example) only moves slot requests, and with them the
cycles in which the windows fill. Both are free, so no check at the ports can
detect such a fault. This holds for every value of ``NUM_CONTEXTS``, because
other contexts can only delay a request further.
