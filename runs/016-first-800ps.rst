016 First synthesis, placement and layout at 800 ps
===================================================

This run took release 1.1's RTL, unchanged, through synthesis and the
layout flow at 800 ps (commits 1acfa5a to dfd8704, with the fixed outline
and the pin file of commit adfbb47 in the working tree). It is the
starting point of release 2.0, and it decided that the stage schedule
needs no new stage and no rewritten arithmetic.

Synthesis
---------

Against 800 ps, synthesis built 29,149 cells (4,783 registers), 7,079.6 um2
of cell area, and estimated the clock met with 2 ps to spare::

  [FLOW-040] 29149 cells, 4783 of them registers, area 7079.6; the clock of
  800 ps is met with 2 ps to spare, by an estimate of the layout

Release 1.1's netlist, synthesized against 941 ps, had 27,538 cells. The
products and squares that the speed-grade plan expected to need a
rewrite, with 23 to 25 full-adder levels at 941 ps, came out as compressor
trees with a parallel-prefix final adder once synthesis was given 800 ps.

Placement
---------

The floorplan is release 1.1's outline, 167.40 x 83.70 um, with the
macros where release 1.1 has them and every signal pin from the pin file.
Starting utilization was 54.2%, against the 53% that set the outline::

  Floorplan: cells 4142.3 um2, 4783 flops (+348.7 um2 as scan), about 2902 taps, macros 3013.2 um2
  Floorplan: core 167.400 x 83.700 um at 54.2%, against the 53% that set the outline

After detailed placement (30,496 cells, 4,655.6 um2) every endpoint met at
SS, with scan flops, clock gates, 5% derates and the uncertainty in, and
ideal clocks. Global placement ended at an overflow of 0.099. The table
gives every endpoint by clock pair and unit. No endpoint failed, so the
last column counts those under 40 ps (``flow/endpoints.tcl`` and
``scripts/endpoint_table.py``). The input-port rows of this placement are
left out, because its grouping put the paths launched from the ``clk``
port among them. The same table from run 020's placement has them.

.. list-table::
   :header-rows: 1

   * - Clock pair
     - Unit
     - WNS (ps)
     - Endpoints
     - Under 40 ps
   * - ``clk`` to ``clk``
     - ``u_luma``
     - 12.7
     - 782
     - 22
   * - ``clk`` to ``clk``
     - ``u_curve``
     - 14.1
     - 2,232
     - 68
   * - ``clk`` to ``clk``
     - ``u_gain``
     - 14.9
     - 396
     - 48
   * - ``clk`` to ``clk``
     - ``u_pq_g``, ``u_pq_b``, ``u_pq_r``
     - 15.9, 17.4, 18.6
     - 834 each
     - 17, 22, 23
   * - ``clk`` to ``clk``
     - ``u_exp2``
     - 16.1
     - 650
     - 11
   * - ``clk`` to ``clk``
     - ``u_map``
     - 25.9
     - 2,292
     - 18
   * - ``clk`` to ``clk``
     - ``u_core_ctrl``
     - 38.3
     - 477
     - 4
   * - ``clk`` to ``clk``
     - top level (pipelines, pixel registers)
     - 40.3
     - 4,482
     - 0
   * - ``clk`` to ``axi_clk``
     - ``u_axi``
     - 63.1
     - 476
     - 0
   * - ``axi_clk`` to ``clk``
     - ``u_core_ctrl``, ``u_map``
     - 105.0, 170.7
     - 130, 51
     - 0
   * - ``axi_clk`` to ``clk``
     - ``u_pq_*``, ``u_curve``
     - 259.5 to 343.7
     - 247
     - 0
   * - outputs
     - top level
     - 110.2
     - 90
     - 0

The paths from ``axi_clk`` to ``clk`` that the speed-grade review named
(``frame_width`` and ``frame_height`` into ``u_map.u_writer``,
``core_req`` into ``core_rdata``) met with 105 ps or more, because the
netlist synthesized at 800 ps is shallower there too. No exception was
added for them.

First layout
------------

The clock tree, routing and repair then ran as in release 1.1, with setup
repair aimed at 0 ps. Routed and extracted at SS, setup met with 3.7 ps
and hold with 16.4 ps (5.5 ps at FF)::

  SS clk max wns 3.7 tns 0.0 endpoints 14036
  SS clk min wns 16.4 tns 0.0 endpoints 14036
  FF clk min wns 5.5 tns 0.0 endpoints 14036

The Vt recovery then stopped::

  Vt recovery: before, setup 3.7 ps, hold 5.5 ps
  Error: vt_recovery.tcl, 113 Vt recovery: setup is under 3.7 ps on paths with no moved cell

Two causes stood behind the small margin. The repair goes by the worst
end, and that was the path from ``scan_en`` into the test enable of the
first clock gate, which the flow timed at 800 ps only because it leaves
``scan_en`` free to repair shift paths for hold. No mode has that path at
800 ps, and repair could not shorten it, so it stopped with the datapath
at a few ps. The netlist had also been synthesized with the layout's own
derate, so it came to placement with little room.

The recovery's own stop came from moved cells that load a failing path's
nets without lying on it, which the recovery did not put back.

What followed
-------------

Commits adfbb47 and 0cc194a took these fixes into run 020: setup repair
aims at 25 ps after placement, the clock tree and global routing, the
flow no longer times ``scan_en``'s setup paths at the functional period,
the recovery also puts back moved cells on a failing path's nets, and
synthesis builds against a late derate 5% above the layout's.

The picture and the congestion map of this placement are
``runs/016-placement.png`` and ``runs/016-congestion.png``.
