r21: the base revision's hand-off views on r18's layout
======================================================

Why: the hand-off views had been built on r16's layout, before the motion
store's room fix gave r18 a new netlist and layout.

What was run: ``make handoff-base PNR_THREADS=8`` at commit 7d39501, on the
build folder of r18 (RTL and layout inputs of 11552f3; no stage of the flow
was redone), 38 s. Each corner's parasitics and timing model are written in
a session of their own that loads only that corner's libraries, so the fast
model cannot take the slow delays. ``scripts/check_handoff.py`` read all
views and passed.

Excerpt of ``build/handoff/work/base/check.log``::

  orford.gds          156,634,298 bytes
  orford.lef              111,560 bytes
  orford.v             12,809,461 bytes
  orford_ss.lib         1,859,458 bytes
  orford_ff.lib         1,845,760 bytes
  orford_ss.spef      154,130,423 bytes
  orford_ff.spef      154,130,511 bytes
  orford_func.sdc         740,704 bytes
  orford_shift.sdc        741,393 bytes
  lef: 693 pins, 745 shapes, 0 unlike the def; size 283.338 x 178.74 um
  netlist: 691 ports
  ss model: 284 inputs with setup and hold, 384 outputs with clock-to-output arcs; arcs by type {'hold_rising': 285, 'max_clock_tree_path': 2, 'min_clock_tree_path': 2, 'min_pulse_width': 2, 'minimum_period': 2, 'rising_edge': 768, 'setup_rising': 285}
  ss model: inputs with no arc ['axi_bresp[0]', 'axi_bresp[1]', 'axi_rresp[0]']
  ff model: 284 inputs with setup and hold, 384 outputs with clock-to-output arcs; arcs by type {'hold_rising': 285, 'max_clock_tree_path': 2, 'min_clock_tree_path': 2, 'min_pulse_width': 2, 'minimum_period': 2, 'rising_edge': 768, 'setup_rising': 285}
  ff model: inputs with no arc ['axi_bresp[0]', 'axi_bresp[1]', 'axi_rresp[0]']
  longest clock-to-output at ff from axi_clk: 323.4 ps (scan_out[15])
  longest clock-to-output at ff from clk: 348.3 ps (scan_out[1])
  longest clock-to-output at ss from axi_clk: 528.4 ps (scan_out[15])
  longest clock-to-output at ss from clk: 595.5 ps (scan_out[1])
  ss spef: 94537 nets
  ff spef: 94537 nets
  func sdc: clocks {'clk': 847.0, 'axi_clk': 1250.0}, 1372 port delays
  shift sdc: clocks {'clk': 10000.0, 'axi_clk': 10000.0}, 1372 port delays
  gds: top cell orford, 237 cells, bounding box (0,0;283.338,178.74)
  handoff check: PASS, build/handoff/base

Minimum periods that the models report (``report_clock_min_period``, ports
left out): ``clk`` 846.38 ps at SS and 526.83 ps at FF, ``axi_clk`` 831.22 ps
at SS and 482.48 ps at FF. The clock tree paths at the smallest input slew,
which ``doc/integration.rst`` gives the top, are 259 to 327 ps (``clk``) and
186 to 202 ps (``axi_clk``) at SS, 154 to 194 ps and 118 to 129 ps at FF.

Not done: the ECO revision's views (``make handoff-eco``), which need the
routed ECO rebuilt on r18's layout.
