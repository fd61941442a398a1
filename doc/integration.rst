Margay-PQE integration notes
============================

These notes are for the owner of the camera processor's top level, who
places two copies of ``margay_pqe``. The function is in the specification,
the ports and registers in the interface description, and the floorplan and
budgets in the implementation plan.

Hand-off views
--------------

``make handoff`` writes every view of release 1.1 into ``build/handoff/``,
and ``make handoff-1.0`` writes release 1.0's into ``build/handoff-1.0/``.
Release 1.1 is an ECO on release 1.0's layout, so its abstract, pins,
clock tree and power grid are release 1.0's, and its views differ only in
the 38 output and flag registers' input logic:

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
loaded, with the extracted wires, and from constraints without the driving
cells, so that a fast view never carries the slow corner's clock-to-output
delays.

The views' clock-to-output arcs and clock tree paths are nominal, while
their setup and hold arcs already hold the block's 5% derates. Derate the
block's instance as you derate your own cells (5% early and late on cell
delays, which a global ``set_timing_derate`` does). With that, ``make
handoff-check`` finds every port of the view within 1.3 ps of the netlist
timed flat on the hand-off parasitics, at SS, TT and FF, in both releases
(runs 012 and 014), and release 1.1's figures lie within 0.15 ps of release
1.0's. The hold arcs of
``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_arvalid`` are the exception,
2.4 to 6.3 ps more demanding than the flat paths, which is on the safe side.

The hand-off parasitics come from the layout flow's extraction, and the
sign-off command extracts afresh with its own. Against the netlist timed on
the sign-off parasitics, the view lies within 4.6 ps at FF, 6.9 ps at TT
and 11.3 ps at SS. The largest gaps are the AXI read data outputs, whose
clock-to-output times the hand-off extraction gives later (up to 11.3 ps
late and 8.5 ps early at SS, 4.6 and 3.8 ps at FF), and ``scan_in``, which
the view lets change up to 8.4 ps earlier at SS and 3.6 ps at FF. That is
pessimistic for setup and optimistic by the same amount for hold, so keep
4 ps of hold margin at FF on the block's outputs and on ``scan_in``.

The two resets are bounded inside the block by a 300 ps maximum delay that
ignores clock latency, so the view's setup arcs on them are not comparable
and your reset tree needs its own bound.

The constraints of each mode are plain SDC that reads without this project
or its tools. Their port budgets count from one register of each clock
whose arrival lies within 0.2 ps of the mean register arrival at SS, TT and
FF (``-reference_pin``), so one file serves every corner. In shift mode,
OpenSTA with the kit's clock gate view passes no rising edge through a gate
whose ``SE`` is 1, so the ``clk`` reference register and every gated
register lose their clock there. Time shift mode with a copy of the
sequential view whose ICG clock arc has no ``when`` condition, as the
hand-off's shift reports are made.

Abstract
--------

The abstract is 167.40 x 83.70 um, the outline of the die. Signal pins are
on the edges that the floorplan gives them, on M4 at the west and east
edges and on M5 at the north and south edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - pixel in (63)
     - M4
   * - East
     - pixel out (39)
     - M4
   * - North
     - map, AXI4-Lite, ``axi_clk``, ``axi_rst_n`` (183)
     - M5
   * - South
     - ``clk``, ``rst_n``, scan (21)
     - M5

The block routes signals on M1 to M7 over its whole area, and its power
grid uses M5 to M9, so the abstract obstructs M1 to M9 over the whole
outline. Route nothing of the top level over the block. VDD and VSS are pins
on M9 only: 28 straps each, 1.8 um wide over the full height, VDD at
x = 1.2 + 6 i um and VSS 3 um east of each. The M8 straps below them
(1.8 um, horizontal, 6 um pitch) belong to the block. Rail and strap ends
reach up to 9 nm past the outline and the obstructions 23 nm, so keep other
metal and other copies at least the layer's spacing beyond that. Two copies
must not abut.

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

Balance the two copies, and the neighbors that exchange pixels with them,
to the insertion delay of each clock pin. The mean register arrival is the
figure that the port budgets count from. The timing views give the nominal
range over all registers and memories as their clock tree paths.

.. list-table:: Clock insertion from the pin (whole sign-off runs 011 and 014, the same in both releases, and the hand-off views at a 10 ps input transition)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean register arrival
     - View, min to max
     - Skew limit between the pins
   * - ``clk``
     - SS
     - 185.3 ps
     - 169.8 to 212.0 ps
     - 20 ps
   * - ``clk``
     - TT
     - 134.8 ps
     - 121.9 to 156.8 ps
     - 20 ps
   * - ``clk``
     - FF
     - 106.7 ps
     - 94.7 to 125.8 ps
     - 20 ps
   * - ``axi_clk``
     - SS
     - 199.2 ps
     - 194.4 to 205.6 ps
     - 20 ps
   * - ``axi_clk``
     - TT
     - 146.5 ps
     - 143.9 to 152.1 ps
     - 20 ps
   * - ``axi_clk``
     - FF
     - 116.3 ps
     - 114.8 to 121.2 ps
     - 20 ps

The same run reports a clock skew of 17.9 ps, and the registers next to the
ports lie within 6.4 ps (SS) to 8.3 ps (FF) of their clock's mean.

Pixel outputs
-------------

Every pixel output leaves from a register on ``clk``, with the budget of
375 ps to your register. In release 1.1 ``pix_out_data``, ``pix_out_sof``
and ``pix_out_eol`` are 0 in every cycle in which ``pix_out_valid`` is 0,
from the third rising edge of ``clk`` after ``rst_n`` falls, so you can
register the whole bus in every cycle, and a bus that is steady in blanking
stops your input registers toggling there. Release 1.0 leaves them
unspecified in those cycles. The change altered only the logic in front of
the output registers: the pixel outputs keep 369.4 ps of setup slack at SS
and 58.0 ps of hold slack at FF inside the budgets, within 0.3 ps of
release 1.0 (run 014).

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
block. The drop analysis feeds each rail at its own M9 straps under each
pad, at points 4 um apart along each strap within 8 um of the bump's
center (90 points for each rail). Place the block so that the processor's
bumps fall there. The static drop limit of 3% is the block's own share, measured from
those pads. A different bump pattern needs the drop analysis to be run
again, and the drop of the top level's own grid adds to it.

The specification states that the SRAM models carry no power and gives an
estimate for each memory: 3.0 mW for each 256x64 bank, 2.0 mW for each
256x32 bank and 1.0 mW for each 32x46 table, 17.0 mW for the nine. The kit's
memory views used here do carry clock-pin power, 26.9 mW for the nine on the
workload at TT (about 3.0 mW each), and sign-off adds the stated estimates
on top. The power and drop analysis therefore count the memories at 43.9 mW
and the block at 57.6 mW at TT on the workload (whole sign-off runs 011 and
014, one for each release), which gives 2.22% of drop on VDD and 1.66% on
VSS. Both memory figures are estimates, and counting them together is on the
safe side.

Scan
----

Nine chains are stitched in the layout. ``scan_en`` is 1 in shift mode,
where both clocks run at 5 ns. Each ASAP7 scan flop drives its next stage
from QN, so a chain with an odd number of flops delivers its pattern
inverted at ``scan_out``. ``make scan-shift`` shifts a pattern through
every chain of the final netlist and prints the same table.

.. list-table:: Scan chains of the final netlist
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk``
     - 563
     - inverted
   * - 1
     - ``clk``
     - 564
     - true
   * - 2
     - ``clk``
     - 563
     - inverted
   * - 3
     - ``clk``
     - 564
     - true
   * - 4
     - ``clk``
     - 563
     - inverted
   * - 5
     - ``clk``
     - 564
     - true
   * - 6
     - ``clk``
     - 563
     - inverted
   * - 7
     - ``clk``
     - 564
     - true
   * - 8
     - ``axi_clk``
     - 271
     - inverted

Firmware
--------

Load the curve and PQ tables and send the map only in vertical blanking,
which must last at least 16,384 ``clk`` cycles. Write FRAME_WIDTH and
FRAME_HEIGHT for the next frame before the first beat of its map.
Settings written during a frame take effect at the next start of frame.
