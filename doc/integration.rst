Orford integration
==================

Orford is delivered as one flat hard block in ASAP7, 283.338 x 178.740 um,
with its pins on all four edges and its supply on M9. Two revisions are
delivered in the same outline, with the same pins and the same clock trees:
the base revision and the ECO revision, which adds the parallel merge level.
The port behaviour is specified in the Orford interface document and the
design in the Orford specification.

Views
-----

``make handoff`` builds the views of both revisions from a clean checkout,
and ``make handoff-base`` or ``make handoff-eco`` builds one of them. The
base views come from the routed database of the layout flow, the ECO views
from the routed database of the ECO step, whose path is the make variable
``ECO_ROUTED_ODB`` (default ``build/eco/eco_final.odb``). When that database
is missing, ``make handoff-eco`` builds the ECO layout on the base first.
None of the views is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File, in ``build/handoff/REVISION/``
     - Contents
   * - ``orford.gds``
     - layout, with the SRAM macros as empty cells of their own names, for
       the top to fill with the SRAM layouts
   * - ``orford.lef``
     - abstract: pins as in the DEF, M1 to M9 blocked over the whole outline
   * - ``orford.v``
     - routed netlist, without fill, decap and tap cells
   * - ``orford_ss.lib``, ``orford_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``orford_ss.spef``, ``orford_ff.spef``
     - parasitics extracted from the routed DEF
   * - ``orford_func.sdc``, ``orford_shift.sdc``
     - constraints of the functional and the scan shift mode

The SPEF files are extracted from the routed DEF with the platform's rules
and the via resistances of its ``setRC.tcl``, as the sign-off timing
extracts them. The rules have one RC model, so the SS and FF files are the
same. Each timing model is written in a session of its own, in which only
that corner's libraries are loaded, from the layout's constraints without
``set_driving_cell``, because the model would otherwise count the driving
cell into every arc. The models drop the exceptions that name a
``-to`` point, which leaves the reset inputs timed as ordinary inputs, and
have no arc for ``axi_bresp[1:0]`` and ``axi_rresp[0]``, which the block does
not read.

The SDC files are written after the constraints are read on the routed
database, so every port delay names the register at the mean clock arrival
(``-reference_pin``) as the sign-off timing does. Their
``set_driving_cell`` names no library, so each corner takes the cell from
its own. The SRAM models have one Liberty view for every corner, and the
constraints derate them by 10%.

The netlist and the SPEF files name every cell and net flat, with a dot
between the levels of the design, and no name holds the SPEF divider
(``/``). The temporal scaler and the window's divider, which synthesis
builds alone, are named the same way (``g_context[0].u_context.u_temporal_scale._00307_``).

Every build ends with a check of the views against the routed DEF: all nine
files present, the LEF pins and shapes equal to the DEF's, the netlist ports,
the setup, hold and clock-to-output arcs of both models, a shorter
clock-to-output at FF than at SS on every output, equal net counts in both
SPEF files, the clocks of each mode and the GDS top cell and outline. The
views are then read as a timer at the top reads them.

Reading the views
-----------------

``make handoff`` reads each revision's views in one OpenSTA session for
each corner (``flow/handoff_read.tcl``). The session reads the Liberty of
the kit's cells and of the SRAM macros, the netlist, that corner's SPEF and
the SDC of each mode, and no DEF or database. Each mode links the netlist
afresh, so that none of the other mode's constraints stays, and the SPEF is
read after the SDC, because a port load that is set after the parasitics is
timed without them.

A top that times the block in OpenSTA needs one change to the kit's
Liberty. OpenSTA takes the unconditional CLK to GCLK arc of the ASAP7 ICG
cells for the default of their conditional fall arcs, and drops it while one
of those conditions holds. In scan shift SE is held high, so every clock
gate then passes no rising edge and its registers go untimed.
``scripts/icg_liberty.py`` writes copies of the sequential libraries
without the conditions that hold with SE high, and the session reads these.

The reading fails on any of the following:

* a net that has wires in the routed DEF is missing from a SPEF file, or
  the timer leaves it unannotated;
* a SPEF name holds the divider unescaped, which a reader splits into
  instances that the flat netlist does not have;
* the session prints a warning other than the kit's own (1212, timing
  groups on output pins) or an error;
* the worst setup or hold of a mode at a corner lies more than 3 ps from
  the figure of the sign-off run of the same layout
  (``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` in its
  ``report.json``, whose inputs must list the routed DEF with the same
  SHA-256). Without that report the figures are printed and the reading
  fails.

The tolerance is derived from release 1.0's base layout (r25). Views built
from it as above, whose SPEF equals sign-off's extraction apart from its
header, gave seven of the eight figures within 0.01 ps of sign-off's, and
functional setup at FF 1.47 ps low. That difference comes from the register
that the port budgets count from, which the SDC names once for each mode
and sign-off picks at each corner. A tolerance of 3 ps, 0.35% of the
``clk`` period, is twice that and still catches a change of parasitics: the
views of release 1.0, whose SPEF came from the layout tool's own extraction
with 7.5% more wire capacitance, read setup 6.6 ps low at SS.

Other views, such as a release's, are read with ``make handoff-read
READ_VIEWS=DIR READ_DEF=DEF READ_REPORT=JSON READ_REPORT_DEF=NAME``, where
``READ_REPORT_DEF`` is the DEF's name among the report's inputs
(``build/flow/final.def`` or ``build/eco/eco_final.def``).

Pins
----

Every signal pin is 24 nm wide on its layer's track. The west and east pins
are on M4, the north and south pins on M5. Buses run in bit order, bit 0
first, in the direction given.

.. list-table::
   :header-rows: 1
   :widths: 9 40 23 28

   * - Edge
     - Pins, in order
     - Direction of the order
     - Span, um
   * - west
     - ``cu_valid``, ``cu_ready``, ``cu_data[0:127]``
     - north to south
     - y 174.588 to 88.140
   * - east
     - ``mo_valid``, ``mo_ready``, ``mo_data[0:127]``
     - north to south
     - y 174.588 to 88.140
   * - north
     - ``axi_rdata[0:127]``, ``axi_rresp[0:1]``, ``axi_rlast``,
       ``axi_rvalid``, ``axi_rready``
     - west to east
     - x 4.140 to 96.540
   * - north
     - ``axi_araddr[0:39]``, ``axi_arlen[0:7]``, ``axi_arsize[0:2]``,
       ``axi_arburst[0:1]``, ``axi_arvalid``, ``axi_arready``
     - west to east
     - x 97.212 to 135.036
   * - north
     - ``axi_awaddr[0:39]``, ``axi_awlen[0:7]``, ``axi_awsize[0:2]``,
       ``axi_awburst[0:1]``, ``axi_awvalid``, ``axi_awready``
     - west to east
     - x 135.708 to 173.532
   * - north
     - ``axi_bresp[0:1]``, ``axi_bvalid``, ``axi_bready``
     - west to east
     - x 174.204 to 176.316
   * - north
     - ``axi_wdata[0:127]``, ``axi_wstrb[0:15]``, ``axi_wlast``,
       ``axi_wvalid``, ``axi_wready``
     - west to east
     - x 176.988 to 279.180
   * - south
     - ``scan_in[0:15]``, ``scan_en``
     - west to east
     - x 81.660 to 129.660
   * - south
     - ``axi_rst_n``, ``axi_clk``, ``clk``, ``core_rst_n``
     - west to east
     - x 135.660, 139.692, 143.676, 147.660
   * - south
     - ``scan_out[0:15]``
     - west to east
     - x 153.660 to 201.660

Pins of one group are spread evenly and snapped to the 48 nm tracks, so
neighbouring pins stand one of two track counts apart: 0.672 or 0.624 um on
the west and east edges, 0.720 or 0.672 um along the north edge (which holds
its 394 pins as one evenly spread row), about 3.0 um for the scan inputs and
about 3.2 um for the scan outputs.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Clock
     - Period
     - Source
     - Insertion delay in the models, min to max
   * - ``clk``
     - 0.847 ns
     - the decoder core clock
     - 248 to 325 ps at SS, 149 to 204 ps at FF (r30, both revisions)
   * - ``axi_clk``
     - 1.25 ns
     - the clock of the AXI fabric on the north edge
     - 195 to 221 ps at SS, 124 to 140 ps at FF (r30, both revisions)

The two clocks are asynchronous to each other, and every crossing lies
inside the block's AXI FIFOs, so the top needs no exception between them.
In scan shift both clocks run at 10 ns. The insertion delays are the models'
clock tree paths at the smallest input slew, read by
``scripts/clock_table.py`` from the views of release 1.2's layouts (r30),
which replace the figures of release 1.1's views (224 to 307 ps for ``clk``
at SS, r27). Port budgets
count from the mean clock arrival at the port registers, so a top that
balances its clocks to the block must take these delays into account.

``scripts/clock_table.py`` prints this table from one revision's views, for
example ``python3 scripts/clock_table.py build/handoff/base --run r30 --def
build/flow/final.def``. It reads the periods from the SDC files and the
insertion delays from each model's clock pin at the smallest input slew,
from the lower of the rising and falling ``min_clock_tree_path`` to the
higher of the rising and falling ``max_clock_tree_path``, and names the run
and the layout's DEF by SHA-256. Every figure in this guide names the run
whose layout it comes from, and a table from the generator carries its run
in the heading of the insertion delays.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer of their own clock inside the block.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Clock
     - Minimum assertion
   * - ``core_rst_n``
     - ``clk``
     - 16 cycles of ``clk`` and 16 of ``axi_clk``: 20 ns in the functional
       mode, 160 ns in scan shift
   * - ``axi_rst_n``
     - ``axi_clk``
     - as ``core_rst_n``

The same lengths hold when both resets are asserted together, in either
order. What each reset clears is given in the Orford specification, section
Resets.

Port budgets
------------

The input and output delays of every port, its drive (``BUFx4_ASAP7_75t_L``)
and its load (10 fF) are given in the port table of the Orford interface
document, and the SDC files of both modes carry them. The top must meet them
at the pins, counted from the mean clock arrival of the block's port
registers.

Power
-----

The block is fed only through M9. Its supply pins are vertical M9 straps,
0.544 um wide on a 10.8 um pitch, which the top must connect to along their
length.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Net
     - Straps
     - Centre lines, x in um
     - Extent, y in um
   * - ``VDD``
     - 26
     - 10.004 + 10.8 k, k = 0 to 25
     - 2.151 to 176.589
   * - ``VSS``
     - 26
     - 4.860 + 10.8 k, k = 0 to 25
     - 2.120 to 176.620
   * - ``VSS``
     - 2
     - 94.516 and 256.276
     - 2.120 to 86.980, over the macro row

M8 is used inside the block for straps 0.8 um wide over the SRAM row, which
join the macros' M4 rails to M9, and carries no pin. The abstract blocks M1
to M9 over the whole outline, so the top connects to the block only on the
M9 pin shapes. The block's grid stacks from the M1 and M2 rails straight up
to M9 (``flow/pdn.tcl``).

The static IR-drop limit is 3% of 0.63 V (18.9 mV) per rail. Run r30
measured 1.43% on ``VDD`` and 1.11% on ``VSS`` in the base (and in the ECO),
with ideal sources on the 26 VDD and 28 VSS M9 pin shapes, so the block
takes at most 48% of the limit and leaves 1.57% (9.9 mV) for the top's grid
down to these pins. The power of the workload run was 144.0 mW in the base
and 144.0 mW in the ECO (r30; r27 read 145.2 mW in both).

The SRAMs take 107.6 mW of that figure, and none of it is characterized
data. The analysis takes 73.2 mW from the power tables of the SRAM models'
Liberty and adds the specification's estimate below, which the limits give
for each macro (34.4 mW in all):

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Macro
     - Power, mW (estimate)
     - Count
     - Total, mW (estimate)
   * - ``fakeram_256x128``
     - 2.4
     - 6
     - 14.4
   * - ``fakeram_256x64``
     - 1.5
     - 8
     - 12.0
   * - ``fakeram7_256x32``
     - 1.0
     - 8
     - 8.0
   * - all macros
     -
     - 22
     - 34.4

AXI bandwidth
-------------

Each CTU costs one 167-beat slot read on R and one 167-beat slot write on W,
16 bytes a beat. The block is built with one context. The figures below are
derived in the Orford specification, section AXI bandwidth, and assume a
fabric at 800 M beats/s on each channel.

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - Workload, one context
     - CTU every
     - Bandwidth on R and on W
   * - 8x4 and 4x8 CUs (the small-CU rate)
     - 1,024 cycles (868 ns)
     - 192 M beats/s (3.08 GB/s), 24% of the channel
   * - larger CUs
     - as little as 512 cycles (434 ns)
     - 385 M beats/s (6.16 GB/s), 48% of the channel

The reads need not arrive in time for small CUs, which have no temporal
candidate. The writes must keep pace, or write-back waits on the writer. A
fabric that gives less bandwidth lowers the rate in proportion.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Revision
     - Change
   * - base
     - As specified. The merge level field of the slice packet is ignored,
       so merge estimation regions take the minimum size.
   * - ECO
     - Each context keeps the three ``merge_level`` bits of its slice packet.
       Spatial merge neighbours inside the current merge estimation region
       are unavailable, and only a CU that ends a region updates the history
       table. AMVP is unchanged. The ports, pins, outline, supply and clock
       trees are those of the base revision, and at most 150 cells are added
       and 600 moved.

The ECO is applied by script to the base's routed database (``make
eco-layout``), so the views of both revisions have the same form and the
same pins. The timing models and SPEF files differ only around the changed
logic.

Sign-off status
---------------

Both revisions are signed off and form release 1.2: ``make signoff`` on a
clean clone of commit 610896f (run r30) built the base, built the ECO on
that base, passed both revisions' own checks and ended SIGNOFF PASS for
both (28 checks for the base, 29 for the ECO, ``runs/r30_release.rst``).
It replaces release 1.1 (run r27, commit 62899ef), whose views must not be
integrated with the RTL of 1.2.

Release 1.2 mends five faults found at the ports: the AMVP compare of
rounded predictors, a collocated slot read before the engine's own writes
of that slot were answered, the row-0 interlock above one context, the
reset assertion across the FIFO halves and the small-CU rate above one
context. The base was laid out again, so its pins, pin order and outline
stay, but its clock insertion delays and port timing are new (section
Clocks). The ECO adds 72 cells on the new base. The base reads the history
fold through one kept AND gate so that the ECO can reach it by one pin
(``doc/specification.rst``, section ECO readiness). The ECO moves no cell,
leaves the clock tree, pins, pin order and outline unchanged, and is proved
equal to the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 32 8 32

   * - Check
     - Base revision
     - Run
     - ECO revision
   * - setup, functional mode
     - met, +9.7 ps at SS, +86.5 ps at TT, +124.9 ps at FF
     - r30
     - met, +10.9 ps at SS, +88.4 ps at TT, +123.8 ps at FF
   * - hold, both modes
     - met, +5.3 ps at FF, +15.0 ps at TT, +21.8 ps at SS
     - r30
     - met, +5.3 ps at FF, +15.0 ps at TT, +22.4 ps at SS
   * - other timing checks (clocks, electrical, sdc, constrained,
       exceptions, corners, parasitics)
     - passed
     - r30
     - passed
   * - equivalence and RTL
     - passed; the rtl check rests 155 of 57,895 compare points on random
       cycles
     - r30
     - passed; 162 of 57,925 on random cycles
   * - DRC
     - passed on 105 of 522 windows, and on four further draws of 105
     - r30
     - passed on 105 of 522 windows, and on four further draws of 105
   * - LVS
     - passed
     - r30
     - passed
   * - static IR drop
     - passed, 1.43% on ``VDD``, 1.11% on ``VSS``
     - r30
     - passed, 1.43% and 1.11%
   * - power (SRAM power an estimate)
     - 144.0 mW
     - r30
     - 144.0 mW
   * - bench, coverage, mutants
     - passed, 5 mutant survivors
     - r30
     - passed, 5 mutant survivors
   * - gate-level bench
     - passed, 12 runs on both netlists
     - r30
     - passed, 12 runs on both netlists, ``eco_levels`` among them
   * - frozen (clock tree, pins, pin order, outline)
     - not applicable
     - r30
     - passed, 10 new registers on existing leaves
   * - cells added and moved (at most 150 and 600)
     - not applicable
     - r30
     - 72 added, 0 moved, 79 spares used
   * - hand-off views and their check
     - built and read, every figure within 0.17 ps of sign-off's
       (``make handoff``)
     - r30
     - built and read, every figure within 0.48 ps of sign-off's
