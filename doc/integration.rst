Margay-PQE integration notes
============================

These notes are for the owner of the camera processor's top level, who
places two copies of ``margay_pqe``. The function is in the specification,
the ports and registers in the interface description, and the floorplan and
budgets in the implementation plan.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``margay_pqe.gds``
   * - Abstract
     - ``margay_pqe.lef``
   * - Timing, per corner
     - ``margay_pqe_SS.lib``, ``margay_pqe_TT.lib``, ``margay_pqe_FF.lib``
   * - Netlist
     - ``margay_pqe.v``
   * - Parasitics
     - ``margay_pqe.spef``
   * - Constraints, per mode
     - ``margay_pqe_func.sdc``, ``margay_pqe_shift.sdc``
   * - Timing reports at SS and FF, leakage before and after the Vt recovery
     - ``reports/``

The kit has one set of extraction rules, so one SPEF file serves every
corner. Each timing view is written in a session of its own with one corner
loaded,
and from constraints without the driving cells, so that a fast view never
carries the slow corner's clock-to-output delays.

Clocks
------

``clk`` (941 ps) enters on the south edge and ``axi_clk`` (1,882 ps) on the
north edge. ``axi_clk`` must be divided from ``clk`` by two with its rising
edges aligned to every other rising edge of ``clk``, because the paths
between the two are timed as synchronous paths and carry no synchronizer.

The block's constraints allow 20 ps of skew between the two clock pins in
either direction, added to the uncertainty of every path between the clocks.
The top level must deliver the two pins within 20 ps of each other at every
corner. A larger skew can break hold on the handshake between the AXI
domain and the core, which no view of the block shows.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous inputs. Each passes a two-stage
synchronizer in its own domain, so assertion and release both need the
clock running. Hold each reset low for at least 16 ``clk`` cycles
(``rst_n``) or 8 ``axi_clk`` cycles (``axi_rst_n``) with both clocks running.
The resets may be applied alone or together.

Port timing
-----------

Port budgets count from the mean arrival of the port's clock at the block's
registers, as the implementation plan derives. The latency of the clock
trees is in the timing views. Every input is captured in a register near its
pin and every output leaves from a register, so the block adds no
combinational path between ports.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V typical. The grid is
fed from the processor's bumps on M9, which the plan assumes at a pitch of
60 um in both directions for each rail, each bump a 16 um pad over the M9
straps. Measured from the block's lower left corner, the VDD bumps are at
x = 8.7 + 60 i, y = 11.85 + 60 j and the VSS bumps at x = 38.7 + 60 i,
y = 11.85 + 60 j, so each rail has three columns and two rows over the
block. Place the block so that the processor's bumps fall there. The static drop limit of 3% is the block's own share, measured from
those pads. A different bump pattern needs the drop analysis to be run
again, and the drop of the top level's own grid adds to it.

The SRAM models carry no power. The drop analysis counts 3.0 mW for each
256x64 bank, 2.0 mW for each 256x32 bank and 1.0 mW for each 32x46 table,
which are estimates.

Scan
----

Nine chains are stitched in the layout: chains 0 to 7 on ``clk`` and chain 8
on ``axi_clk``. ``scan_en`` is 1 in shift mode, where both clocks run at
5 ns. Each ASAP7 scan flop drives its next stage from QN, so a chain with an
odd number of flops delivers its pattern inverted. The lengths and
inversions are printed by ``make scan-shift``.

Firmware
--------

Load the curve and PQ tables and send the map only in vertical blanking,
which must last at least 16,384 ``clk`` cycles. Write FRAME_WIDTH and
FRAME_HEIGHT for the next frame before the first beat of its map.
Settings written during a frame take effect at the next start of frame.
