r04: restructured loop, configuration registers and line-buffer slots
======================================================================

Two placements on the two-context floorplan with memory-net weighting (commit
9131adf), both synthesized with clock gating at high effort.

========================= ========== ========== =========== ========== ===========
RTL                       Cells      WNS (ps)   TNS (ns)    Hold (ps)  Util.
========================= ========== ========== =========== ========== ===========
ae59d28                   123,921    -268.1     not kept    +11.8      64.4%
fc6f7a8                   120,116    -467.8     -1,148.9    +13.4      64.4%
========================= ========== ========== =========== ========== ===========

The first row has the single-process reference lists, the registered
per-slice values and the rotating line-buffer read slots. The second adds the
restructured final motion: every compare against the previous CU's record is
made once from its register, the merge list is worked out ahead for every
candidate count, the AMVR rounding is folded into the MVD add, and the
registers that mo_ready holds are behind clock gates, so out_ready reaches 9
enables and holds per context. The restructured module is proved equal to
its RTL of record and gives identical traces on every bench run.

The worst path of the second run is not in the loop:

::

  Startpoint: g_context[0].u_context.u_neighbor_fetch.s_item[56]
  Endpoint:   u_line_buffer.g_bank[2].u_bank.u_macro_low
  -467.84   slack (VIOLATED)

It runs from the neighbour fetch's issue register through the line-buffer
read selection (AND4, AND5, OA331 chains) to a macro pin 300 um away. The
synthesis tool relaxes the whole clock when one path misses far, so a change
in one module moves unrelated groups. The fix is in the RTL and was not made
in this round: split the neighbour fetch's issue over the two cycles of a CU
slot and register the line-buffer address beside the banks.

Core 342.144 x 213.840 um, die 346.464 x 218.160 um, global placement
overflow 0.0997, 28 macros. The early sign-off run and the floorplan check
pass, with the scan chains still unstitched.
