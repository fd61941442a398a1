007 Balanced clock trees, Vt recovery and ECO
=============================================

This run took the RTL of commit ac31f07 (``POLY_ARG_WIDTH`` 18) through the
whole flow with ``make layout``, in 4 to 5 minutes from a clean build
folder: the clock stage with both trees balanced and the memories on the
register tree, routing into ``closed``, the Vt recovery, the ECO, the GDS
and the hand-off views. The sign-off command's timing and layout groups
were then run on ``build/flow/final.def`` with ``--only timing,layout``.
The figures below are those of the last build, on the power grid of
run 008.

.. image:: ../doc/layout.png

Clock trees
-----------

In run 005 the ``axi_clk`` tree reached its registers 30 to 47 ps before
the ``clk`` tree, and the memories sat on a tree of their own. The clock
stage now takes the memories off ``clk`` before the tree is built and adds
BUFx4 cells at the ``axi_clk`` root while that clock arrives more than half
a buffer delay early. One buffer closed the gap on the placement's
estimates::

  Clock tree: mean arrival at SS, clk 196.7 ps, axi_clk 173.7 ps
  Clock tree: 1 delay buffers on axi_clk, mean arrival 199.8 ps

The first version hung each memory straight on the nearest ungated leaf
net. The sign-off clocks check then failed on one register of such a leaf,
whose slew the memory's clock pin had raised::

  fail slew/func/TT: 60.838 ps (at most 60), u_curve.ram_addr_even[2]$_DFF_P_/CLK; 1 of 4783 pins over

Each memory now gets a buffer of its own, of the leaf buffer's master and
fed from the leaf buffer's input net, so the register leaves keep their
load. On the routed wires the ``clk`` tree came out about 10 ps faster than
estimated and the ``axi_clk`` tree did not, so ``axi_clk`` now ends a
little late instead of early. The arrivals below are on the extracted
final layout, midway between early and late.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 007
   * - ``clk`` tree buffers
     - 306
     - 307, and 9 for the memories
   * - ``clk`` register arrival at SS
     - 201 to 219 ps (builder's estimate)
     - 181.7 to 193.9 ps, mean 186.6 ps
   * - ``axi_clk`` register arrival at SS
     - 172 ps (builder's estimate)
     - 199.6 to 201.6 ps, mean 200.7 ps
   * - Mean ``axi_clk`` minus mean ``clk``, SS and FF
     - -30 to -47 ps
     - +14.1 ps, +9.8 ps
   * - Memory clock arrival at SS
     - on a tree of their own
     - 201.8 to 213.6 ps
   * - Hold buffers, clock stage and routing
     - 2,543
     - 2,764

Vt recovery and ECO
-------------------

The recovery moved LVT and SLVT cells with slack to RVT until 40% of the
cells were RVT, then SLVT cells with slack to LVT. Cells on paths that fell
under the floor of 15 ps of setup slack were put back. The ECO found
nothing to repair and changed no cell::

  ECO: parasitics extracted, setup 15.2 ps, hold 6.7 ps, 0 slew, 0 capacitance, 0 fanout violations
  ECO: nothing to repair, 0 cells added, 0 removed, 0 changed

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (``closed``)
     - Final (after recovery and ECO)
   * - Logic cells, without taps and fill
     - 31,407
     - 31,407
   * - SLVT, LVT, RVT
     - 17.40%, 82.58%, 0.01%
     - 7.26%, 53.50%, 39.24%
   * - Cell leakage at TT
     - 84.6 uW
     - 41.7 uW
   * - Leakage at TT with the memories' Liberty figures
     - 1.2447 mW
     - 1.2018 mW
   * - ``clk`` setup at SS (flow extraction)
     - +26.7 ps
     - +15.2 ps
   * - ``axi_clk`` setup at SS
     - +156.9 ps
     - +95.4 ps
   * - ``clk`` hold at SS and FF
     - +14.2 ps, +6.3 ps
     - +21.1 ps, +6.7 ps
   * - ``axi_clk`` hold at SS and FF
     - +28.1 ps, +7.1 ps
     - +43.6 ps, +15.3 ps

The memories' leakage (1.16 mW) comes from their Liberty views, which are
typical only, so the totals are estimates. The cell leakage is the figure
that the recovery moves.

Power grid
----------

The first sign-off subset of this run, on the grid of run 005, failed the
static drop on VSS, which run 008 records and mends::

  fail drop/VSS: 6.3666 % (at most 3), 44.6 mV at u_pq_b.u_table.u_macro (139.92, 77.904)

One trial on the old bump pattern, with M8 and M9 straps of 1.6 um every
6 um for each rail in place of 12 um, gave 4.13% (28.9 mV at the same
table). The mesh then carried about 16 mV, and the rest lay between the
mesh and the PQ tables, whose M4 pins met a single M5 strap of each rail.

Sign-off subset
---------------

``signoff run signoff/margay_pqe.toml --only timing,layout`` on the final
DEF passed all 14 groups that it ran (placement, grid, parasitics,
electrical, slack, corners, routing, macros, power, ir, constrained,
clocks, exceptions, sdc)::

  figures: ... power_mw=57.611 period_ns=0.941 setup_slack_ns=0.021185 hold_slack_ns=0.00658
  clock_skew_ns=0.017858 port_skew_ns=0.008298 clock_slew_ps=24.407 ir_drop_pct=2.219

.. list-table::
   :header-rows: 1

   * - Figure (sign-off extraction)
     - SS
     - TT
     - FF
   * - Setup slack, ``func``
     - +21.2 ps
     - +241.2 ps
     - +254.7 ps
   * - Hold slack, both modes
     - +21.1 ps
     - +11.6 ps
     - +6.6 ps
   * - Mean arrival, ``clk`` and ``axi_clk``
     - 185.3 ps, 199.2 ps
     - 134.8 ps, 146.5 ps
     - 106.7 ps, 116.3 ps

Its own extraction read setup 6 ps better than the flow's (15.2 ps).

Not checked
-----------

The whole sign-off (function, equivalence, crossings, DRC and LVS) was not
run in this record. The scan shift simulation passed on the final
netlist (9 chains, 4,779 flops, 1,144 shifts). The memories' views are typical only, so every path through them
and the IR drop are estimates.
