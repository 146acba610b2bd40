r01: first synthesis and the context count
==========================================

The first complete RTL (the files committed in b399306, run from the working
copy shortly before that commit) was synthesized at SS with LVT ahead of SLVT,
registers and their polarity kept, no clock gating.

================ ============ =========== ========== ============
NUM_CONTEXTS     Cells        Registers   SLVT       WNS (synth)
================ ============ =========== ========== ============
4                276,366      46,378      26.3%      -731 ps
2                147,986      26,227      23.6%      not recorded
4 (09:15 RTL)    253,318      41,437      23.3%      not recorded
================ ============ =========== ========== ============

The plan expected about 80,000 cells at four contexts. Two contexts come
nearest, so NUM_CONTEXTS was set to 2 (commit 0bf6dbd). The design then has
28 macros: 8 store banks, 4 collocated window banks and the 16 line-buffer
macros, which do not depend on the context count.

Two kinds of cell dominate. About 41,000 inverters follow flop outputs,
because the flops with a scan twin have only QN and the register polarity is
kept for the equivalence checks. About 39,000 AO32 cells are hold muxes of
enabled registers, which clock gating removes. Inside one context the loop
(final motion and the two list modules, about 18,000 cells), the stage
registers that carry five 88-bit neighbour records (about 2,200 flops), the
temporal scaling with four multipliers (5,800) and the neighbour fetch (5,300)
are the largest parts.

Even at two contexts the count is above the about 110,000 cells that one
sign-off run fits on this machine, so the area work continues in the RTL and
in synthesis.
