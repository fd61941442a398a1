002 First placement
===================

This is the first run of the whole CI flow (``make ci-flow``) on the RTL of
commit 27e2386 at ``POLY_ARG_WIDTH`` 16, with every macro on the north edge
(run 001). It took 89 s on four threads, synthesis 8 s of it.

.. image:: 002-placement.png

.. image:: 002-congestion.png

The first picture is the placement as drawn from the DEF. The second is the
share of routing tracks that the global route guides use in each 2.3 um
tile, over M2 to M7 and without M2 to M4 over the macros, from dark blue
(under 20%) through light blue (50 to 60%) to red (over 90%). It is an
estimate drawn from the guides, not the router's own capacity.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 26,299 (4,717 registers)
   * - Core and die
     - 165.24 x 82.62 um
   * - Utilization at the start (cells with scan flops, taps, macros)
     - 52.9%
   * - Placed cells, without taps
     - 27,321 (4,713 scan flops, 4 synchronizer flops)
   * - Taps and end caps
     - 2,372
   * - Utilization after placement
     - 53.8%
   * - ``clk`` worst and total setup slack at SS
     - +33.1 ps, 0 ps
   * - ``axi_clk`` worst and total setup slack at SS
     - +144.6 ps, 0 ps
   * - Global route overflow
     - 0 (11.4% of the tracks used, M2 24%, M3 24%)
   * - Equivalence of the placed netlist and the RTL
     - passed
   * - Scan chains
     - 8 on ``clk`` (555 or 556 flops), 1 on ``axi_clk`` (271 flops)

Clocks are ideal at this stage, with the 5% derates and the uncertainties of
the SDC. Hold was not timed.

Worst paths
-----------

The latest endpoints on ``clk`` are the luminance sum of stage 1
(``u_luma.y_s1``, +33 ps), the final sum of the PQ evaluation at stage 28
(``u_pq_r.code_s28``, +34 ps) and the c2 product of the curve at stage 14
(``u_curve.c2sq_odd_s14``, +48 ps)::

  Startpoint: rgb_s0[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_luma.y_s1[17]$_DFF_P_
     2    3.58   31.71   29.72  502.27 v _45237_/Y (XOR2x1_ASAP7_75t_SL)
     7    5.03   26.72   33.79  781.14 v _45383_/Y (AO21x2_ASAP7_75t_SL)
                                 33.10   slack (MET)

The stage-1 luminance path is 34 cells of full adders and carry logic with
short wires, so it is the logic of that stage, not the floorplan, that sets
it. It will lose its margin to the clock tree first. On ``axi_clk`` the
latest endpoints are the scan enable pins of the AXI read-back register,
because ``scan_en`` is left free in the flow.

What was not run
----------------

Clock tree, hold repair, routing and the sign-off checks other than the early
run were not part of this run.
