005 First route to GDS
======================

This run took the RTL of commit ac31f07, where ``POLY_ARG_WIDTH`` is 18,
through every stage of the flow to a merged GDS (``make ci-flow gds``), in
2 min 47 s, with four threads for each stage and eight for routing.

.. image:: 005-placement.png

.. image:: 005-congestion.png

The congestion map is drawn as in run 002. The global route used 11.6% of
the tracks (M2 25%, M3 24%, M4 7%) with no overflow. The channel between
the curve banks and the east side of the PQ tables are the busiest places,
where the macros' pins meet the rows.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Route (extracted)
   * - ``clk`` setup slack at SS
     - +42.6 ps
     - +6.4 ps
     - +24.6 ps
   * - ``axi_clk`` setup slack at SS
     - +181.9 ps
     - +70.2 ps
     - +96.4 ps
   * - ``clk`` hold slack at SS and FF
     - not timed
     - +13.4 ps, +5.6 ps
     - +19.4 ps, +6.7 ps
   * - ``axi_clk`` hold slack at SS and FF
     - not timed
     - +24.5 ps, +5.2 ps
     - +15.2 ps, +7.6 ps
   * - Total negative slack, every clock and corner
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 27,394 (4,783 registers)
   * - Core and die
     - 167.40 x 83.70 um, 52.9% at the start
   * - Placed cells after detailed placement, without taps
     - 28,609
   * - Cells after routing, without taps and fill
     - 31,360 (2,543 hold buffers among them)
   * - Taps and end caps, fill
     - 2,392, 40,232
   * - Utilization after routing (cells and macros over the core)
     - 55%
   * - Router violations
     - 0
   * - ``clk`` tree
     - 306 buffers, latency 201 to 219 ps at SS, skew 18 ps
   * - ``axi_clk`` tree
     - 20 buffers, latency 172 ps at SS, skew 1 ps

The latest endpoints after routing are the interpolator's odd product at
stage 8 (``u_map.u_interp.prod_odd_s8``, +24.6 ps), the gain product at
stage 22 (``u_gain.scaled_s22``, +26.4 ps) and the curve position at stage
10 (``u_curve.position_s10``, +27.2 ps). The closest hold endpoints at FF are
scan inputs of the curve's stage 13 and 14 registers (+6.7 ps).

The sign-off command's timing group (``--only timing``) on this DEF, with
the port entries that the early run needed, passed all eight of its checks:
parasitics, electrical, corners, slack, clocks, exceptions, constrained and
sdc. It read the slack on its own extraction as::

  figures: period_ns=0.941 setup_slack_ns=0.029928 hold_slack_ns=0.006868

Its paths through the memories are estimates, because their views are
typical only. The placement, macros, grid and routing checks passed too,
and the antenna check does not apply to this kit::

  figures: die_area_um2=14011 core_area_um2=14011 cell_area_um2=4691.8 wire_length_um=1.613e+05

Open points
-----------

The ``axi_clk`` tree arrives about 30 to 47 ps before the ``clk`` tree, so
the two are not yet balanced to a common insertion delay. Hold between the
clocks is met with the 28 ps of inter-clock uncertainty, but the gap spends
setup slack on paths from ``axi_clk`` to ``clk``.

The memories' clock pins are on the ``clk`` tree as the builder placed them,
not moved onto the register tree.

The memories have no layout in the kit, so the GDS holds them as empty
cells. DRC, LVS, static IR drop with the feed points and power were not
run, nor the function, equivalence and crossing checks of the sign-off
command. The placed cell count, 31,360 without taps and fill, is far from
the 50,000 that the size target names, at the widest allowed argument.
