Margay-PQE implementation plan
==============================

Margay-PQE is hardened as one flat ASAP7 block, ``margay_pqe``, with nine
SRAM macros and a datapath that runs at 941 ps at the SS corner (0.63 V,
100 C). This plan gives the stage schedule, the clocks and constraints, the
outline and floorplan, the power grid and the scan chains, and tells you how
to run the layout flow. The function is defined in the specification and
the ports in the interface description.

Figures marked with a run number come from that run's record in ``runs/``.
Timing at this stage rests on the memories' typical-only views, so every
slack through a macro is an estimate.

Stage schedule
--------------

A pixel moves one stage per ``clk`` cycle. The package ``margay_pkg`` holds
these numbers, and the RTL uses them by name.

.. list-table::
   :header-rows: 1

   * - Stage
     - Name in ``margay_pkg``
     - Register
   * - 0
     - ``S_IN``
     - pixel-in register
   * - 3
     - ``S_MAP_ADDR``
     - map bank address
   * - 7
     - ``S_LP``
     - log2 of the pixel luminance
   * - 9
     - ``S_LA``
     - log2 of the adaptation luminance
   * - 11
     - ``S_CURVE_ADDR``
     - curve bank address
   * - 17
     - ``S_G``
     - log2 of the gain
   * - 21
     - ``S_GAIN``
     - linear gain
   * - 23
     - ``S_RGB_GAINED``
     - R, G and B after the gain
   * - 24
     - ``S_PQ_ADDR``
     - PQ table address
   * - 29
     - ``S_CODE``
     - code-out register

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (``func``)
     - Period (``shift``)
     - Waveform
   * - ``clk``
     - ``clk``
     - 941 ps
     - 5,000 ps
     - rises at 0
   * - ``axi_clk``
     - ``axi_clk``
     - 1,882 ps
     - 5,000 ps
     - rises at 0, with every other rise of ``clk``

``axi_clk`` is divided from ``clk`` outside the block, so the two clocks are
related. Every path between them is timed as a synchronous path, with no
clock groups and no false paths, and the sign-off configuration declares
them related.

Every clock has 28 ps of setup and 8 ps of hold uncertainty. Cells and nets
have derates of 5% early and late, and the memories 10%, because their views
are typical only.

The top may deliver ``axi_clk`` with some skew against ``clk``. Paths
between the two clocks get a pin-skew allowance of 20 ps on top of their own
uncertainty, in both directions, which gives 48 ps of setup and 28 ps of
hold uncertainty on them. The allowance is the sum of two parts. The top's
clock tree is expected to balance the two pins within 10 ps, as for any
pair of block clock pins. The divider's clock-to-output delay (about 45 ps
at SS and 25 ps at FF for an ASAP7 flop) tracks the buffers of the ``clk``
branch only in part, which leaves up to 10 ps that a balance at one corner
cannot remove. The integration notes state the 20 ps as a limit on the top.

The two modes differ only in their clocks and in ``scan_en``:

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - ``scan_en``
   * - ``func``
     - ``constraints/margay_pqe_func.sdc``
     - 0 by case analysis
   * - ``shift``
     - ``constraints/margay_pqe_shift.sdc``
     - 1 by case analysis

Both source ``constraints/margay_pqe_ports.sdc``, which holds the margins,
derates, port budgets, drivers, loads and the reset exceptions. The layout
flow reads the functional SDC with the case analysis on ``scan_en`` undone,
so that shift paths are timed and repaired for hold as well. After the clock
tree the flow sets ``::clock_tree_built`` and reads the SDC again, so that
the port budgets count from the mean clock arrival at the registers.

The datapath registers are clocked through four clock gates (``G1`` to
``G4``, wrappers around the kit's ICG cell), with ``scan_en`` as their test
enable. Both trees are built from BUFx4, BUFx6f and BUFx8 under a BUFx12f
root, with clock wires estimated on M5 and the skew bounded at 30 ps.

Clock trees
~~~~~~~~~~~

The paths between ``clk`` and ``axi_clk`` are synchronous, so the two trees
must reach their registers at the same time for hold. The clock tree stage
(``flow/cts.tcl``) builds both trees, then measures the mean arrival of
each clock at its registers at SS. While ``axi_clk`` arrives earlier by
more than half a buffer delay, one BUFx4 is added after the ``axi_clk``
port. A delay at the root of the smaller tree scales with the corner as the
trees themselves do, so the balance holds at FF too.

The memories run on the ungated ``clk``. The tree builder would give them
a macro tree of their own, so their clock pins are taken off ``clk`` before
the tree is built. After it, each memory gets a buffer of its own, of the
same master as the nearest leaf buffer of the register tree and fed from
the same net, where that leaf's driver reaches the ``clk`` port through
buffers alone, never through a clock gate. A memory hung straight on a leaf
net slowed the registers there past the clock slew limit (run 007). The
memories are clocked 15 to 27 ps after the mean of the registers at SS,
which gives their inputs some of the hold time that they need.

The balance is struck on the placement's wire estimates. On the routed
wires ``clk`` comes out about 10 ps faster than estimated and ``axi_clk``
does not, so ``axi_clk`` ends 10 to 14 ps late, which is still inside the
20 ps pin-skew allowance of the constraints. These are the arrivals on the
routed and extracted layout of run 007, with the derates of the
constraints, taken midway between early and late:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Mean at SS (ps)
     - Range at SS (ps)
     - Mean at FF (ps)
     - Range at FF (ps)
   * - ``clk`` registers and memories (4,519)
     - 186.6
     - 181.7 to 213.6
     - 107.2
     - 99.3 to 125.5
   * - ``clk`` memories alone (9)
     -
     - 201.8 to 213.6
     -
     -
   * - ``axi_clk`` registers (273)
     - 200.7
     - 199.6 to 201.6
     - 117.0
     - 115.9 to 118.3

Resets
~~~~~~

``rst_n`` and ``axi_rst_n`` are asynchronous. Each feeds only the first
stage of its own two-flop synchronizer. The SDC bounds the path from each
reset pin to that flop with ``set_max_delay -ignore_clock_latency 300`` and
removes its hold check with ``set_false_path -hold``, because the
synchronizer takes any arrival. The bound keeps the flop near its pin.

Port budgets, drivers and loads
-------------------------------

Every input is captured in a register next to its pin, and every output
leaves from one, so the budget outside the block leaves the rest of the
cycle for the wire and buffers inside it. Delays count from the mean clock
arrival at the registers of the port's clock, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Left inside at ``func`` (ps)
   * - ``pix_in_*``
     - west
     - ``clk``
     - 425
     -
     - 488
   * - ``pix_out_*``
     - east
     - ``clk``
     -
     - 375
     - 538
   * - ``map_valid``, ``map_last``, ``map_data``
     - north
     - ``clk``
     - 470
     -
     - 443
   * - ``map_ready``
     - north
     - ``clk``
     -
     - 470
     - 443
   * - ``s_axi_*``
     - north
     - ``axi_clk``
     - 940
     - 940
     - 914
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - ``clk``
     - 470
     - 470
     - 443
   * - ``scan_in[8]``, ``scan_out[8]``
     - south
     - ``axi_clk``
     - 470
     - 470
     - 1,384
   * - ``rst_n``, ``axi_rst_n``
     - south, north
     - none
     - bounded at 300
     -
     -

The scan ports have no budget of their own in the requirements. They get
the map stream's 470 ps, which is far more than a shift at 5 ns needs and
still leaves ``scan_en`` time for its buffer tree in the flow, where it is
timed at 941 ps.

Every input is driven by ``BUFx4_ASAP7_75t_L`` and both clocks by
``BUFx8_ASAP7_75t_L``. The top is expected to buffer each block pin within
20 um, and a BUFx4 drives that wire and one buffer input with a slew of a
few tens of ps at SS. The clocks come from the last stage of the top's
tree, which is taken as a BUFx8, the strongest that the limits allow.

Every output drives 5 fF. That is 20 um of M4 or M5 wire at about 0.19 fF
per um (3.8 fF), one buffer input of the top (0.53 fF for a BUFx4), and some
margin.

Outline
-------

The outline is a 2:1 rectangle, long axis east-west, and the core fills the
die. It is sized so that the cells of the synthesized netlist, with every
flop counted as its scan twin, the taps and the macros fill 53% of the core.
``flow/floorplan.tcl`` computes it from the netlist each time, and the
outline is frozen with the RTL. These are the figures of run 005, at
``POLY_ARG_WIDTH`` 18:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um²)
   * - Cells of the netlist
     - 3,962.1
   * - Scan flops (4,783 flops, 0.0729 um² more each)
     - 348.7
   * - Taps and end caps (2,392 of 0.0292 um²)
     - 69.8
   * - Macros
     - 3,013.2
   * - Total
     - 7,393.8
   * - Core at 53%
     - 13,950
   * - Core, rounded to rows and sites
     - 167.40 x 83.70 um

The floorplan stage estimates the taps before it makes the rows, so its
utilization (52.9%) is slightly above what the taps it then places give
(52.8%).

Floorplan
---------

Data flows from west to east. The pixel inputs enter on the west edge, the
luminance and the map interpolator sit in the west half, the curve, exp2
and gain stages follow, and the three PQ encoders and the code-out
registers sit in the east, next to the pixel outputs.

The core is only about twice a macro's height, so a macro on each of the
north and south edges would leave no band clear from west to east between
them (run 001). Every macro therefore stands on the north edge, west to
east in the order of the data flow, and the south half of the core is free
for the datapath. The earlier estimate of a 98 um core, with the curve banks
on the south edge, did not survive the real netlist.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - x (um)
     - Orientation
     - Pins face
   * - ``u_map.u_map_ee.u_macro``
     - ``fakeram7_256x32``
     - 16.00
     - MY
     - east
   * - ``u_map.u_map_eo.u_macro``
     - ``fakeram7_256x32``
     - 42.36
     - R0
     - west
   * - ``u_map.u_map_oe.u_macro``
     - ``fakeram7_256x32``
     - 50.72
     - MY
     - east
   * - ``u_map.u_map_oo.u_macro``
     - ``fakeram7_256x32``
     - 77.08
     - R0
     - west
   * - ``u_curve.u_curve_even.u_macro``
     - ``fakeram_256x64``
     - 85.44
     - MY
     - east
   * - ``u_curve.u_curve_odd.u_macro``
     - ``fakeram_256x64``
     - 120.16
     - R0
     - west
   * - ``u_pq_b.u_table.u_macro``, ``u_pq_g``, ``u_pq_r``
     - ``fakeram_32x46``
     - 136.88
     - MY
     - east

The macros are found by master name and placed in name order, so the
script needs no instance list. These rules hold, and ``scripts/check_floorplan.py``
checks them on every placed DEF:

- Macros are R0 or MY only, so their M4 pins stay on a vertical edge and
  are reached along horizontal M4 tracks.
- Each macro is flush with the north edge, or stacked on one that is. A
  macro's y is rounded down to the M4 pitch (0.048 um) so that its pins sit
  on tracks, which leaves it up to one pitch below the edge.
- Each facing pair shares a pin channel of 18 um, which is 14 um of rows
  inside two halos of 2 um. Backs without pins abut. The west edge leaves
  16 um (14 um of rows and one halo) before the first map bank, and the PQ
  tables leave 24 um to the east edge.
- No cell lies inside a 2 um halo, and the rows under the halos are cut
  before the taps go in, so that every short row beside a macro still gets
  its taps.
- No x range has macros at both edges, which holds because all stand on the
  north edge.

The PQ tables stand one above the other against the back of the odd curve
bank, 0.2 um apart, with their pins facing east into the rows where their
evaluators and the code-out registers are placed. Abutted, their edge
supply shapes on M4 broke the spacing rule (four router markers).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - west
     - M4
     - ``pix_in_*``
   * - east
     - M4
     - ``pix_out_*``
   * - north, above the map banks (x 16 to 85 um)
     - M5
     - ``map_*``
   * - north, east of the map banks
     - M5
     - ``s_axi_*``, ``axi_clk``, ``axi_rst_n``
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_*``

The pins are placed after a first global placement, within their edge, so
that each lands near the cells it serves. Pins above a macro reach the
rows on M5 and above, which the macros leave free.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7 (``signal_layers`` in ``flow/settings.tcl``), and
clock nets on M4 to M7. M8 and M9 carry only the power grid.

Power grid
----------

The block draws 57.6 mW at TT on the workload (run 008), 43.9 mW of it in
the nine SRAMs. Of that, 17 mW is the memories' own power (3.0 mW for each
256x64, 2.0 mW for each 256x32 and 1.0 mW for each 32x46), and the rest is
the clock-pin power of the kit's Liberty views, about 2.9 mW a macro, which
the sign-off command counts too. The static drop must stay within 3% of the
0.7 V supply (21 mV) on each rail at that power.

The three PQ tables set the grid. Each is only 6.08 um wide and draws about
4 mW, so 5.7 mA on each rail enters through its M4 pins, and the three stand
in one column at x = 137 to 143 um. At a pitch of 5.4 um exactly one M5
strap of each rail crosses a table, and its V4 and V5 cuts carry the whole
table. The M5 straps are therefore 0.504 um wide, which gives each M5 to M6
via nine cuts in place of four. The mesh above is dense, because M8 and M9
carry no signals. Their straps are 1.8 um wide, just under the deck's 2 um
limit, and stand every 6 um for each rail, as do the M7 straps between M6
and M8.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each rail (um)
     - Role
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - cell rails, along the rows
   * - M5
     - vertical
     - 0.504
     - 5.4
     - straps, and the memories' M4 pins below them
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 6
     - joins M6 to M8, since both run the same way
   * - M8
     - horizontal
     - 1.8
     - 6
     - mesh
   * - M9
     - vertical
     - 1.8
     - 6
     - mesh and block supply pins, VDD at x = 1.2 + 6 i and VSS 3 um east

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 0.114 um, because the default arrays break the V6 spacing rule and
the GDS wire check.

The grid is fed at the processor's bumps, not along every top strap. Each
rail's bumps stand 60 um apart in both directions, with the two rails
interleaved along x, and each bump is a 16 um pad that feeds the M9 straps
of its rail under it, every 4 um along each strap. The pattern is centered
on the block in both directions (in um from the block's lower left corner):

.. list-table::
   :header-rows: 1

   * - Rail
     - x
     - y
     - Bumps on the block
   * - VDD
     - 8.7 + 60 i
     - 11.85 + 60 j
     - 3 columns, 2 rows
   * - VSS
     - 38.7 + 60 i
     - 11.85 + 60 j
     - 3 columns, 2 rows

Centered, the VSS bumps are the mirror image of the VDD bumps about the
block's vertical center line, so both rails get three columns and the same
distance to the east and west edges, and neither rail leaves the PQ tables
or the output logic without a near bump. Each bump's center lies 1.5 um
from an M9 strap of its rail, so three straps of its rail run under every
pad. ``make feed-points`` writes these points from the built grid into
``flow/power_sources.toml``, a ``[power]`` table that the sign-off
configuration includes as its ``sources``. The integration notes must state
the same bump pattern for the top level.

Run 008 measured this drop with the sign-off command:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Worst standard cell
   * - VDD
     - 2.22% (15.5 mV)
     - ``u_pq_g`` table
     - 7.6 mV
   * - VSS
     - 1.66% (11.6 mV)
     - ``u_pq_g`` table
     - 5.9 mV

Most of the worst drop lies between the M6 straps and the PQ tables' pins.
If the tables' power rises, you should widen M6 or add M5 straps over the
tables first.

Scan
----

Every flop is a scan flop except the four stages of the two reset
synchronizers, which stay plain. After the floorplan, ``flow/scan_swap.tcl``
replaces each ``DFFHQNxN`` with the ``SDFHxN`` of the same drive and Vt, and
ties its scan enable to ``scan_en``. After the first global placement,
``flow/scan_stitch.tcl`` sorts the scan flops by the clock port that they
trace back to, cuts each clock's flops into chains of equal length by x,
and links each chain in bands running east and west by turns, so that it
ends near its ``scan_out`` pin on the south edge. The RTL ties ``scan_out``
low, and the stitch removes those ties.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each (run 005)
   * - 0 to 7
     - ``clk``
     - 563 or 564
   * - 8
     - ``axi_clk``
     - 271

``SDFHx1`` has only an inverted output, and each flop feeds the next one's
scan input from it, so the data inverts at every link. A bit shifted into a
chain of an odd number of flops leaves ``scan_out`` inverted, and one of an
even number leaves it as it went in. The stitch writes the order of every
chain into ``build/flow/scan_chains.txt`` for the scan shift simulation.
``scan_en`` reaches 4,779 flops and the four clock gates, and gets its
buffer tree from the design repair after the stitch.

Vt recovery
-----------

Synthesis and every repair up to routing use LVT and SLVT only, with RVT
barred except for the clock gates. The routed database is then saved as
``closed`` (``closed.odb``, ``closed.def``, ``closed.v``), and the Vt
recovery (``flow/vt_recovery.tcl``) works on a copy of it with extracted
parasitics at SS and FF. It swaps masters between flavours of the same
cell, which keep the footprint and the pins, so no wire changes.

The recovery never touches the clock network, so that the trees keep
their balance. It works in rounds of at most 3,000 cells:

1. The setup slack of every cell that may move is read at its output, and
   the cells with the most slack are moved first. A cell moves only with
   15 ps of slack beyond the margin, because cells on one path spend the
   same slack.
2. After each round the timing is read again. Every moved cell on a path
   under the floor is put back and is not tried again. The floor is the
   setup margin of 15 ps, or the slack before recovery if that was less.
3. LVT and SLVT cells move to RVT until RVT holds 40% of the cells, five
   points above the product's floor of 35%, so that later rounds and the
   ECO have room. Then SLVT cells with slack move to LVT, where they leak
   several times less.

Hold gains from slower cells, but it is checked at both corners, and
cells on a path under the hold margin of 5 ps would be put back too. The
kit's RVT views of XOR2 and XNOR2 at FF lack an arc that their SS views
have, so those cells stay in LVT or SLVT. The stage fails if the mix ends
with less than 35% RVT or more than 32% SLVT.

ECO
---

The ECO stage (``flow/eco.tcl``) takes the recovered database and writes
the final one (``final.odb``, ``final.def``, ``final.v``). It reads the
sign-off parasitics of SS and FF when you give their folder
(``make eco ECO_PARASITICS=build/flow2/signoff/parasitics``), and extracts
its own otherwise. Every net must be annotated, so a file of an older
layout is refused. It repairs only what fails: slew, capacitance and fanout
by ``repair_design``, setup under 5 ps by sizing and buffering, and hold
under 5 ps by hold buffers, so that met paths keep their Vt. The fillers
are removed first, the touched nets are routed again incrementally, and
the fill goes back in. The stage runs even when nothing fails, and
``build/flow/eco_report.txt`` records what it found, what it changed and
the timing after it.

Hand-off views
--------------

``make handoff`` writes the views that the integration notes list into
``build/handoff``. Each timing view is written in a session with its corner
alone, from a copy of the functional constraints without the
``set_driving_cell`` lines. The kit has one set of extraction rules, so
one SPEF serves every corner. The constraints of each mode are written as
the timer holds them on the final layout, with the port budgets resolved
against its clock arrival. ``reports/`` holds the setup and hold reports of
both modes at SS and FF, the clock latency and skew, and the Vt mix and
typical leakage before and after the recovery.

Running the flow
----------------

The top Makefile includes ``tools/flow.mk``, and ``tools/README.rst`` names
the tool behind each target. You run:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth``
     - synthesis into ``build/flow/synth``
   * - ``make floorplan``
     - outline, macros, taps and power grid
   * - ``make place``
     - scan swap, global placement, scan stitch, design repair and detailed
       placement, with ``build/flow/place_report.txt``
   * - ``make ci-flow``
     - all of the above, then the placement checks in both modes, the
       equivalence check of the placed netlist against the RTL and the
       floorplan check
   * - ``make cts``, ``make route``
     - clock trees with their balance and the memories on the register
       tree, then setup and hold repair, routing and fill into ``closed``
   * - ``make vt-recovery``, ``make eco``, ``make final``
     - the Vt recovery, then the ECO, which writes ``final.odb``,
       ``final.def`` and ``final.v``
   * - ``make gds``
     - the GDS with the kit's cells
   * - ``make handoff``
     - the hand-off views and reports in ``build/handoff``
   * - ``make layout``
     - ``ci-flow`` and ``handoff``, which is everything from a clean
       checkout
   * - ``make layout-picture``
     - ``doc/layout.png``, the routed design without its supply grid
   * - ``make pictures``
     - the placement picture and the congestion map in
       ``build/flow/pictures``
   * - ``make feed-points``
     - ``flow/power_sources.toml`` from the built grid

A stage is redone only when the content of its inputs changes. Add
``POLY_ARG_WIDTH=N`` to try another polynomial argument width without
changing the RTL's default. In run 007, ``make layout`` took 4 min 41 s
from a clean build folder, with four threads for each stage and eight for
routing and the ECO.

The placement checks fail on a warning while the constraints are read
(such as a name that matches nothing), on any problem that ``check_setup``
reports (such as an unconstrained endpoint), on a macro that is not fixed,
not R0 or MY, outside the core or on another macro, on an illegal cell
placement, and on a supply pin off its net. Each of these was seen to fail
on a bad input (run 003).

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - State
   * - synthesis, floorplan, power grid, scan swap and stitch, placement
     - run on the RTL of commit ac31f07 (runs 005 to 008)
   * - placement checks, equivalence, floorplan check
     - passed (run 007), and failed on bad inputs (run 003)
   * - clock trees, routing, Vt recovery, ECO, GDS, hand-off views
     - run with ``make layout``, setup and hold met at SS and FF on the
       extracted wires, no router violations (run 007)
   * - sign-off timing and layout groups on the final DEF
     - passed, with 21.2 ps of setup and 6.6 ps of hold slack, 2.22% of
       static drop and 17.9 ps of clock skew (run 007)
   * - Vt mix and typical leakage
     - 39.2% RVT and 7.3% SLVT, cell leakage 41.7 uW from 84.6 uW (run 007)
   * - scan shift simulation of the final netlist
     - passed (run 007)
   * - DRC
     - clean on the grid of run 008, not run on the final layout of run 007
   * - function, equivalence of the final netlist, crossings, LVS
     - not run in this flow's records
