049 Release 4.0: clock tree, routing and Vt recovery
====================================================

``make layout`` on the floorplan of run 048 (trial C), with release 3.1's
stages and settings: spares after global placement, the memory branch at
the root of the tree with a 15 ps bound on the register tree, routing with
repair, the Vt recovery and the ECO stage. The whole layout, its GDS, clock
figures and hand-off views took 8 min 38 s (``build/flow``). Release 3.1's
figures come from its own build of run 045.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 3.1
   * - ``clk`` sinks, buffers, levels
     - 4,573, 347, 8
     - 4,598, 354, 7
   * - ``axi_clk`` sinks, buffers, levels
     - 276, 64, 9
     - 275, 59, 8
   * - Spare flops on ungated leaves
     - 60 on 26 leaves
     - 84 on 35 leaves
   * - Memory branch
     - 7 buffers and 2 delay buffers
     - 8 buffers, no delay buffer
   * - Memories against their earliest driver at FF (flow estimate)
     - -5.8 to -15.2 ps
     - -11.6 to -19.9 ps
   * - Memories against their drivers' mean at SS (flow estimate)
     - -20.1 to -29.7 ps
     - -30.5 to -38.1 ps
   * - Hold buffers put in by the tree and routing stages
     - 3,215
     - 2,697

The smaller outline holds the same sinks closer together, but the tree
builder made the ``clk`` tree one level deeper, and the mean register
arrival at SS rose by about 21 ps (the clock figures below). The memory
branch came out 36.6 ps ahead of the earliest driving register at FF, so
the delay loop kept two BUFx4 at its root and stopped with the latest
memory 5.8 ps ahead (the margin is 5 ps). The memories now lead their
drivers by 20 to 30 ps at SS instead of 30 to 38, and their input hold
before repair reads down to -21.9 ps (release 3.1: -14.2). The tree
stage put in 2,646 hold buffers (release 3.1: 2,154) and routing 569
(543). How many of the added ones serve the memory inputs was not
counted.

Clock figures of the final layout on the flow's extraction (``make
clock-figures``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean, spread, port skew
     - ``axi_clk`` mean, spread, port skew
     - Release 3.1 ``clk``
   * - SS
     - 239.14, 10.12, 5.79 ps
     - 250.72, 1.61, 0.79 ps
     - 217.97, 10.39, 5.16 ps
   * - TT
     - 174.13, 9.81, 5.11 ps
     - 184.30, 1.67, 0.77 ps
     - 158.24, 11.58, 6.02 ps
   * - FF
     - 137.45, 11.46, 4.54 ps
     - 146.01, 2.02, 1.03 ps
     - 124.79, 11.35, 5.39 ps

Routing
-------

Detailed routing closed with no violation (trial A's pins had left 123,
run 048). Signal wire 175,475 um and 326,768 vias (release 3.1: 172,096 um
and 323,949). The router reports the design area as 8,256 um2 at 70% of
the core (release 3.1: 8,253 um2 at 59%).

.. list-table::
   :header-rows: 1

   * - After routing, flow extraction
     - Release 4.0
     - Release 3.1
   * - Setup SS ``clk`` / ``axi_clk``
     - +31.2 / +232.2 ps
     - +38.2 / +280.6 ps
   * - Hold SS / FF ``clk``
     - +19.9 / +6.9 ps
     - +20.0 / +6.6 ps

Vt recovery and ECO
-------------------

The recovery took setup at SS from +31.2 ps to +15.3 ps, its floor being
15 ps. The ECO stage found nothing to repair (setup +15.3 ps, hold +7.3 ps
at FF, no slew, capacitance or fanout miss).

.. list-table::
   :header-rows: 1

   * - Function cells after the recovery
     - Release 4.0
     - Release 3.1
   * - SLVT
     - 5,523 of 34,691 (15.92%)
     - 5,720 of 34,231 (16.71%)
   * - LVT
     - 15,769 (45.46%)
     - 15,424 (45.06%)
   * - RVT
     - 13,399 (38.62%)
     - 13,087 (38.23%)
   * - Cells' TT leakage before and after
     - 133.4 uW, 72.0 uW (71.8 without spares)
     - 117.7 uW, 71.4 uW

The leakage before the recovery is 15.7 uW higher than release 3.1's; its
causes were not split up. After the recovery the cells leak 0.6 uW more,
under the 83.8 uW ceiling. Final DEF 9871176a...,
netlist 8c5757e6... (SHA-256).

Own checks on this layout
-------------------------

The layout's own ``ci-flow`` passed the placement checks in both modes,
the equivalence check of the placed netlist against the RTL (EQUIVALENT,
exit 0) and the floorplan check. Run by hand before the whole sign-off:
xprop, scan shift (9 chains, 4,785
flops), gating on the RTL and the final netlist, the floorplan check, the
Vt mix, the leakage ceiling, the spare check (60 groups at their committed
places, flops at most 0.92 um from their groups, every function cell within
15.20 um of each spare gate kind and 13.28 um of a spare flop), the reuse
bench and the memory clock check on the RTL and the netlist passed. The
memory arrival check and the hand-off check need the sign-off's parasitics
and ran with run 050.
