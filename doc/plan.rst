Margay-PQE implementation plan
==============================

Margay-PQE is hardened as one flat ASAP7 block, ``margay_pqe``, with nine
SRAM macros and a datapath that runs at 800 ps (1.25 GHz) at the SS corner
(0.63 V, 100 C). Release 2.0 takes release 1.1's place on the die with the
same outline, pins, supply pins, latency and function, and release 2.1 is
release 2.0's layout with spare cells added for later fixes in metal and
vias alone. Release 2.2 is the first such fix: release 2.1's routed layout
with 13 spare cells rewired by metal and vias for a new STATUS bit. Release
3.0 is a new layout of the base layers with release 2.2's function, which
clocks each memory only in cycles with an access and reads a map bank only
for a new word, and takes release 2.2's place on the die. Release 3.1 is
release 3.0 in a new layout, with the spare cells placed before the clock
tree and the clock tree balanced as tightly as release 2.2's. Release 4.0
is release 3.1 in an outline 15% smaller, 153.90 x 76.95 um, with its pins
on the same edges and in the same order at new places, a new supply
pattern and a new spare grid, so it is not a drop-in replacement. Releases
1.0 and 1.1 ran at 941 ps and stay as they were, rebuilt from their own
commits, as releases 2.0, 2.1, 2.2, 3.0 and 3.1 are. This plan gives the
stage schedule, the clocks and constraints, the outline and floorplan, the
power grid, the scan chains and the spare cells, and tells you how to run
the layout flow. The function is defined in the specification and the
ports in the interface description.

Figures marked with a run number come from that run. Runs 016 and 019 to
022 are release 2.0's, runs 023 and 024 release 2.1's, and the earlier runs
are those of releases 1.0 and 1.1; runs 027 to 032 belong to release 2.2,
runs 033 to 041 to release 3.0, runs 042 to 046 to release 3.1 and runs
047 to 051 to release 4.0. Run 021 is release 2.0's RTL freeze, and its
figures are release 2.0's and, except where the sections on spare cells
and on the metal-only fix give others, release 2.1's and 2.2's. The
figures of releases 3.0, 3.1 and 4.0 are in their own sections. Timing rests on the memories' typical-only views,
so every slack through a macro is an estimate.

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

Stage budget at 800 ps
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps every stage of this schedule, so the latency stays at 29
cycles and every cycle seen at the ports and registers stays as in release
1.1. No stage is added and none moves.

A stage has about 600 ps for its logic at SS. The rest of the 800 ps goes to
the launching scan flop (70 ps lightly loaded, up to about 115 ps at a
fanout of ten or in RVT), its capturing setup time (19 to 35 ps), 28 ps of
setup uncertainty, the 5% late derate on cells and wires, and up to about
30 ps of launch-to-capture skew between the gated and ungated trees. The
flow repairs setup to 25 ps on its own wire estimate after placement, the
clock tree and global routing, because the sign-off extraction read up to
11 ps later than the flow's at SS in release 1.1 (runs 012 and 014) and the
Vt recovery spends slack down to 15 ps. Synthesis builds against a late
derate of 10% on cells and wires, 5% above the layout's, so that the placed
netlist has room for that margin.

Releases 1.0 and 1.1 were synthesized against 941 ps. Synthesis shapes
each sum and product to the time it is given, so at 941 ps it built
products and squares with 23 to 25 full-adder levels and a ripple-like
final adder, which would miss 800 ps by up to 116 ps. Against 800 ps the
same RTL is built with radix-4 or AND-row partial products, a compressor
tree and a parallel-prefix final adder sized to the stage, and the first
placement at 800 ps (run 016) met every stage with ideal clocks. The
longest stages of each chain are these, with their arithmetic and their
placed slack in run 016 (scan flops, clock gates, 5% derates and
uncertainty in, ideal clocks). P is the polynomial argument width, 18 bits.

.. list-table::
   :header-rows: 1

   * - Stage and register
     - Logic in the stage
     - Placed slack, run 016 (ps)
   * - 1, ``u_luma.y_s1``
     - BT.2020 weighted sum of three 20-bit components by constants
     - +12.7
   * - 5, ``u_luma.c1t_s5``
     - 13 x P-bit product of the log2 slope and the argument
     - +18.8
   * - 6, ``u_map.u_interp.prod_*_s6``
     - four 16 x 8-bit corner products
     - +30.4
   * - 7, ``u_map.u_interp.row_*_s7``
     - two 23-bit sums with rounding
     - +42
   * - 8, ``u_map.u_interp.prod_*_s8``
     - two 16 x 8-bit row products
     - +30.8
   * - 9, ``u_map.u_interp.la_s9``
     - 23-bit sum with rounding
     - +25.9
   * - 10, ``u_curve.position_s10``
     - 17-bit difference, floor at 0, 16 x 12-bit product with rounding
     - +23.2
   * - 12, ``u_curve.sq_s12``
     - P x P-bit square of the curve argument
     - +17.4
   * - 14, ``u_curve.c1t_*_s14``, ``c2sq_*_s14``
     - signed 20 x P-bit products of each bank's coefficients
     - +18.8
   * - 15, ``u_curve.q_*_s15``
     - three-term signed sum of each evaluation
     - +24.7
   * - 16, ``u_curve.blend_s16``
     - two signed 25 x 9-bit products and their sum
     - +14.1
   * - 19, ``u_exp2.c2sq_s19``, ``c1t_s19``
     - 10 x P and 16 x P-bit products
     - +16.1
   * - 20, ``u_exp2.mantissa_s20``
     - three-term sum with rounding
     - +40
   * - 22, ``u_gain.scaled_s22``
     - three 20 x 20-bit products with rounding
     - +14.9
   * - 26, ``u_pq_*.sq_s26``
     - P x P-bit square of the PQ argument
     - +31.7
   * - 27, ``u_pq_*.c2sq_s27``, ``c1t_s27``
     - products of the segment's coefficients
     - +15.9
   * - 28, ``u_pq_*.code_s28``
     - three-term sum, rounding and clamp to 12 bits
     - +39

Stages that start at a macro output (the map corners at stage 5, the curve
words at stage 13 and the PQ words at stage 26) keep about 400 ps after the
macro's access time and its 10% derate, and hold only a select or a
register, so they have 250 ps or more to spare. The control paths and the
paths between ``clk`` and ``axi_clk`` met with 38.3 ps or more at the same
placement. Run 016 did not report the input ports by themselves.

The map interpolator's products are no longer left to synthesis. Since
commit b5f8a44 each row sum leaves stage 6 as a carry-save pair
(``row_even_sum_s6`` and ``row_even_carry_s6``, and the odd pair), built
from two radix-4 Booth trees with Dadda reduction and one 4:2 compression,
with the rounding constant placed in the tree. Stage 7 adds each pair with
a 23-bit Kogge-Stone adder. Stages 8 and 9 do the same for La
(``la_sum_s8`` and ``la_carry_s8``). Synthesis cannot hand a carry-save
pair across a register, so this form needs the hand-written trees
(``margay_booth_mult`` and ``margay_prefix_adder``). The slack comes from
where the carry-propagate adds happen, not from faster trees. Stages 6 and
8 no longer end in a final adder, and stages 7 and 9 hold a two-input
prefix adder in place of a three-input add. Every stage keeps its cycle
and its register count, and the rows of stages 6 to 9 above give run 016's
registers. In a trial on a copy of the RTL (run 019) the four stages gained
33 to 71 ps at placement. The same trees in the gain stage gained nothing
and cost cells, so ``u_gain`` keeps synthesis's products. The map unit was
never the block's worst, so the block's slack does not show the gain.

Release 2.0's layout (run 021) was built from that RTL and synthesized
against the larger derate, and at placement every ``clk`` endpoint, the
ports among them, met with 40.3 ps or more. Through the rest of the flow
the worst slack on the flow's own extraction, with propagated clocks from
the clock tree on, was:

.. list-table::
   :header-rows: 1

   * - After
     - Setup at SS, ``clk`` (ps)
     - Setup at SS, ``axi_clk`` (ps)
     - Hold at FF, ``clk`` (ps)
     - Hold at FF, ``axi_clk`` (ps)
   * - placement, ideal clocks
     - 40.3
     - 302.2
     - not reported
     - not reported
   * - clock tree, placement wires
     - 15.0
     - 301.6
     - 5.4
     - 5.5
   * - routing, extracted
     - 33.3
     - 278.1
     - 6.0
     - 6.8
   * - Vt recovery and ECO, extracted
     - 15.2
     - 93.2
     - 6.0
     - 12.5

The clock tree stage repairs setup before hold. In run 021 its hold repair
added 2,572 buffers after that, and the stage ended at 15.0 ps on the
placement wires, under the 25 ps aim. The repair at global routing found
eight endpoints under the aim and repaired them before detailed routing.

On the final layout, routed and extracted by the flow with propagated
clocks, each unit kept this much setup slack at SS (run 021, from
``python3 scripts/endpoint_table.py`` on the endpoints of the final stage):

.. list-table::
   :header-rows: 1

   * - Clock pair
     - Unit
     - Worst setup slack (ps)
   * - ``clk`` to ``clk``
     - ``u_pq_b``, ``u_pq_g``, ``u_pq_r``
     - 17.6, 15.2, 16.4
   * - ``clk`` to ``clk``
     - ``u_curve``
     - 15.3
   * - ``clk`` to ``clk``
     - ``u_exp2``
     - 16.3
   * - ``clk`` to ``clk``
     - ``u_gain``
     - 16.5
   * - ``clk`` to ``clk``
     - ``u_luma``
     - 16.8
   * - ``clk`` to ``clk``
     - ``u_map``
     - 17.0
   * - ``axi_clk`` to ``clk``
     - ``u_map``, ``u_core_ctrl``
     - 47.3, 48.9
   * - inputs to ``clk``
     - ``u_map`` (map stream)
     - 68.6
   * - ``clk`` to outputs
     - top level
     - 89.3
   * - ``clk`` to ``axi_clk``
     - ``u_axi``
     - 93.2
   * - ``clk`` to ``clk``
     - ``u_core_ctrl``
     - 94.2
   * - ``clk`` to ``clk``
     - clock gate enables ``g1`` to ``g4``
     - 114.4 to 254.9

The sign-off's own extraction of the final layout gave 21.5 ps of setup at
SS in ``func`` (222.7 ps in ``shift``) and 5.9 ps of hold at FF (run 021).
On the same netlist the flow's parasitics give 15.4 ps at SS (hand-off
check, run 021), so at release 2.0's worst path the sign-off extraction
gives 6.1 ps more slack than the flow's, not less.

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
     - 800 ps
     - 5,000 ps
     - rises at 0
   * - ``axi_clk``
     - ``axi_clk``
     - 1,600 ps
     - 5,000 ps
     - rises at 0, with every other rise of ``clk``

Releases 1.0 and 1.1 ran ``clk`` at 941 ps and ``axi_clk`` at 1,882 ps,
with the same shift clocks. ``axi_clk`` is divided from ``clk`` outside the
block, so the two clocks are related. Every path between them is timed as a
synchronous path, with no clock groups and no false paths, and the sign-off
configuration declares them related.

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
     - free, timed from its port

Both source ``constraints/margay_pqe_ports.sdc``, which holds the margins,
derates, port budgets, drivers, loads and the reset exceptions. A scan test
switches ``scan_en`` between shift and capture at the shift clock, so the
shift mode leaves it free. That mode times the shift paths, the capture
paths and the paths from ``scan_en`` into the SE pins of the scan flops and
the test enables of the clock gates, for setup and hold, at 5,000 ps
against the port's 470 ps. The layout flow reads the functional SDC with
the case analysis on ``scan_en`` undone, so that shift paths are timed and
repaired for hold as well. It then cuts the setup paths from ``scan_en``
(``read_constraints`` in ``flow/settings.tcl``), because they switch only
at the shift clock and the shift mode times them. Timed at 800 ps, the
path into the first clock gate's test enable was the worst end of the block
and stopped setup repair with the datapath at a few ps (run 016). Their
hold paths are still timed and repaired. After the clock
tree the flow sets ``::clock_tree_built`` and reads the SDC again, so that
the port budgets count from the mean clock arrival at the registers.

The datapath registers are clocked through four clock gates (``G1`` to
``G4``, wrappers around the kit's ICG cell), with ``scan_en`` as their test
enable. Both trees are built from BUFx4, BUFx6f and BUFx8 under a BUFx12f
root, with clock wires estimated on M5 and the skew bounded at 30 ps
(15 ps from release 3.1, section Release 3.1).

Clock trees
~~~~~~~~~~~

The paths between ``clk`` and ``axi_clk`` are synchronous, so the two trees
must reach their registers at the same time for hold. The clock tree stage
(``flow/cts.tcl``) builds both trees, then measures the mean arrival of
each clock at its registers at SS. While ``axi_clk`` arrives earlier by
more than half a buffer delay, one BUFx4 is added after the ``axi_clk``
port. A delay at the root of the smaller tree scales with the corner as the
trees themselves do, so the balance holds at FF too. From release 3.1 each
buffer is kept only if it brings the two means closer.

In releases 1.0 to 2.2 the memories run on the ungated ``clk``, as this
section describes. Release 3.0 clocks each through a gate of its own, fed
from the same tree two nets above the nearest ungated leaf net (section
Release 3.0), and release 3.1 feeds those gates from a branch of their own
at the root (section Release 3.1). The tree builder would
give the memories a macro tree of their own, so their clock pins are taken
off ``clk`` before the tree is built. After it, each memory gets a buffer of
its own, of the same master as the nearest leaf buffer of the register tree
and fed from the same net, where that leaf's driver reaches the ``clk`` port
through buffers alone, never through a clock gate. A memory hung straight on
a leaf net slowed the registers there past the clock slew limit (run 007).
In run 021 each memory's clock pin lies 3.5 to 10.6 um from the leaf buffer
that its own buffer copies.

In run 007 (release 1.0) the memories were clocked 15 to 27 ps after the
mean of the registers at SS. Run 021's figures give no arrival for the
memories alone. A late memory clock gives the paths into a
memory that much more setup time and takes it from the stages that start
at a memory output, which have about 400 ps to spare. It makes hold at the
memory inputs harder, not easier, because data launched at the registers'
edge reaches a pin whose capture edge comes later. The hold repair covers
those inputs like any other endpoint, and their setup is timed after it.

The balance is struck on the placement's wire estimates. On the routed
wires ``clk`` comes out about 10 ps faster than estimated and ``axi_clk``
does not, which left ``axi_clk`` 10 to 14 ps late in release 1.0 (run
007). In release 2.0 (run 021) the stage found ``axi_clk`` already later
than ``clk`` (209.9 against 209.1 ps at SS), so it added no buffer, since it
can only delay ``axi_clk``. Routed, ``axi_clk`` reaches its registers
9.8 ps after ``clk`` at SS, 9.1 ps at TT and 8.2 ps at FF. Every path
between the two clocks is timed with these arrivals and the 20 ps pin-skew
allowance on top, and met (see Stage budget at 800 ps). These are the mean
arrivals at the registers of each clock on the routed and extracted layout
of run 021, as the sign-off command gives them:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean at SS (ps)
     - Mean at TT (ps)
     - Mean at FF (ps)
   * - ``clk``
     - 199.0
     - 144.0
     - 113.3
   * - ``axi_clk``
     - 208.7
     - 153.1
     - 121.4

The same run measured 14.0 ps of clock skew, 9.2 ps of skew at the port
registers and a worst clock-pin slew of 22.0 ps.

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
cycle for the wire and buffers inside it. The four readys (``map_ready``
and the AXI ``awready``, ``wready`` and ``arready``) each pass an AND gate
after their register with the inverse of their domain's synchronized
reset, which holds them at 0 in the cycle before the first edge in reset.
Their output paths therefore start at two registers, the ready's own and
the synchronizer's output stage, and both meet the port's budget. Delays count from the mean clock
arrival at the registers of the port's clock, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Left inside at 800 and 1,600 ps (ps)
   * - ``pix_in_*``
     - west
     - ``clk``
     - 425
     -
     - 375
   * - ``pix_out_*``
     - east
     - ``clk``
     -
     - 375
     - 425
   * - ``map_valid``, ``map_last``, ``map_data``
     - north
     - ``clk``
     - 470
     -
     - 330
   * - ``map_ready``
     - north
     - ``clk``
     -
     - 470
     - 330
   * - ``s_axi_*``
     - north
     - ``axi_clk``
     - 940
     - 940
     - 660
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - ``clk``
     - 470
     - 470
     - 330
   * - ``scan_in[8]``, ``scan_out[8]``
     - south
     - ``axi_clk``
     - 470
     - 470
     - 1,130
   * - ``rst_n``, ``axi_rst_n``
     - south, north
     - none
     - bounded at 300
     -
     -

The time left inside is the period of the port's clock less the outside
delay, and the setup uncertainty, the derates and the capturing register's
setup time come out of it. The budgets outside stay the same in ps as in
releases 1.0 and 1.1, because the neighbors do not get faster with this
block. At 941 and 1,882 ps every port therefore had 141 ps more inside on
``clk`` and 282 ps more on ``axi_clk``.

The scan ports have no budget of their own. They get the map stream's
470 ps, which is far more than a shift at 5,000 ps needs. In sign-off
``scan_en`` is timed in the shift mode, for setup and hold, and in the
layout flow only for hold (see Clocks).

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
die. It is fixed at 167.40 x 83.70 um (``die_width`` and ``die_height`` in
``flow/settings.tcl``), because release 2.0 takes release 1.1's place on
the die, and it is no longer derived from the netlist. Release 1.0 sized it
at its RTL freeze so that the cells of the synthesized netlist, with every
flop counted as its scan twin, the taps and the macros filled 53% of the
core. These are the figures of run 005, at ``POLY_ARG_WIDTH`` 18:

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

Release 2.0's starting utilization is a result, reported against the 53%
that set the outline. In run 021 the floorplan stage estimates 55.0%
(4,256.5 um² of cells, 348.7 um² more for the scan flops, about 2,902 taps
and 3,013.2 um² of macros), because the netlist synthesized at 800 ps is
larger (30,215 cells against release 1.1's 27,538). The stage counts its
taps before it makes the rows, and only 2,392 are placed, so the floorplan
check puts the start at 54.9%. Placement ends at 55.6%, and the routed
layout fills 57.8% (sign-off ``placement``).

The floorplan check (``scripts/check_floorplan.py``) holds the die to
``die_width`` by ``die_height`` exactly, at the origin, with the rows
filling it. It bounds utilization at 57.2% at the start and 58.4% placed,
in place of release 1.0's 53% plus or minus 1.5% and 61%. Run 016's global
route stayed free of overflow with 24% of the track capacity taken away,
so a final layout of up to 60% still routes. Release 1.1 grew
2.8 points from its start to its final layout, which gives 57.2%, and run
016's placement added 1.2 points to its start, which gives 58.4%. The check
passed in run 021.

Releases 2.0 to 3.1 keep this outline. Release 4.0 has an outline of its
own, 153.90 x 76.95 um, and the floorplan check holds it exactly, with
bounds of 65.5% at the start and 67.2% placed (section Release 4.0).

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
script needs no instance list. These rules hold, and
``scripts/check_floorplan.py`` checks them on every placed DEF:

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

The places in the table are those of release 3.1. Release 4.0 keeps the
row, its order and these rules in its smaller outline, with map channels
of 15.47 um and 16 um from the PQ tables to the east edge (section Release
4.0).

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

Every signal pin stands where release 1.1's final DEF (SHA-256 f453c8fa)
has it, because the top level routes to those places. ``flow/pin_file.py``
read that DEF once and wrote ``flow/pins.tcl``, one placement command for
each of the 306 signal pins, and placement sources that file before global
placement, so a new netlist moves no pin. In releases 1.0 and 1.1 the pins
were placed after a first global placement, within their edge, near the
cells that each serves, which is why a new netlist would have moved them.
Pins above a macro reach the rows on M5 and above, which the macros leave
free. Release 4.0 places every pin anew on its release 3.1 edge and in
release 3.1's order, from ``flow/pin_places.py``, with no pin where a
memory meets an edge (section Release 4.0).

The sign-off's ``[frozen]`` table compares ports, pins, pin order and the
outline with release 1.1's final DEF, which ``make signoff`` builds first.
It compares the M9 layer as well, because the pin comparison leaves out the
supply pins. All five of its items passed in run 021. Release 3.0 keeps
``flow/pins.tcl`` and compares the same items with release 2.2's final DEF
(section Release 3.0). Release 4.0 compares only the ports and the pin
order, with release 3.1's final DEF.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7 (``signal_layers`` in ``flow/settings.tcl``), and
clock nets on M4 to M7. M8 and M9 carry only the power grid.

Power grid
----------

At 1.25 GHz the block draws 68.7 mW at TT on the workload (run 021),
51.5 mW of it in the nine SRAMs. Of that, 20.0 mW is the memories' stated
power (3.53 mW for each 256x64, 2.36 mW for each 256x32 and 1.18 mW for
each 32x46), and the rest comes from the kit's Liberty views, mostly as
clock-pin power, which the sign-off command counts too. Both rest on the
memories' typical-only views and stated power, so they are estimates. The
activity comes from a simulation without cell delays, so glitch power is
left out. Releases 1.0 and 1.1 drew 57.6 mW, 43.9 mW of it in the SRAMs,
with the stated power at 3.0, 2.0 and 1.0 mW (runs 008 and 014). The
static drop must stay within 3% of the 0.7 V supply (21 mV) on each rail.

The grid and its straps are those of releases 1.0 and 1.1, unchanged in
every later release, and so are the bump feed points up to release 3.1.
Release 4.0 derives its bumps from its outline (section Release 4.0).
Release 3.0's power is given in its own section. Up to release 3.1 the
sign-off's ``[frozen]`` table compares the M9 layer, which holds the
supply straps and pins, with the previous layout's final DEF (release
1.1's for release 2.0). Release 4.0's does not, because its M9 follows
the new outline.

The three PQ tables set the grid. Each is only 6.08 um wide and drew about
4 mW at 1.0625 GHz, so 5.7 mA on each rail entered through its M4 pins,
and the clock ratio adds about 18% at 1.25 GHz. The three stand in one
column at x = 137 to 143 um. At a pitch of 5.4 um exactly one M5 strap of
each rail crosses a table, and its V4 and V5 cuts carry the whole table.
The M5 straps are therefore 0.504 um wide, which gives each M5 to M6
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
the same bump pattern for the top level. On release 4.0's outline these
fixed origins leave the east 55.2 um without a VSS bump, so its pattern is
derived from the outline (section Release 4.0).

The sign-off command measured this drop:

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 1.0 and 1.1 (run 008)
     - Release 2.0 (run 021)
   * - Power at TT on the workload
     - 57.6 mW
     - 68.7 mW
   * - Of it in the memories
     - 43.9 mW
     - 51.5 mW
   * - Worst drop
     - 2.22% (15.5 mV), VDD at the ``u_pq_g`` table
     - 2.61% (18.3 mV), VDD at the ``u_pq_g`` table
   * - Drop on the other rail
     - 1.66% (11.6 mV), VSS
     - 1.94% (13.6 mV), VSS

Release 2.0's worst drop stays 0.39 points under the 3% limit.
In run 008 most of the worst drop lay between the M6 straps and the PQ
tables' pins. If the tables' power rises further, you should widen M6 or add
M5 straps over the tables first. The grid below M8 can change inside the
block without moving the M9 supply pins.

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
     - Flops each (runs 005 and 021)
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
their balance. It works in rounds of at most 500 cells (3,000 up to release
3.0's first layout, runs 036 to 038):

1. The setup slack of every cell that may move is read at its output, and
   the cells with the most slack are moved first. A cell moves only with
   15 ps of slack beyond the margin, because cells on one path spend the
   same slack.
2. After each round the timing is read again. The moved cells on a path
   under the floor, or on a net of such a path through the load of their
   input, are put back and are not tried again. Where such a path holds
   cells of the current round, only those go back, because the cells of
   earlier rounds met the floor before this round moved its own; up to
   release 3.0's first layout every moved cell on the path went back. The
   floor is the setup margin of 15 ps, or the slack before recovery if that
   was less.
3. LVT and SLVT cells move to RVT until RVT holds 40% of the cells, five
   points above the product's floor of 35%, so that later rounds and the
   ECO have room. Then SLVT cells with slack move to LVT, where they leak
   several times less.

Hold gains from slower cells, but it is checked at both corners, and
cells on a path under the hold margin of 5 ps would be put back too. The
kit's RVT views of XOR2 and XNOR2 at FF lack an arc that their SS views
have, so those cells stay in LVT or SLVT. The stage fails if the mix ends
with less than 35% RVT or more than 32% SLVT.

In release 2.0 (run 021) the recovery moved 16,241 cells and ended with
setup 0.2 ps above its 15 ps floor and RVT at 36.95%, short of its 40% goal
and above the product's 35%. Timing is the flow's own extraction, and
leakage is that of the standard cells at TT:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before recovery
     - After recovery
   * - Worst setup at SS
     - 33.3 ps
     - 15.2 ps
   * - Worst hold at FF
     - 6.0 ps
     - 6.0 ps
   * - Cell leakage at TT
     - 123.9 uW
     - 83.5 uW

The final mix of the 34,420 cells is 20.12% SLVT (6,926), 42.93% LVT
(14,775) and 36.95% RVT (12,719). The memories add 1.16 mW of leakage at TT
before and after, from their typical-only views, so that figure is an
estimate. Run 020, with synthesis's own map products, ended at 72.1 uW of
cell leakage and 17.78% SLVT. Run 021 has 326 more cells after synthesis
and a placement in which more paths stayed fast, so it keeps more SLVT
cells and ends 11.4 uW higher. Release 1.1 ended at 39.00% RVT and 7.27%
SLVT, with its cell leakage lowered from 84.6 to 41.7 uW (runs 007 and
014).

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
the timing after it. In run 021 it extracted its own parasitics and found
nothing to repair, with setup at 15.2 ps and hold at 6.0 ps and no slew,
capacitance or fanout violation, so it added, removed and changed no cell.

Spare cells
-----------

Release 2.1 is release 2.0 with spare cells in its base layers, so that a
small fix of control or status logic can later be made in metal and vias
alone. The spares are added to release 2.0's routed database by a stage of
their own, so release 2.0's placement, clock tree, Vt assignment, routing
and views are kept. ``flow/spares_place.tcl`` places the groups and ties
their inputs, ``flow/spares_route.tcl`` routes what changed and fills again,
and ``flow/spare_settings.tcl`` holds their settings. In release 2.1 the
stage started only from a final DEF whose SHA-256 is release 2.0's
(d4b0a2a9). Release 3.0 runs it on its own routed layout, at release 2.1's
places (section Release 3.0). It writes ``build/spares`` (``final.odb``,
``final.def``, ``final.v``, ``final.gds`` and the spare list
``spares.csv``). Release 3.1 replaces this stage: its groups go into the
layout right after global placement, and its spare flops are built into
the clock tree (section Release 3.1). Release 4.0 keeps release 3.1's
stage and puts its groups on a grid of its own outline (section Release
4.0).

Each group holds these cells, of types that the design already uses:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
     - Inputs tied
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
     - low
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - low
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - low
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - high
   * - AND2, OR2
     - ``AND2x2_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``
     - 1 each
     - low, high
   * - AOI22, OAI22
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - low, high
   * - XOR2
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - low
   * - Flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - D, SE and SI low
   * - Tie cells
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - 

Every input goes to its own group's tie cell, never to a rail, and every
output is left open. The levels keep two transistors in series off in each
gate, which leaks least. The spares are RVT because a spare leaks for the
life of the part. The XOR2 is LVT because the kit's RVT XOR2 has an arc in
its FF view that its SS view lacks, which is also why the Vt recovery keeps
XOR2 out of RVT, and a later fix cannot swap a spare's cell without
changing the base layers.

A spare flop is a clocked register, so that a later fix needs no new clock
branch. Each one sits beside a register of an ungated leaf of its group's
clock, on that leaf, so that only a short wire joins the leaf. The flop's
pin and wire still delay the leaf's other registers, by up to 1.4 ps at SS
for each spare flop (run 023), and the top level balances against the
block's clock skew (the spread from the earliest to the latest register of
a clock) and port skew (the largest offset of a port register from its
clock's mean). A leaf therefore takes as many spare flops as keep its
registers 0.5 ps inside release 2.0's clock skew and port skew at SS and
FF, and at most three. It takes none where a register has less than 10 ps
of hold slack or arrives within 0.5 ps of the earliest register of its
clock, and no more than keep each of its registers above 15 ps of setup
slack, the Vt recovery's floor, at 2.4 ps a flop (up to release 3.0's
first layout, none where a register had less than 20 ps). Of the 77 ungated leaves, 48 of ``clk`` and 11 of
``axi_clk`` have room, for 145 flops. The flops' D, SE and SI are tied low,
so they stay out of the scan chains, and the scan records count them apart.
A group takes ``axi_clk`` when most of the 20 registers nearest to it are
on ``axi_clk``. Release 3.1 has no leaf-room rule, because the tree builder
balances the spare flops with the registers, and each group's domain is
committed beside its place.

Pitch of the groups
~~~~~~~~~~~~~~~~~~~

A spare should serve a control path with 47 ps of slack, which is what the
tightest register writes from ``axi_clk`` to ``clk`` have (into
``u_map.u_writer.reg_rows`` and ``u_core_ctrl.core_rdata``). The fix cuts
one net of the path: the original driver then drives a wire out to the
spare, and the spare drives a wire of the same length back, 2d of wire for
a spare at Manhattan distance d. ``scripts/spare_reach.tcl`` times this with
the kit's SS tables and the 5% late derate, with the slowest gate that
drives those paths (``NAND2x1_ASAP7_75t_R``, 50 ps input slew, 3.3 fF on
the rest of its net), M2 wire from the kit's ``setRC.tcl``
(0.0462 kohm/um, 0.185 fF/um) and a register's D pin as the load.

.. list-table:: Added delay at SS in ps, and the distance at which it reaches 47 ps
   :header-rows: 1

   * - Spare
     - 0 um
     - 4 um
     - 8 um
     - 12 um
     - 16 um
     - 20 um
     - Reach (um)
   * - INVx2
     - 22.5
     - 33.4
     - 44.8
     - 56.8
     - 68.5
     - 80.3
     - 8.8
   * - NAND2x1
     - 25.1
     - 37.8
     - 51.2
     - 65.0
     - 78.2
     - 91.7
     - 6.7
   * - NOR2x1
     - 34.0
     - 48.3
     - 62.2
     - 76.6
     - 90.7
     - 105.1
     - 3.6
   * - AOI22x1
     - 33.8
     - 47.1
     - 60.0
     - 73.3
     - 86.5
     - 99.9
     - 4.0
   * - OAI22x1
     - 33.1
     - 46.4
     - 59.4
     - 72.8
     - 86.1
     - 99.6
     - 4.2
   * - XOR2x1 (LVT)
     - 38.7
     - 49.0
     - 59.2
     - 69.6
     - 80.1
     - 90.8
     - 3.2
   * - BUFx2
     - 42.8
     - 53.8
     - 64.1
     - 74.7
     - 85.4
     - 96.1
     - 1.5
   * - AND2x2
     - 44.2
     - 55.1
     - 65.4
     - 76.0
     - 86.6
     - 97.2
     - 1.0
   * - OR2x2
     - 45.9
     - 57.1
     - 67.8
     - 78.7
     - 89.6
     - 100.6
     - 0.4

The rule cannot be met. The two-stage RVT cells add 43 to 46 ps before any
wire, and the NAND2, the fastest gate with two inputs, reaches 6.7 um. A
group takes about 6 um of row, so no grid of groups brings every cell
within that. The drivers on those paths vary, and behind an ``AND4x2`` LVT
driver the NAND2 reaches 13.2 um, so the tightest paths can take an
inverting spare that lies close to the right net, not any spare of the
grid.

The groups therefore keep the pitch of about 12 um and the budget of about
3% of the cells and under 1% of the core area. The core is cut into 14 by 7
tiles of 11.96 um, with a group in the middle of each. A point on a memory
or its halo, or within 3 um of one of the 20 tiles of release 2.0's
placement congestion map that use over 60% of their tracks, moves to the
nearest free place, and is dropped when that lies within half a pitch of
another group. The largest distance from a function cell to a spare gate
that this grid keeps is one pitch, half a group and 2 um for moved groups,
17 um. At 16 um a spare gate needs 69 to 91 ps of slack (table above), so
paths with less take only the nearest inverting spares. The spare flops
follow the leaves with room, and their spread is a measured figure, not a
derived one: the check holds them to 60 um. In release 3.1 each flop sits
beside its own group, and the check holds the flops to the gates' 17 um.

.. list-table:: Spare figures (run 023)
   :header-rows: 1

   * - Figure
     - Value
   * - Groups
     - 84 (82 on ``clk``, 2 on ``axi_clk``), 24 of them moved off memories
       or busy tiles, 14 grid points dropped
   * - Spare cells
     - 1,092 gates and flops and 168 tie cells, 1,260 in all (3.7% of
       release 2.0's 34,420 placed cells)
   * - Area
     - 137.2 um2, 0.98% of the 14,011 um2 core
   * - Largest distance to a spare gate
     - 14.0 um (NOR2) to 16.2 um (AND2), against 17 um
   * - Largest distance to a spare flop
     - 58.3 um, against 60 um
   * - Spare cells on a busy tile
     - none

Routing and fill
~~~~~~~~~~~~~~~~

The stage takes the fill off, creates the groups at their points with every
placed cell locked, so that legalization moves only the spares, and fixes
them. Each spare's pins are connected again inside an incremental global
route, so that the router takes their nets as changed, and the router then
routes them in detail on the routed database. The fill goes back and the
new cells join the supplies. In run 023 the router routed the tie nets and
the leaves that gained a flop again, moved some neighbors, and left no
violation. The sign-off's ``frozen`` check counts the nets rerouted, the
1,260 cells added, and none moved or removed (run 024).

``make spares`` also times release 2.0 and the result on the flow's own
extraction (``build/spares/clock_before.txt`` and ``clock_after.txt``), with
each register's arrival, slack and port flag in a ``.registers`` list
beside them. The mean register arrival, the spread and the port offset of
both clocks must stay within 1 ps of release 2.0's. Release 3.1 has no
``make spares``, and ``make clock-figures`` gives the same figures for the
final layout at SS, TT and FF (section Release 3.1).

Metal-only fix (release 2.2)
----------------------------

Release 2.2 adds STATUS bit 13, MAP_STALE (interface, section Frames
without a new map), to release 2.1 by changing metal and vias alone. No
cell is added, removed, moved or resized, fill included, so the base layers
of release 2.1 stay as they are. Release 2.1's RTL, bench, model, scripts
and sign-off configuration stay unchanged, and ``make signoff`` of release
2.2's commit (6cf1367) signs off both releases. The files named in this
section are in that commit. Release 3.0 applied the patches in place and
removed the rest from the tree, and ``make release-2.2`` rebuilds release
2.2 from its commit.

Sources. ``eco/`` holds the change as patches, which ``make`` applies to a
copy of the sources in ``build/eco/src``: ``rtl.patch`` (the flag
``u_map.map_fresh``, a sixth sticky bit ``u_core_ctrl.sticky[5]`` and bit 13
of the clear and of the status word), ``model.patch``, ``bench.patch`` and
``xprop.patch`` (the four-state bench reads STATUS after the first sof
pixel). ``scripts/eco_design.py`` writes the design description that names
the copy. The flag and the event come from registers alone (the beat
buffer's pop and ``past_end``, the read stage's valid, and the sof bit of
stage 2), never from a map pin, so no new path starts at a port.

Gate-level patch. ``eco/patch.csv`` lists each pin that the patch joins,
the net that it joins and the net that it leaves (the group's tie, "open"
for a spare output, or the old scan link). It uses 13 spares of five groups:

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Logic
   * - ``map_fresh``, a beat written since the last sof read
     - g082 BUF, g079 NOR2 x2, AOI22, INV, flop
     - next = (pop and not ``past_end`` and not reset) or (``map_fresh``
       and not (sof and read at stage 2) and not reset); the buffer keeps
       the 85 um wire from ``sof_pipe[2]`` off that register's own loads
   * - ``sticky[5]``, STATUS bit 13
     - g070 INV, OR2, AOI22, NOR2, g008 flop
     - next = not reset and ((sof read and not ``map_fresh``) or (bit and
       not (STATUS write and ``w_data[13]``))), on the STATUS write decode
       that bits 8 to 12 already use
   * - ``core_rdata[13]``
     - g070 AND2, g050 OR2
     - the STATUS answer decode AND the bit joins the read register's data
       input that needs no load enable (the AO221's C input, with 182 ps of
       slack in release 2.1), not the input of the critical table read path
       (95 ps)

Each spare was chosen by a trial with its real driver, detour and load:
``flow/eco_patch.tcl`` rewires the list on release 2.1's database after
``make`` has checked its DEF (ae6f5675), routes globally, and times every
net that the patch touches at SS (late) and FF (early) with the sign-off's
derates, beside the same figure in release 2.1, into
``build/eco/trial_timing.txt`` (a copy is ``eco/patch_timing.txt``). No path
through a changed net fell below 57 ps of setup at SS (a reset path to the
pixel outputs, 59.0 before) or 21 ps of hold at FF (a scan link, 21.9
before), and the read path into ``core_rdata[13]`` kept 122.7 ps (run
028). ``flow/eco_route.tcl`` then routes the changed nets in detail on the
routed database and writes ``build/eco/final.odb``, ``.def``, ``.v``; the
GDS follows. Neither stage changes a placement status or touches fill.

Scan. The two flops are spare flops of ``clk`` on ungated leaves, so the
clock tree does not change. Each is stitched by metal into a chain of 563
flops, beside flops of its own leaf: ``spare_g079_flop_0`` between
``u_core_ctrl.shadow_height[7]`` and ``[8]`` in chain 4, and
``spare_g008_flop_0`` between ``u_curve.ram_wdata[63]`` and ``[47]`` in
chain 6, with SE on the ``scan_en`` net of the flop before. Chains 4 and 6
grow to 564 flops, so the eight ``clk`` chains stay within one flop of each
other, and their ``scan_out`` is no longer inverted. ``scripts/eco_chains.py``
writes the chain list of release 2.2 (``build/eco/scan_chains.txt``).

Equivalence. A full synthesis of the patched RTL maps unchanged arithmetic
anew, and against the routed base layout the sign-off's ``equiv`` left the
curve's blend and the gain products undecided (run 028). Its reference
(``files.synth``) is therefore built incrementally by
``scripts/eco_reference.py``: release 2.1's synthesized netlist in which the
three registers that the patch adds or changes (``eco/registers.txt``) take
the cones that the synthesis of the patched RTL gives them. The same
reference, without its tied scan outputs, is the golden of an equivalence
run on the patched netlist before its detailed route (``make
eco-equivalence``). The ``rtl`` check holds the layout to the patched RTL
itself.

Sign-off. ``signoff/margay_pqe_eco.toml`` takes the locked limits and
compares the final layout with release 2.1's final DEF, keeping ports,
pins, pin order, outline, base layers and clock tree, with the M9 layer and
no exception; its goals hold cells added, removed, moved and resized at 0.
``make eco-own-checks`` runs the own checks on the patched sources and the
ECO layout: four-state reset with the STATUS read, scan shift with the
patch's chain list, clock gating on the patched RTL and the ECO netlist, the
floorplan check on the routed DEF (``--routed --patch``), Vt mix, leakage,
the spare check against the patch list, and the hand-off check.

Release 3.0
-----------

Release 3.0 is a new layout of the base layers with release 2.2's function,
made to draw less power on the workload. Release 2.2's patches of the RTL,
the model, the testbench and the four-state reset bench are applied in
place (commit 20709ce, run 033), so the tree builds release 3.0 without
patches. Two changes lower the power: each memory is clocked through a
clock gate of its own, and a map bank is read only when a pixel needs a new
word. The flow is release 2.1's otherwise, with scan, clock trees, routing,
the Vt recovery to the product's mix and the spare stage run on the new
layout. The ports, pins, pin order, outline and M9 supply pins are release
2.2's, the latency stays at 29 cycles, and no cycle of the interface moves.

Every target of release 2.2 stands. Release 3.0 adds these:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Workload power at TT, sign-off ``power_mw``
     - at most 57.0 mW (release 2.2: 68.87 mW, run 030)
   * - Memory clocks on the workload
     - each memory's clock edges reported as a share of the cycles, the
       map banks' at most 5%
   * - Memory clocks in vertical blanking
     - idle in every cycle with no beat and no table access
   * - Cell leakage at TT after the Vt recovery
     - at most release 2.2's 83.8 uW plus the leakage of the cells that
       release 3.0 adds

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The changes rest on this analysis of release 2.2's whole sign-off, which
counts the block at 68.87 mW at TT on the workload (run 030):

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT (mW)
   * - Nine memories, the kit's views
     - 31.47
   * - Nine memories, stated figures that the limits add
     - 20.04
   * - Standard cells
     - 17.36, of which the clock tree 2.98
   * - Block
     - 68.87

The kit's view of each memory charges 1.345 pJ on each edge of its clock
pin, whatever its chip enable, and leaks 0.13 mW. At 1.25 GHz that is
3.36 mW a memory in every cycle in which its clock runs, 30.3 mW for the
nine, and in release 2.2 all nine run on the ungated ``clk``, because beats
and table accesses reach them in blanking. A low chip enable saves nothing
in these views, while a memory clock that does not toggle saves all of it.

The four map banks are read in every pixel cycle, but a bank's word changes
only when a line starts, when the tile row steps and where the tile column
crosses the boundary of the word that the bank holds for its row parity.
That happens every four tiles (512 pixels), for the even-column banks first
at tile 3. The interpolator's halves and weights change within a word. The
workload's lines are 160 pixels wide, so its map banks need one read a line
where release 2.2 makes 160. Stopping their clocks in all other cycles
takes about 13 mW from the views, which leaves about 1.5 mW under the
target. The curve banks and PQ tables are read by data, a pixel's band and
segment or its code's segment, which neighbouring pixels share only in
smooth regions.

The sign-off adds each memory's stated figure whatever the memory does, so
20.04 mW of its figure cannot move, and the target is set on that figure.
``make memory-power`` gives the block's power with each memory counted
once, both from the kit's views, which follow the clock, and from the
stated figures scaled by each memory's clock share. In release 2.2 the
cells leak 83.8 uW at TT after the recovery and the memories 1.16 mW,
which no setting of this kit lowers.

Run 040 counts release 3.0 at 50.58 mW on the same workload, against the
target of 57.0 mW (release 3.0's first layout: 50.70 mW, run 037):

.. list-table:: Power at TT on the workload, in mW (runs 030, 036 and 040)
   :header-rows: 1

   * - Part
     - Release 2.2
     - Release 3.0
   * - Nine memories, the kit's views
     - 31.47
     - 13.29
   * - Nine memories, stated figures that the limits add
     - 20.04
     - 20.04
   * - Clock tree
     - 2.98
     - 2.88
   * - Registers
     - 7.59
     - 7.63
   * - Logic
     - 6.78
     - 6.75
   * - Block, sign-off ``power_mw``
     - 68.87
     - 50.58
   * - Block, each memory once with its kit view
     - 48.83
     - 30.54
   * - Block, each memory once at its stated figure scaled by its clock share
     - 37.40
     - 26.05

The views fell by 18.2 mW, more than the map banks alone would give,
because the curve banks and PQ tables now stop in the cycles without a
pixel in their read stage. On the workload (43,118 cycles) each map bank
is clocked in 0.45% of the cycles (195 edges), the curve banks in 71.84%
and the PQ tables in 71.32% (run 036). Each map bank then draws 0.144 mW
in the kit's views against 3.49 mW before, and each curve bank and PQ
table 2.54 to 2.55 mW against 3.49 to 3.51 mW. The cells draw what they
drew in release 2.2.

The cells leak 129.4 uW at TT before the Vt recovery and 76.1 uW after it
(release 2.2: 123.9 and 83.8 uW), and the memories 1.16 mW (run 040). The
target allows release 2.2's 83.8 uW plus the cells that release 3.0 adds:
nine clock gates of 0.3 nW each in the kit's TT view and the held-word
logic, while the design has 324 fewer function cells than release 2.2
(34,096 against 34,420). ``make leakage`` fails above 83.8 uW.

Release 3.0's first layout missed the target: its cells leaked 87.9 uW
after the recovery (run 036), with 7,260 SLVT cells against release 2.2's
6,926. In each flavour step a cell leaks about ten times less, so the SLVT
cells make about 83% of the figure. The recovery, in rounds of 3,000
cells, put back every moved cell on a path that fell under its floor,
earlier rounds' too, and barred them; its second phase put back 426, 1,944
and 3,436 cells in its first three rounds. Trials on the same routed
database (run 039) showed that putting back only the current round's
cells on such a path takes the SLVT count to 6,479, and rounds of 500 as
well to 6,020, while moving SLVT to LVT ahead of the RVT phase or adding a
pass with a smaller reserve left more SLVT cells. Commit 5ecf758 takes
both changes. With it the recovery ends at 17.66% SLVT and 38.30% RVT,
setup +15.2 ps and hold +7.5 ps on the flow's extraction, and the sign-off
reads +20.2 ps of setup at SS and +7.6 ps of hold at FF (run 040).

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory wrapper (``rtl/margay_sram_256x32.sv``,
``rtl/margay_sram_256x64.sv`` and ``rtl/margay_sram_32x46.sv``) passes
``clk`` through its own ``margay_clock_gate u_clock_gate``, whose enable is
the memory's chip enable register ``ce`` and whose test enable is
``scan_en``, as for the datapath gates. The macro's ``clk`` is the gate's
``GCLK``, so the memory sees an edge exactly in the cycles whose ``ce`` is
1, and every edge in scan shift. The chip enables are release 2.2's, except
that a map bank's stays low for a pixel whose word the bank already holds
(section Map word reuse below).

A memory's clock pin is 25 fF. Hung on a leaf net of the register tree it
slows the leaf's registers past the clock slew limit (run 007), and the
kit's smallest gate alone on the pin would give about 200 ps of slew at TT
and put the macro about 70 ps behind the registers that drive its inputs
at FF. ``flow/cts.tcl`` therefore takes the nine gates off ``clk`` before
the tree is built and, once both trees stand, feeds each gate from the net
``memory_gate_levels`` nets above the nearest ungated leaf net of the
register tree, 2 in ``flow/settings.tcl`` (commit 403446c). The gate is
placed beside the memory's clock pin, and a buffer of the leaf buffer's
master drives the pin, so the gate and its buffer take the place of two
tree buffers. The stage writes each memory's clock arrival and slew, beside
the mean arrival of the registers that drive its address, enable and data
pins, to ``build/flow/cts_memory_clocks.txt``. Release 2.2's figures below
come from the same report on its clock tree database, rebuilt by run 032.
Release 3.1 drops ``memory_gate_levels`` and feeds the gates from a branch
of their own at the root (section Release 3.1).

.. list-table:: Memory clock arrival less the driving registers' mean, and slew, in ps (run 035)
   :header-rows: 1

   * - Memory
     - SS, 2.2
     - SS, one net up
     - SS, two nets up
     - FF, 2.2
     - FF, two nets up
     - Slew, two nets up
   * - ``u_map.u_map_ee``
     - +14.1
     - +43.3
     - -5.8
     - +6.5
     - -6.8
     - 44.9
   * - ``u_map.u_map_eo``
     - +16.2
     - +42.0
     - -5.2
     - +8.1
     - -6.6
     - 44.4
   * - ``u_map.u_map_oe``
     - +15.5
     - +40.8
     - -4.3
     - +6.8
     - -4.4
     - 43.7
   * - ``u_map.u_map_oo``
     - +15.1
     - +43.8
     - -7.1
     - +7.0
     - -10.6
     - 43.5
   * - ``u_curve.u_curve_even``
     - +15.0
     - +44.3
     - -6.9
     - +6.9
     - -6.4
     - 44.1
   * - ``u_curve.u_curve_odd``
     - +18.8
     - +44.5
     - -9.1
     - +10.1
     - -7.4
     - 43.7
   * - ``u_pq_r.u_table``
     - +37.6
     - +40.0
     - +0.9
     - +18.9
     - -2.2
     - 43.9
   * - ``u_pq_g.u_table``
     - +18.4
     - +47.4
     - -0.6
     - +9.0
     - -3.9
     - 44.2
   * - ``u_pq_b.u_table``
     - +15.6
     - +39.9
     - -0.4
     - +7.2
     - -4.0
     - 43.8

The gates were first fed from the net just above the leaf net, the net
that fed each memory's own buffer in release 2.2 (commits 65a5247 and
5aefcae). The gate's own delay then put the memories 40 to 47 ps behind
their registers at SS and 19 to 23 ps at FF, 25 to 29 ps and 11 to 15 ps
later than in release 2.2. Hold repair at the tree put in 2,766 buffers
(release 2.2: 2,572), setup before the Vt recovery was 28.2 ps (release
2.2: 33.3 ps), the recovery ended at 24.0% SLVT, and the cells leaked
93.8 uW after it. That layout passed a whole sign-off and the spare check,
but the read paths paid for the late memories in SLVT cells and their
inputs in hold buffers, so it was left (run 035).

Two nets up, each memory arrives with its registers, -9.1 to +0.9 ps from
their mean at SS and -10.6 to -2.2 ps at FF, and every memory clock pin
stays within 44.9 ps of slew, where release 2.2's ``u_pq_r`` table had
64.3 ps on this estimate. Hold repair at the tree puts in 2,038 buffers,
setup before the Vt recovery is 29.9 ps, and the recovery of the time
ended at 21.3% SLVT (17.66% with the recovery of commit 5ecf758, run 040). After the tree the worst setup is +34.4 ps at SS and the worst hold
+5.1 ps at FF on placement wires (release 2.2: +15.0 and +5.4 ps on the
same estimate, run 035). The whole sign-off judged the memory pins with the
rest in ``slack`` and ``clocks``, and both passed, with the worst hold at
FF +7.6 ps (release 2.2: +5.8 ps) and the worst setup at SS +20.2 ps (run
040).

After the tree the mean arrival of the ``clk`` registers at SS is 202.6 ps
on placement wires, and one delay buffer on ``axi_clk`` brings its mean to
197.2 ps (run 035). Routed and extracted, the mean register arrival at SS
is 193.92 ps for ``clk`` and 196.67 ps for ``axi_clk`` (release 2.2:
199.27 and 209.41 ps), with 25.77 ps of clock skew and 16.08 ps of port
skew (release 2.2: 13.95 and 8.96 ps, run 040). On the flow's extraction
the latest ``clk`` registers are ``u_core_ctrl.core_rdata`` on one ungated
leaf at 215.3 ps and the earliest a gated leaf of ``u_luma`` at 187.1 ps
(run 036). The paths between the clocks are timed with these arrivals and
met, and the hand-off views carry them to the top level.

The wider spread comes from the feeds of the memory gates (run 039). Right
after the tree is built, on placement wires, the registers of the ungated
leaves arrive at 213.2 to 217.6 ps and those of gated leaves at 212.0 to
221.5 ps. Once the gates are fed, whole groups of ungated leaves arrive
17.8 to 22.3 ps later, up to 239.0 ps. Two nets above the leaf are the
tree's third-level nets, each driven by one BUFx4 or BUFx8 for two or
three tree buffers, and each gate sits beside its memory, so these nets
now also run to the memories' edge, up to about 70 um. Release 2.2's
memory buffers, fed one net above the leaf, left its registers within
223.7 to 234.7 ps at the same point. A tap buffer beside the tree buffer
that each feed already reached, feeding the gate, with the feed one net
higher, brought the spread to 18.1 ps and the port skew to 6.1 ps at SS on
the flow's extraction, and the memories -9.8 to +6.9 ps from their
registers. The spare stage then found room for only 59 of the 82 spare
flops of ``clk``, because a leaf takes spare flops only within the block's
own spread (section Spare cells). That change is left for a later
revision, with a spare leaf rule that does not depend on the spread.
Release 3.1 goes further and takes the gates off the register tree
altogether (section Release 3.1).

Map word reuse
~~~~~~~~~~~~~~

A pixel reads the map banks in its map read stage (``read_s2``, stage 2).
That stage clocks a bank only when the bank's word is needed anew, by the
rule of the interface description (section Memory clocks): the pixel's
word address differs from that of the bank's last access, the bank has
been written by a beat or accessed by the table port since its last pixel
read, no pixel has read it since the core reset, or its last pixel read
was that of an eol pixel. Otherwise the interpolator uses the word that the
bank still holds on its output. The corners, the weights and the event of
MAP_STALE keep their cycles, and a pixel counts as reading the banks
whether its stage clocks them or not.

In ``rtl/margay_map.sv`` each bank has a flag ``word_held``. A pixel's
read stage sets it, and an eol pixel's read stage, reset, a beat into the
bank's row parity and a table access to the bank clear it. ``word_reuse``
is the flag and the equality of the pixel's address with ``bank_addr``. The bank address registers load only for an
access to their own bank, so ``bank_addr`` names the word on the bank's
output. Every line therefore reads each bank at its first pixel, and again
only where its word changes in mid-line, which takes a line wider than 512
pixels: at pixels 384 and 896 for the even-column banks, and at 512 and
1,024 for the odd-column banks.

The first synthesis and placement of release 3.0 (run 034) gave these
figures against release 2.2's base layout, as rebuilt from its commit
(run 032):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 3.0
   * - Synthesized cells
     - 30,224
     - 30,155
   * - Registers
     - 4,783
     - 4,789 (``map_fresh``, ``sticky[5]`` and four ``word_held``)
   * - Clock gates
     - 4
     - 13
   * - Placed cells
     - 30,863
     - 31,009
   * - Worst ``clk`` setup at placement, ideal clocks, SS
     - +40.3 ps
     - +34.8 ps

Synthesis gives fewer cells although six registers and nine gates are
added, because each map bank address register now loads for its own
bank's accesses alone, which takes a term out of each of its multiplexers.
The held-word comparison sits in the map read stage with over 300 ps to
spare, and no path through the new logic is among the 100 worst.

Curve and PQ reuse not taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The curve banks and the PQ tables could reuse a held word in the same way
when a pixel's address repeats the previous read's and nothing else has
reached the memory since. How often that happens depends on the picture.
The share was counted on release 3.0's RTL in every run of the locked
testbench:

.. list-table:: Pixel reads that repeat the memory's previous read address, locked testbench on the RTL (run 036)
   :header-rows: 1

   * - Run
     - Curve even
     - Curve odd
     - PQ R
     - PQ G
     - PQ B
   * - ``smoke``
     - 89.2%
     - 89.4%
     - 68.5%
     - 68.2%
     - 69.7%
   * - ``extremes``
     - 8.9%
     - 8.9%
     - 9.2%
     - 9.8%
     - 10.4%
   * - ``twomaps``
     - 86.3%
     - 86.2%
     - 73.6%
     - 74.5%
     - 73.6%
   * - ``bigmap``
     - 90.9%
     - 91.1%
     - 75.3%
     - 77.7%
     - 76.1%
   * - ``widemap``
     - 88.4%
     - 88.3%
     - 71.2%
     - 69.9%
     - 70.6%
   * - ``adapt_off``
     - 10.8%
     - 10.8%
     - 6.8%
     - 6.6%
     - 6.7%
   * - ``workload``
     - 90.6%
     - 90.4%
     - 67.1%
     - 67.7%
     - 67.0%
   * - ``blanking``
     - 89.1%
     - 89.3%
     - 68.4%
     - 68.1%
     - 69.6%
   * - ``mapsync``
     - 75.5%
     - 75.9%
     - 55.1%
     - 56.4%
     - 60.6%
   * - ``resets``
     - 88.6%
     - 88.6%
     - 70.6%
     - 71.7%
     - 69.5%
   * - ``axi``
     - 11.1%
     - 11.1%
     - 7.2%
     - 6.3%
     - 6.9%
   * - ``blankcycles``
     - 90.9%
     - 98.6%
     - 96.6%
     - 97.8%
     - 98.2%

Pixel reads fill 71% of the workload's cycles, so on the workload the
reuse would take about 9 mW more off the kit's views (the share times
3.36 mW times 0.71 for each memory), about 4 mW of it in the curve banks.

Release 3.0 does not take it. The power target is met without it
(``power_mw`` 50.58 mW against 57.0 mW, run 040). The PQ tables' read
address is formed in a cycle with only about 84 ps of slack, by a
leading-one search and two multiplexers (10 to 14 cells), where a
comparison with the previous address in the same cycle would cost about
three gate levels. The curve banks' address cycle has about 235 ps, so a
reuse in the curve banks alone is the first candidate for a later
revision. The curve banks and PQ tables are therefore read in every pixel
cycle as in release 2.2, and their clocks stop only in cycles without a
pixel read or a table access.

Reset synchronizer and spare places
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement (``flow/place.tcl``) puts the first stage of the core reset
synchronizer (``u_rst_sync_core.meta``) and the inverter in front of it
beside the ``rst_n`` pin after global placement, so that the asynchronous
input crosses as little of the block as it can. In the first run of
release 3.0 the placer left the first stage 55 um in from the pin, beside
the second stage, and no ungated register lay within 60 um of the bottom
left corner, so the spare check failed with a function flop 63.15 um from
the nearest spare flop, against its 60 um (run 034). Commit 65a5247 moved
the first stage alone, and ``rst_n`` then ran 54 um in to its inverter and
back and became the worst setup path of the ``shift`` mode. Commit 5aefcae
places the inverter at the pin as well. On the final layout the worst setup
of ``shift`` at SS is +242.7 ps, where release 2.2's is +223.4 ps (runs 030
and 037). The AXI reset's first stage lands at its pin unaided.

The spare stage places its 84 groups at release 2.1's places, so that the
spare map from which metal fixes are planned stays the same from one
base-layer revision to the next. ``flow/spare_places.txt`` gives the middle
of each group's gates and tie cells. ``scripts/spare_places.py`` writes it
from release 2.1's spare list, which the rebuilt tree of release 2.2 holds
(``make spare-places``), and says so in its first line. A place that now
falls on a memory, its halo or a busy tile moves to the nearest free place,
which 9 of the 84 groups do (run 036). The grid rule of release 2.1 alone
gave 83 groups on the new layout, because one point moved off a memory
landed 5.96 um from another group, inside half a pitch (5.98 um) (run
034). With both reset cells beside their pin and the groups at these
places, the spare check passed with 84 groups, every function cell within
16.2 um of a spare gate and within 56.9 um of a spare flop (runs 036 and
037). The new Vt recovery (section Release 3.0) spends most paths down to
its 15 ps floor, and the bar of 20 ps of setup slack on a spare flop's
leaf then left the leaves of the bottom left corner (16.7 to 18.1 ps)
without room: a function flop lay 83.8 um from the nearest spare flop
(run 039). A bar of 10 ps gave them room, but three flops on one leaf
moved it by 4.35 ps and a path launched from it by 7.1 ps, and the worst
setup on the flow's extraction fell from 15.15 to 9.10 ps, 9.25 ps under
the sign-off's on the same path, which the hand-off check fails (run 039).
A leaf now takes no more spare flops than keep each of its registers above
the recovery's 15 ps floor at 2.4 ps a flop (commit 0202a58); 35 leaves of
``clk`` then have room for 87 flops, the flow's worst setup moves by
0.8 ps, and every function cell lies within 16.0 um of a spare gate and
43.9 um of a spare flop (run 040). Release 3.1 keeps the places, commits
each group's domain beside them, and has no leaf rule (section Release
3.1). Release 4.0 replaces the places with a grid of its outline, which
``scripts/spare_grid.py`` writes (section Release 4.0).

Sign-off
~~~~~~~~

``signoff/margay_pqe.toml`` keeps the locked limits. Its ``[frozen]`` table
compares the ports, pins, pin order, outline and M9 layer with release
2.2's final DEF, which ``make`` rebuilds from release 2.2's commit and
checks by its SHA-256 (8a4e8b56) before the sign-off runs
(``RELEASE_2_2_CHECKED`` in the Makefile). Placement and clock tree are new
and are not compared. A goal holds ``power_mw`` at 57.0 mW. The
configuration plants 24 faults, which the verification plan lists (section
Release 3.0). Release 2.2's ECO netlist was proved by its sign-off's
``equiv`` against an incremental reference (run 030), and ``make
release-2.2-proof`` proves release 2.2's patched RTL EQUIVALENT to that
reference in 49 s, and NOT-EQUIVALENT with one gate of it changed (run
032), which closes release 2.2's chain from RTL to layout. Release 3.1's
configuration compares the same items with release 3.0's final DEF instead
(section Release 3.1).

Release 3.1
-----------

Release 3.1 is a layout revision of release 3.0 (commit f631fb5). The RTL,
function, bench, pins, pin order, outline, M9 supply pins and the latency
of 29 cycles are release 3.0's, and no cycle of the interface moves.
Release 3.0 met every target, but its clock tree spread wider than release
2.2's, and the top level balances its own tree against the block's clock
skew and port skew. Release 3.1 balances the tree as tightly as release
2.2's, so that the top level can take the low-power block and keep its
own clock margin.

.. list-table:: Sign-off clock figures
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 030)
     - Release 3.0 (run 040)
     - Release 3.1 (run 045)
   * - Clock skew (``clock_skew_ns``)
     - 13.95 ps
     - 25.77 ps
     - 11.57 ps
   * - Port skew (``port_skew_ns``)
     - 8.96 ps
     - 16.08 ps
     - 5.77 ps

Release 3.0's wider spread came from the feeds of its memory gates on
third-level tree nets, and a tap at each feed did not bring it back to
release 2.2's (section Release 3.0). Release 3.1 changes three things and
nothing else by intent:

1. The spare groups go into the layout right after global placement, and
   the spare flops become ordinary sinks of the clock tree.
2. Each memory clock gate is fed from a branch of its own at the root of
   the ``clk`` tree, and the register tree is built with a skew bound of
   15 ps.
3. The sign-off configuration holds the clock and port skew to release
   2.2's figures and compares the drop-in items with release 3.0's final
   DEF.

Targets
~~~~~~~

Every target of release 3.0 stands, and release 3.0's figures are the
comparison: the locked limits, the locked bench and the map word reuse
bench on the RTL and the final netlist, the memory clock and clock gating
checks, ``power_mw`` at most 57.0 mW, the cells' TT leakage after the
recovery at most 83.8 uW, the spare check and the hand-off read-back.
Release 3.1 adds these:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Clock skew, sign-off ``clock_skew_ns``
     - at most 13.95 ps, release 2.2's (run 030)
   * - Port skew, sign-off ``port_skew_ns``
     - at most 8.96 ps, release 2.2's (run 030)
   * - Memory clock arrival at FF
     - no memory clock pin later than the earliest register that drives
       the memory's address, enable or data pins, because that register
       sets the hold at those pins
   * - Memory clock arrival at SS
     - no memory clock pin more than 10 ps after the mean of those
       registers, which the memory's read path can spend
   * - Memory clock slew
     - every memory clock pin within the clock slew limit of 60 ps at SS,
       TT and FF
   * - Hold at the memory input pins before repair
     - reported beside release 3.0's
   * - Spare flops
     - every spare flop a sink of an ungated leaf of its domain, built and
       balanced by the tree, so that the skew figures include it
   * - Drop-in
     - ports, pins, pin order, outline and M9 as release 3.0's final DEF
       (SHA-256 5872c5d0), which ``make`` rebuilds from release 3.0's
       commit and checks before the frozen check
   * - Reported beside release 3.0's
     - mean register arrival of each clock at SS, TT and FF, hold buffers,
       clock tree power and the whole power split, cell leakage before and
       after the recovery, SLVT and RVT counts

The memory arrival check measures the memory rules on the final layout
(verification plan, section Memory arrival check). If three different,
well-founded attempts at the tree leave either skew over its goal, the
best figure and its cause go into the pending list and the README, and
the release goes on with it. Release 3.1 meets both goals (run 045), so no
skew stands there.

Spares before the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage (``flow/spares.tcl``) runs between global placement and
the scan stitch. It reads the 84 groups of ``flow/spare_places.txt``, one
line a group with its middle and its clock domain (``group x_um y_um
domain``), which ``scripts/spare_places.py`` writes from release 2.1's
spare list (``make spare-places``). The places are release 2.1's, as in
release 3.0. The domain is committed beside the place because it can no
longer be chosen from a finished placement: 82 groups are on ``clk``, and
groups 70 and 80 on ``axi_clk`` (run 043). Release 4.0 keeps the stage and
the file's format, with 60 groups on a grid of its outline (section
Release 4.0). The stage packs each group's 12
gates and two tie cells into the free sites of the row that holds its
place, centred on it, and puts the group's flop in the next row.

Gates, ties and tie nets are fixed and dont_touch at once. The flop is
fixed, with its clock pin on its domain's port net, and stays free of
dont_touch until the tree is built, because the tree builder must
reconnect its clock pin and stops on a dont_touch flop. The scan stitch
leaves every ``spare_g*`` flop out by name. The tree builder then makes
each spare flop an ordinary sink of an ungated leaf of its domain, and the
tree stage stops with an error if it finds one anywhere else. After the
tree every spare is dont_touch, so timing repair, hold repair and the Vt
recovery leave it alone.

The spare list keeps its columns. The spare stage writes it when the
groups are placed (``build/flow/spares_placed.csv``), with the flops'
clock nets empty, and the tree stage fills in only those
(``build/flow/spares.csv``). The spare check therefore still shows that
placement, scan and the tree left every spare where the list put it, and
it also holds each group to its committed place and domain. The
post-route spare stage (``flow/spares_place.tcl`` and
``flow/spares_route.tcl``) and its leaf-room rules are gone, and the final
layout is the flow's own: ``build/flow/final.def``, ``final.v`` and
``final.gds``, with no ``build/spares``.

``flow/spare_settings.tcl`` holds the limits that the spare check applies
to the new placement:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Rule
   * - ``spare_place_tolerance``
     - 2.0 um
     - each group's middle from its committed place. The gates and ties
       are packed into the free sites around the place, which moves the
       middle by up to about a cell width.
   * - ``spare_flop_group_distance``
     - 6.0 um
     - each flop from its group's place, one row away
   * - ``spare_flop_distance``
     - 17 um (60 um up to release 3.0)
     - every function cell from the nearest spare flop. The flops sit in
       their groups now, so they keep the gates' bound
       (``spare_distance``).

Run 043 placed every group's middle within 0.93 um of its place. Release
3.0's figures below come from its own build, whose spares went in after
routing, and both placements start from the same synthesis, floorplan and
global placement:

.. list-table:: Detailed placement (run 043)
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.0
   * - Cells (flops), without taps and memories
     - 32,214 (4,873)
     - 30,924 (4,789)
   * - Cell area
     - 4,852.0 um2
     - 4,714.9 um2
   * - Utilization of the core
     - 57%
     - 56%
   * - Worst setup at SS, ``clk``
     - +37.6 ps
     - +38.8 ps
   * - Tiles over 60% of their tracks
     - 21, the worst at 72%
     - 23, the worst at 72%
   * - Scan flops in 9 chains
     - 4,785
     - 4,785

The 1,260 spare cells cost 1.2 ps of placement slack and one point of
utilization, and moved no congestion. After the tree the 84 spare flops sit
on 35 ungated leaves (runs 044 and 045). The tree builder clusters sinks
by place, so five of these leaves hold only spare flops, and a sixth only
spare flops and the core reset synchronizer's first stage. The spare check
takes such a leaf as the last level of the tree.

Memory clock branch
~~~~~~~~~~~~~~~~~~~

With ``memory_clock_feed`` set to ``root`` in ``flow/settings.tcl``, the
tree stage takes the nine memory gates off ``clk`` before the trees are
built. Once they stand, a buffer beside the register tree's root buffer,
on the ``clk`` port net, drives a branch of its own, which the tree
builder builds as a tree to the nine gates. The branch's buffers are sized
to BUFx12f (``memory_branch_buffer``), and a BUFx12f behind each gate
drives its memory's clock pin (``memory_clock_buffer``). The stage then
tries delay buffers at the branch's root, from ``memory_delay_buffers``,
and keeps one only while every memory stays ``memory_clock_margin``
(5 ps) ahead of its earliest driving register at FF. None fits in release
3.1 (run 044). No net of the register tree runs out to a memory any more.

The register trees are built with a skew bound of 15 ps
(``clock_max_skew``, 30 ps up to release 3.0). Delay buffers then go in
after the ``axi_clk`` port one at a time, and each is kept only if it
brings the mean arrivals of the two clocks at SS closer. In run 044 one
was kept, which took ``axi_clk`` from 198.2 to 224.5 ps against 223.7 ps
for ``clk``.

The stage reports every sink's arrival by leaf net and by group
(``build/flow/cts_leaves.txt``), each memory's clock pin against the
registers that drive it (``cts_memory_clocks_built.txt``), and the hold at
the memory input pins before repair (``cts_memory_hold.txt``).

Tree attempts
~~~~~~~~~~~~~

Run 044 tried four trees on the placed database of run 043, each stopped
once the trees were built, and timed them on the placement's estimate.
A negative figure is a memory ahead of its driver.

.. list-table:: Tree attempts on the placement's estimate, in ps (run 044)
   :header-rows: 1

   * - Tree
     - Spread of the ``clk`` sinks, SS and FF
     - Memory against its earliest driver at FF
     - Largest memory clock slew
   * - release 3.0 (gates fed two nets up)
     - 27.0, 19.6
     - not measured (against the mean: -3.2 to -11.4)
     - 41.8
   * - A: gates left on ``clk`` for the builder to balance; bound 30 ps
     - 8.6, 9.4
     - +1.8 to +7.9
     - 26.8
   * - B: A with a bound of 15 ps
     - 8.5, 11.4
     - -1.6 to +5.6
     - 26.9
   * - C: gates on a branch of their own at the root, memory buffer
       BUFx4; bound 30 ps
     - 9.8, 13.1
     - -11.2 to -16.7
     - 65.0
   * - D: C with a bound of 15 ps and memory buffer BUFx12f, no delay
       buffer (taken)
     - 7.5, 10.6
     - -11.6 to -19.9
     - 27.8

A and B were left because memories came after their earliest driver at FF
(all nine in A, seven in B), which the arrival rule forbids, and because
the builder's result moved by several ps with the placement of the gate
and its buffer. C met the arrival rules but passed 65.0 ps of slew on to
the memories. D meets every rule and both skew goals.

In release 3.0 the ungated registers spread over 22.1 ps at SS, because
each memory gate hung on a third-level net that then ran to the memory's
edge. The tap trial of run 039 took the feeds off those nets but still
joined the tree at a tree buffer, and its ungated leaves spread over
12.8 ps, because the feeds still loaded a tree that the builder had
balanced without them. With the gates off the register tree (C and D) the
ungated leaves spread over 3.8 ps at SS, within the 4.4 ps of release 3.0
before its gates were fed. What remains at FF are the gated branches: the
builder balances at SS, and the branches behind the RTL's clock gates come
out up to 5 ps earlier at FF than the buffered ungated branches.

Derived figures
~~~~~~~~~~~~~~~

Skew bound of 15 ps. With a bound of 30 ps (C) the ``clk`` sinks spread
over 13.1 ps at FF on the placement's estimate, within 1 ps of the clock
skew goal before routing and extraction have moved anything. A bound of
15 ps (D) takes that to 10.6 ps, and the ungated registers from 7.0 to
3.8 ps at SS (run 044). The sign-off reads 11.57 ps on the final layout
(run 045).

Memory clock margin of 5 ps. The rule at FF allows no memory after its
earliest driver on the final layout, but the tree stage judges it on the
placement's estimate, and routing and extraction move the arrivals after
that. The stage therefore keeps 5 ps in hand, the hold margin that the
flow keeps on every path. In release 3.1 the leads at FF moved from 11.6
to 19.9 ps on the estimate (run 044) to 11.6 to 19.7 ps on the sign-off's
parasitics of the final layout (run 045). The delay step, a
buffer ahead of the branch's root, is about 14 ps at FF, coarser than the
6.6 ps between the latest memory's lead and the margin, and none of the
delay buffers fits (run 044).

Memory buffer BUFx12f. The tree builder leaves about 87 ps of slew at the
gates' clock pins, and a BUFx4 behind the gate passed 65.0 ps on to the
memory, over the 60 ps limit. A BUFx8 gave 37.3 ps and a BUFx12f 27.8 ps
(run 044). The strong buffer also makes each memory earlier, and the
memories lead the mean of their drivers by 30.5 to 38.1 ps at SS. Their
read paths and input paths have over 300 ps of setup slack at SS (run
040), so the lead costs no timing.

Hold at the memory input pins before repair is -4.0 to -14.2 ps in
release 3.1, with 5 to 52 pins of a memory under the 5 ps margin, and
-4.6 to -15.1 ps with 9 to 50 pins in release 3.0 (run 044). The macro's
50 ps hold time dominates these figures, so the lead of 10 to 16 ps at FF
moves them little. After repair the memory inputs keep 26.4 to 36.0 ps of
hold at FF on the sign-off's parasitics of the final layout (run
045).

Results
~~~~~~~

Run 045 built the layout of commit 0295867 from synthesis (final DEF
94ee1259, netlist 6e59f484) and ran the whole sign-off on it with the
record written. The router ended with no global route overflow and a clean
detailed route, and the ECO found nothing to repair (setup +15.05 ps, hold
+6.59 ps on the flow's extraction). ``make clock-figures`` times the final
layout on the flow's extraction:

.. list-table:: Clock figures of the final layout on the flow's extraction, in ps (run 045)
   :header-rows: 1

   * - Clock and figure
     - SS
     - TT
     - FF
   * - ``clk``, spread
     - 10.39
     - 11.58
     - 11.35
   * - ``clk``, port skew
     - 5.16
     - 6.02
     - 5.39
   * - ``axi_clk``, spread
     - 1.76
     - 2.08
     - 2.41
   * - ``axi_clk``, port skew
     - 0.92
     - 1.14
     - 1.34

Release 3.0 as built gave a ``clk`` spread of 28.2 and 19.0 ps and a port
skew of 13.5 and 12.8 ps at SS and FF on the same kind of extraction (run
039). The
sign-off read a port skew of 5.76, 5.77 and 4.77 ps for ``clk`` at SS, TT
and FF, 0.98, 1.19 and 1.32 ps for ``axi_clk``, and a clock slew of
22.9 ps at TT.

.. list-table:: Release 3.1 beside release 3.0 (runs 045 and 040)
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.0
   * - Mean register arrival of ``clk`` at SS, TT, FF
     - 216.73, 157.52, 124.41 ps
     - 193.92, 139.98, 110.08 ps
   * - Mean register arrival of ``axi_clk`` at SS, TT, FF
     - 224.53, 166.27, 132.47 ps
     - 196.67, 144.43, 114.49 ps
   * - Setup at SS, ``func`` and ``shift``
     - +20.9, +244.5 ps
     - +20.2, +242.6 ps
   * - Hold at SS, TT, FF
     - +20.4, +11.8, +6.4 ps
     - +20.3, +12.1, +7.6 ps
   * - Setup at SS after routing, before the recovery, flow's extraction
     - +38.2 ps
     - +29.9 ps
   * - Hold buffers
     - 2,697
     - 2,580
   * - SLVT and RVT after the recovery, of the function's cells
     - 5,720 (16.71%) and 13,087 (38.23%) of 34,231
     - 6,020 (17.66%) and 38.30% of 34,096
   * - Cells' TT leakage before and after the recovery
     - 117.7 and 71.4 uW
     - 129.4 and 76.1 uW
   * - ``power_mw`` at TT on the workload
     - 51.06 mW
     - 50.58 mW
   * - Memories, clock tree, registers, logic
     - 33.33, 3.41, 7.60, 6.71 mW
     - 33.33, 2.88, 7.63, 6.75 mW
   * - IR drop
     - 2.10% (14.7 mV) on VDD, 1.57% on VSS
     - 2.10%
   * - Utilization, placed cells
     - 58.9%, 35,491 (34,231 function and 1,260 spare)
     - 58.8%, 35,356

The tighter tree takes 117 more hold buffers, but leaves 8.3 ps more setup
before the recovery, which ends with 300 fewer SLVT cells. The clock tree
draws 0.53 mW more. The mean arrival of ``clk`` at SS is 22.8 ps later
than release 3.0's and 17.5 ps later than release 2.2's (199.27 ps, run
030), and that of ``axi_clk`` 27.9 ps later than release 3.0's and 15.1 ps
later than release 2.2's (209.41 ps). ``axi_clk`` follows ``clk`` by 7.8 ps
at SS (release 3.0: 2.8 ps, release 2.2: 10.1 ps). The top level
therefore balances its tree against the block again, as it had to for
release 3.0, and the hand-off views carry the new arrivals.

Sign-off
~~~~~~~~

``signoff/margay_pqe.toml`` keeps the locked limits. Its ``[frozen]`` table
compares the ports, pins, pin order, outline and M9 layer with release
3.0's final DEF, which ``make`` rebuilds from release 3.0's commit and
checks by its SHA-256 (5872c5d0) before the sign-off runs
(``RELEASE_3_0_CHECKED`` in the Makefile). Goals hold ``power_mw`` at
57.0 mW, ``clock_skew_ns`` at 0.01395 ns and ``port_skew_ns`` at
0.00896 ns. The configuration plants 28 faults, which the verification plan
lists (section Planted faults). ``make release-3.0`` rebuilds the whole of
release 3.0 from its commit against its own lock: in run 042 it gave
release 2.2's final DEF (8a4e8b56) inside the rebuild, release 3.0's final
DEF (5872c5d0) and netlist (bd050f48) bit for bit, SIGNOFF PASS with 31
checks and every own check passing.

Run 045 gave SIGNOFF PASS with 30 checks, ``frozen`` 5 of 5, ``goals`` 9
of 9 and ``faults`` 27 of 27. The memory arrival check's fault was added
after that run had started, and run 045's drop-in comparison named release
3.0's routed layout before its spare stage. The release run 046 on commit
4dc377c gave SIGNOFF PASS with ``--release``, 31 checks, ``frozen`` 5 of 5
against release 3.0's final DEF, 28 of 28 faults and the record repeated,
and a clean clone rebuilt the final DEF bit for bit. The design has 30,135 cells with buffers and
ties aside (at most 100,000), the latency is 29 cycles and the workload
runs at 1,247.7 Mpix/s. Coverage is 100% of lines and branches, and 29 of
30 mutants and 19 of 20 in control logic are caught, with the same two
survivors as in release 3.0, which the memory clock check catches. The
``rtl`` check leaves 696 of 14,941 points on random cycles.

These remain open:

- The memories lead their drivers by 30 to 38 ps at SS, so they are not
  centred in their window, because the delay step is coarser than the
  room that the margin leaves at FF. Their read and input paths
  keep over 300 ps of setup at SS, so the lead costs nothing measurable.
- The mean register arrival is later than release 3.0's, and the clock
  tree draws 0.53 mW more.
- Carried from release 3.0: the sign-off counts the memories' power twice
  (the stated figures, 20.04 mW, fixed), the spare reach rule stays open
  (design review, finding SP3), DRC runs on a sample of windows, the
  memories have no GDS, the ``rtl`` check rests partly on random cycles,
  and the reuse of curve and PQ words (about 9 mW) is not taken.

Release 4.0
-----------

Release 4.0 is release 3.1 in a smaller outline, for a processor floorplan
that gives each of the block's two instances a smaller slot. The RTL,
function, locked bench, clocks, port budgets and the latency of 29 cycles
are those of release 3.1 (commit 4dc377c), and no cycle of the interface
moves. The block measures 153.90 x 76.95 um, 15% less area than release
3.1's 167.40 x 83.70 um, with the same 2:1 shape. It is not a drop-in
replacement, because the top level takes a new abstract, new pin places and
a new supply pattern. Every signal pin stays on its release 3.1 edge and
layer, in release 3.1's order along that edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.1
     - Release 4.0
   * - Outline
     - 167.40 x 83.70 um, 310 rows, 14,011.4 um2
     - 153.90 x 76.95 um, 285 rows of 2,850 sites, 11,842.6 um2
   * - Memory row
     - north edge, three pin channels of 18 um, 24 um east of the PQ tables
     - north edge, map channels of 15.47 um, curve channel of 18 um, 16 um
       east of the PQ tables
   * - Signal pins
     - release 1.1's places
     - release 3.1's edges, layers and order, at new places
   * - Supply
     - straps of ``flow/pdn.tcl``, bumps from fixed origins, 6 a rail
     - the same straps, bumps derived from the outline, 5 a rail
   * - Spare groups
     - 84 at release 2.1's places
     - 60 on a grid of the outline
   * - Clock tree
     - memory branch at the root, 15 ps bound
     - the same
   * - Drop-in comparison
     - ports, pins, pin order, outline and M9 as release 3.0's final DEF
     - ports and pin order as release 3.1's final DEF

Targets
~~~~~~~

Every target of release 3.1 stands, and release 3.1's figures are the
comparison. That covers the locked limits, the locked bench and the map
word reuse bench on the RTL and the final netlist, the memory clock, memory
arrival and clock gating checks, ``power_mw`` at most 57.0 mW, clock skew
at most 13.95 ps and port skew at most 8.96 ps, the cells' TT leakage after
the recovery at most 83.8 uW, the spare check and the hand-off read-back.
Release 4.0 changes these:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Outline, sign-off ``die_area_um2`` in the locked limits
     - at most 11,910 um2, 15% below release 3.1's 14,011.4 um2
   * - Pins, sign-off ``frozen``
     - ports and the order of the pins along each edge as in release 3.1's
       final DEF (SHA-256 94ee1259), which ``make`` rebuilds from release
       3.1's commit and checks before the frozen check
   * - Static IR drop, sign-off ``ir``
     - at most 3% on each rail, as before, fed at the bumps of the new
       pattern
   * - Starting utilization
     - the 53% target, reported by the floorplan check and missed by
       design (see Utilization bounds below)

Outline
~~~~~~~

The outline is the largest 2:1 rectangle on whole rows and sites under the
locked goal of 11,910 um2. A row is 0.270 um high and a site 0.054 um wide,
so a 2:1 outline of n rows is 0.540 n um wide, which is 10 n sites, and
every row count gives whole sites. 285 rows give 153.90 x 76.95 um with
2,850 sites a row, 11,842.6 um2. At 286 rows the outline would be 154.44 x
77.22 um, 11,925.9 um2, over the goal. ``die_width`` and ``die_height`` in
``flow/settings.tcl`` hold the outline, and the floorplan check holds the
die to exactly 153.900 x 76.950 um at the origin, with the rows filling it.

285 is an odd number of rows, so the outer rail of the top row is VDD,
where release 3.1's 310 rows ended on VSS. That decides which supply
shapes reach the north edge (see Pins below).

Memory row
~~~~~~~~~~

The nine memories stand in one row on the north edge, west to east in the
order of the data flow, as in release 3.1. The core is less than twice a
memory's height (42.0 of 76.95 um), so memories on both edges would leave
no clear band from west to east. Each map and curve bank stands at
y = 34.944 um, the highest place on the M4 pitch (0.048 um) at which it
fits, 0.006 um below the edge.

At release 3.1's rules the row does not fit:

.. list-table:: Memory row from west to east, in um
   :header-rows: 1

   * - Part
     - Release 3.1's rules
     - Release 4.0
   * - West margin (14 um of rows and one halo)
     - 16
     - 16
   * - Four map banks of 8.36, two curve banks of 16.72 and the PQ table
       stack of 6.08
     - 72.96
     - 72.96
   * - Two map channels
     - 2 x 18
     - 2 x 15.47
   * - Curve channel
     - 18
     - 18
   * - East margin (14 um of rows and one halo)
     - 16
     - 16
   * - Row
     - 158.96
     - 153.90

The 5.06 um missing are taken from the two map channels, 2.53 um from
each, which leaves 11.47 um of rows between the halos
(``map_channel_rows`` in ``flow/settings.tcl``). The channels are sized by
the pins that they serve, rather than all narrowed alike. A map bank has 75
signal pins on its 42 um edge, so a map channel serves about 150 pins,
which need about 9.2 um of M5 tracks. A curve bank has 139, so the curve
channel serves 278, and its mouth, where the curve read data turn into the
datapath, was expected to be the hottest area (it held the busiest tiles
of trial A, run 048). The curve channel therefore keeps its 18 um
(``channel_rows`` of 14 um and two halos), as do the margins.

The PQ tables stay stacked against the back of the odd curve bank, 0.2 um
apart, with their pins east. Moved to the east edge, their pins would face
a channel of their own and lengthen the row by 2 um instead of shortening
it, and the stack would cover the M4 pixel-out pins (design review, finding
AR2).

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
     - 39.83
     - R0
     - west
   * - ``u_map.u_map_oe.u_macro``
     - ``fakeram7_256x32``
     - 48.19
     - MY
     - east
   * - ``u_map.u_map_oo.u_macro``
     - ``fakeram7_256x32``
     - 72.02
     - R0
     - west
   * - ``u_curve.u_curve_even.u_macro``
     - ``fakeram_256x64``
     - 80.38
     - MY
     - east
   * - ``u_curve.u_curve_odd.u_macro``
     - ``fakeram_256x64``
     - 115.10
     - R0
     - west
   * - ``u_pq_r.u_table.u_macro``, ``u_pq_g``, ``u_pq_b``
     - ``fakeram_32x46``
     - 131.82, at y 42.86, 54.29 and 65.71
     - MY
     - east

The PQ tables end at x 137.90 um, 16 um from the east edge. Below the
memories and their 2 um halos the south band is 32.94 um high, 122 rows
against release 3.1's 146. The datapath's demand for tracks from west to
east stays, so horizontal track use in the band rises by about 1.2 while
its free row area falls by about 1.28. From release 3.1's placement (21
tiles over 60% of their tracks, the worst at 72%, run 043) the forecast
was roughly 80 to 150 tiles over 60%, the worst near 90%, with overflow
starting at the channel mouths (design review, finding AR4). The trials
stayed well under it.

Floorplan trials
~~~~~~~~~~~~~~~~

Three floorplans went from synthesis to detailed placement with release
3.1's settings, then through the global route of ``make pictures``, the
congestion map and the static IR estimate of ``make ir-trial`` (run 048):

- A is the memory row above, with the pins of the first version of
  ``flow/pin_places.py``.
- B is A with 2 um moved from the west margin to the curve channel (14 and
  20 um), to relieve the curve channel's mouth.
- C is A with the pins kept clear of the supply at the edges (see Pins
  below).

The congestion map was corrected first. It takes a memory's blocked M2 to
M4 tracks off a tile by the area that the memory covers, where it used to
drop them whenever the tile's centre lay over a memory, which read 138% on
a tile across a curve bank's corner. On the corrected map release 3.1's
placement has 20 tiles over 60% (run 043 read 21).

.. list-table:: Floorplan trials (run 048)
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 043)
     - A
     - B
     - C
   * - Start utilization
     - 55.0%
     - 64.9%
     - 64.9%
     - 64.9%
   * - Placed utilization
     - 57%
     - 66.8%
     - 66.6%
     - 66.6%
   * - Global route overflow
     - 0
     - 0
     - 0
     - 0
   * - Tiles over 60% of their tracks
     - 20
     - 32
     - 35
     - 28
   * - Busiest tile
     - 72%
     - 77%
     - 84%
     - 86%
   * - Worst setup at SS after placement, ``clk``
     - +37.6 ps
     - +54.8 ps
     - +31.2 ps
     - +34.6 ps
   * - Static IR estimate, VDD and VSS
     - 2.16%, 1.66%
     - 2.57%, 1.35%
     - 2.57%, 1.35%
     - 2.57%, 1.35%

C is taken. It has no overflow and the fewest busy tiles, and its layout
routed with no violation (run 049). Its busy tiles lie at the channel
mouths along the memories' lower edge, one at 86% on the west side of the
second map channel (x 61.6 um) and 79% on both sides of the curve channel.
B's 2 um did not relieve the curve channel's mouth, whose busiest tiles
stayed at the even curve bank's lower corner (84% and 79%), and more tiles
of the band under the map banks passed 60%, so B was dropped. No trial
changed the memories' order or put a memory on the south edge, which the
core's height rules out.

Pins
~~~~

``flow/pin_places.py`` writes ``flow/pins.tcl`` (``make pin-places``), one
placement command for each of the 306 signal pins, which placement sources
before global placement as in release 3.1. It reads release 3.1's final
DEF, which ``make release-3.1-layout`` rebuilds and checks, and the DEF of
the new floorplan with its power grid. The pin file is generated, committed
with its generator, and names its reference's SHA-256 in its head. Each pin
keeps its release 3.1 edge and layer and its place in release 3.1's order
along that edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Placed
   * - north
     - M5
     - 183
     - in the free stretch between memories that held it in release 3.1,
       at the same share of the stretch: 62 in the first map channel, 5 in
       the second, 111 in the curve channel and 5 in the east margin
   * - south
     - M5
     - 21
     - scaled along the edge by 153.90 / 167.40
   * - west
     - M4
     - 63
     - scaled along the edge by 76.95 / 83.70, the pixel-in controls aside
   * - east
     - M4
     - 39
     - scaled along the edge by 76.95 / 83.70

Nine AXI pins (``s_axi_rdata[25]`` and others) stood over the even curve
bank in release 3.1, at x 85.5 to 94.7 um. They move to the next stretch
east, the curve channel, which holds the other AXI pins. A pin keeps 2 um
from a memory's side and 0.5 um from the die's corners, and two tracks
(0.096 um) from the next pin. It also keeps 0.1 um clear of any supply
strap on its own layer that reaches within 0.5 um of its edge, and 0.08 um
clear of any supply via within 1.0 um of it. A pin that falls on the supply
steps to the next free track, in order.

The supply clearances come from trial A. Its layout was routed in full and
left 123 violations after four rounds of detailed routing, every one at a
signal pin on the die edge (run 048). With the top rail on VDD, VDD's M5
straps run to the north edge, and a north pin on M5 within a strap's width
shorts it. On the west edge the first M5 strap, at x 0.3 um, is VSS, with a
via stack down to every VSS rail, and an M4 pin within 0.04 um of such a
rail has no room for its access. Release 3.1's pins, first placed by the
pin placer, stood clear of both. With the clearances 159 of the 306 pins
moved, by at most 3.4 um, and trial C routed with no violation.

The pixel-in controls (``pix_in_valid``, ``pix_in_eol`` and
``pix_in_sof``, in release 3.1's order) stood above the map banks' lower
edge in release 3.1, and a proportional spread would have put them where a
memory could meet the edge (design review, finding AR3). The generator
therefore places them in that order, 4 tracks apart, just north of the top
``pix_in_data`` pin, and like every pin they step over the supply. All
three lie within 0.58 um of that pin (run 048).

The clocks and resets show how far the pins moved. ``clk`` stands on M5 at
(85.596, 0.042) um, where release 3.1 had it at (93.084, 0.042), ``rst_n``
at (66.252, 0.042) and ``axi_clk`` at (108.540, 76.908). ``make pin-table``
writes every signal pin's edge, layer and place from the final DEF into
``doc/pins.rst`` (``scripts/pin_table.py``), for the integration notes.

The floorplan check holds two pin rules beyond the sides of section
Floorplan. No pin stands where a memory and its 2 um halo meet the pin's
edge, and the three pixel-in controls are the next three pins north of
``pix_in_data``, within 2 um of its top pin. The sign-off configuration
plants a fault for each (``floorplan_pin_over_memory`` and
``floorplan_pixel_control_apart``).

Supply feed points
~~~~~~~~~~~~~~~~~~

The power grid of ``flow/pdn.tcl`` is unchanged (section Power grid), with
M9 straps 1.8 um wide every 6 um for each rail, VDD at x = 1.2 + 6 i and VSS
3 um east, and the M9 supply pins. The bumps that feed it change. Release
3.1's feed points came from fixed origins (VDD at x = 8.7 + 60 i, VSS at
38.7 + 60 i, y = 11.85 and 71.85 um, six bumps a rail), which centre the
pattern only on a 167.40 um die. On 153.90 um the third VSS column, at x
158.7 um, falls off the block, and the east 55.2 um with the PQ tables have
no VSS bump. That is the pattern of run 008, which measured 6.38% on VSS
(design review, finding AR1).

``flow/feed_points.tcl`` (``make feed-points``) derives the pattern from
the outline and writes ``flow/power_sources.toml``, which it marks as
generated:

1. Bumps stand in columns 30 um apart, VDD and VSS in turn along a row, and
   in rows 60 um apart, each row starting with the other rail. Each rail's
   bumps are thus 60 um apart along a row, in a checkerboard.
2. The pattern takes as many columns and rows as the outline holds with
   a whole 16 um pad, here 5 columns ((153.90 - 16) / 30 + 1, rounded
   down) and 2 rows ((76.95 - 16) / 60 + 1, rounded down). It is centred
   on the die, from x = 16.95 and y = 8.475 um.
3. It then moves east by the least step that puts three M9 straps of the
   bump's own rail under every pad, each at least 0.5 um inside it, here
   0.75 um.
4. The generator fails unless each rail has a bump in every quarter of
   the block.

Each bump is a 16 um pad that feeds the M9 straps of its rail under it,
every 4 um along each strap, which gives 75 feed points a rail.

.. list-table:: Bumps, in um from the block's lower left corner
   :header-rows: 1

   * - Rail
     - South row (y 8.475)
     - North row (y 68.475)
   * - VDD
     - x 17.70, 77.70, 137.70
     - x 47.70, 107.70
   * - VSS
     - x 47.70, 107.70
     - x 17.70, 77.70, 137.70

``make ir-trial`` (``flow/ir_trial.tcl``) estimates the static drop of a
placed database. It solves both rails from the committed feed points, with
each instance at its power in release 3.1's sign-off run and the memories'
stated power added, and spreads the power of instances that release 3.1's
run lacks over the other cells by area. On release 3.1's own placement it
reads 2.16% on VDD and 1.66% on VSS, where that release's sign-off read
2.10% and 1.57% (runs 048 and 045), so it serves to compare floorplans and
does not replace the sign-off.

Centred without the shift, a pad covered only two straps of its rail, and
the estimate read 2.86% on VDD. With the shift every trial reads 2.57% on
VDD and 1.35% on VSS (run 048). The worst VDD point lies at the PQ tables,
30 um from the nearest VDD bump of the north row, while VSS has a bump
over them. The sign-off measured 2.50% (17.5 mV) on VDD, worst at
``u_pq_b.u_table.u_macro`` (134.86, 71.136 um), and 1.04% (7.27 mV) on
VSS, worst at ``u_pq_r`` (run 050). The integration notes must state the
same bump pattern for the top level.

Spare grid
~~~~~~~~~~

Release 2.1's places were laid out for the larger outline, so release 4.0
puts its spare groups on a grid of its own. ``scripts/spare_grid.py``
writes ``flow/spare_places.txt`` from the global placement (``make
spare-grid``), in release 3.1's format of one group a line with its middle
and its clock domain, and marks it as generated. It replaces
``scripts/spare_places.py`` and ``make spare-places``. The spare stage,
the group contents and the spare check are release 3.1's, and the spare
flops are built into the clock tree as in release 3.1. The grid follows
these rules:

- The core is cut into tiles of at most 12 um in both directions, here 13
  by 7 tiles of 11.84 by 10.99 um, with a group in the middle of each.
- A point within 2 um of a memory's halo is dropped, so that each group and
  its flop pack into the rows beside it.
- A channel between memories that no grid column reaches gets a column of
  its own on the grid's rows, here the curve channel at x 106.1 um.
- Every free point of the core must lie within 14 um of a group's middle,
  which leaves 3 um of the 17 um bound for a group's own spread. The
  generator fails otherwise.
- ``axi_clk`` gets groups in proportion to its flops, at least one, chosen
  by the share of ``axi_clk`` flops among each group's 12 nearest and then
  by distance to those flops' middle. The rest are on ``clk``.

.. list-table:: Spare figures (run 049 unless given)
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 3.1 (runs 043 to 045)
   * - Groups
     - 60, of them 3 on ``axi_clk`` (groups 48, 53 and 58, all in the curve
       channel), 57 on ``clk``
     - 84 at release 2.1's places, 2 on ``axi_clk``
   * - Spare cells
     - 900
     - 1,260
   * - Largest distance from a free point to a group's middle
     - 9.76 um, at most 14 (run 048)
     - no such rule
   * - Spare flops on ungated leaves
     - 60 on 26 leaves
     - 84 on 35 leaves
   * - Spare flops from their group's place
     - at most 0.92 um
     - at most 0.94 um
   * - Largest distance from a function cell to a spare gate of each kind,
       and to a spare flop
     - 15.20 um and 13.28 um, at most 17
     - 16.39 um and 14.53 um

The ``axi_clk`` share is 273 of 4,789 flops, which gives 3 of the 60
groups. A majority vote among each group's nearest flops, which release
2.1's rule used, had given 1 or 2 depending on the placement (run 048).

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The tree has release 3.1's structure: the memory clock gates on a branch of
their own at the root with BUFx12f buffers, the register trees built with a
skew bound of 15 ps, and the spare flops as sinks of ungated leaves. The
tree stage's settings are release 3.1's. ``make layout`` built the tree,
routed and ran the Vt recovery and the ECO on trial C (run 049):

.. list-table:: Clock tree on the placement's estimate (run 049)
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 3.1 (runs 044 and 045)
   * - ``clk`` sinks, buffers, levels
     - 4,573, 347, 8
     - 4,598, 354, 7
   * - ``axi_clk`` sinks, buffers, levels
     - 276, 64, 9
     - 275, 59, 8
   * - Memory branch
     - 7 buffers and 2 BUFx4 delay buffers
     - 8 buffers, no delay buffer
   * - Memories against their earliest driver at FF (flow estimate)
     - -5.8 to -15.2 ps
     - -11.6 to -19.9 ps
   * - Memories against their drivers' mean at SS (flow estimate)
     - -20.1 to -29.7 ps
     - -30.5 to -38.1 ps
   * - Hold at the memory input pins before repair, worst
     - -21.9 ps
     - -14.2 ps
   * - Hold buffers from the tree stage and routing
     - 2,646 and 569, 3,215 in all
     - 2,154 and 543, 2,697 in all

The smaller outline holds the same sinks closer together, but the tree
builder made each tree one level deeper. The memory branch came out
36.6 ps ahead of the earliest driving register at FF, so the delay loop
kept two BUFx4 at its root and stopped with the latest memory 5.8 ps
ahead, just over the 5 ps margin. The memories now lead their drivers'
mean at SS by 20 to 30 ps instead of 30 to 38 ps, and their input hold
before repair reads down to -21.9 ps. The tree and routing stages put in
518 more hold buffers than release 3.1's. How many of them serve the
memory inputs was not counted.

.. list-table:: Final layout on the flow's extraction (run 049)
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 3.1 (run 045)
   * - Mean register arrival of ``clk`` at SS, TT, FF
     - 239.14, 174.13, 137.45 ps
     - 217.97, 158.24, 124.79 ps
   * - ``clk`` spread and port skew at SS
     - 10.12 and 5.79 ps
     - 10.39 and 5.16 ps
   * - Mean register arrival of ``axi_clk`` at SS, TT, FF
     - 250.72, 184.30, 146.01 ps
     - 225.88, 167.14, 133.05 ps
   * - Signal wire and vias
     - 175,475 um, 326,768
     - 172,096 um, 323,949
   * - Setup at SS after routing, ``clk`` and ``axi_clk``
     - +31.2, +232.2 ps
     - +38.2, +280.6 ps
   * - Hold after routing at SS and FF, ``clk``
     - +19.9, +6.9 ps
     - +20.0, +6.6 ps
   * - Setup at SS and hold at FF after the recovery and the ECO
     - +15.3, +7.3 ps
     - +15.05, +6.59 ps
   * - SLVT, LVT and RVT of the function's cells after the recovery
     - 15.92%, 45.46%, 38.62% of 34,691
     - 16.71%, 45.06%, 38.23% of 34,231
   * - Cells' TT leakage before and after the recovery
     - 133.4 and 72.0 uW (71.8 without spares)
     - 117.7 and 71.4 uW

The mean ``clk`` arrival at SS is about 21 ps later than release 3.1's,
from the extra tree level. The top level balances its tree against the new
abstract in any case, and the hand-off views carry the new arrivals. The
ECO found nothing to repair. The final DEF has 35,591 placed cells (34,691
function and 900 spare), its SHA-256 is 9871176a and the netlist's
8c5757e6. The scan stitch built 9 chains of 4,785 flops, 8 on ``clk`` of
564 or 565 and one on ``axi_clk`` of 271.

Utilization bounds
~~~~~~~~~~~~~~~~~~

The 53% starting utilization target set the outline of releases 1.0 to
3.1, and it stays a target. Release 4.0 misses it by design. The
synthesized cells with their scan flops (4,603.0 um2), the taps
(65.5 um2) and the memories (3,013.2 um2) fill 64.9% of 11,842.6 um2 (run
048), and a 53% start would need about 14,490 um2, more than release
3.1's outline. The
floorplan check reports the start against 53% (+11.9 points, run 048),
``signoff/pending`` holds the row ``floorplan:start_utilization`` (a row
of the project's own key), and the README lists it as missed with its
figure and its cause, the smaller outline.

The floorplan check (``scripts/check_floorplan.py``) bounds utilization by
the chosen trial's figures, so that a change that crowds the floorplan
fails in CI:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - Start, the netlist after the scan swap with taps and memories
     - at most 65.5%
     - trial C's 64.9% and 0.6 points for a netlist that gains a few dozen
       cells
   * - Placed
     - at most 67.2%
     - trial C's 66.6% and the same 0.6 points
   * - Routed, with spares and without fill (``--routed`` only)
     - at most 70.3%
     - run 049's routed layout, 69.7% with its spares, and the same
       0.6 points

The macro rules of section Floorplan hold with the new widths, which are a
map channel of at least 15.47 um between memory edges, a curve channel of
at least 18 um, and 16 um from the west and east edges. The check passed
on the layout of run 049.

The routed bound comes from release 4.0's own routed layout. The router
reports 8,256 um2 after routing, 69.7% of the core (run 049, release 3.1:
8,253 um2 at 58.9%). From placement to routing release 4.0 grew by about
370 um2, 3.1 points of its core, where release 3.1's 1.9 points were about
270 um2 of a larger one, so a bound of the placed bound plus release 3.1's
growth would sit under the layout that routed with no violation. ``make
own-checks`` runs the check on the placed DEF, and the routed bound applies
only when you give ``--routed``.

Sign-off
~~~~~~~~

``signoff/margay_pqe.toml`` keeps the locked limits, whose outline goal is
now ``die_area_um2`` at most 11,910 um2. Its ``[frozen]`` table compares
the ports and the pin order with release 3.1's final DEF, which ``make``
rebuilds from commit 4dc377c and checks by its SHA-256 (94ee1259) before
the sign-off runs (``RELEASE_3_1_CHECKED`` in the Makefile). The pins'
places, the outline and the M9 straps change by design, and the table
gives that reason. Goals hold ``power_mw`` at 57.0 mW, ``clock_skew_ns`` at
0.01395 ns and ``port_skew_ns`` at 0.00896 ns. The configuration adds the
two pin faults of the floorplan check (verification plan, section Planted
faults).

Run 050 is the whole sign-off of release 4.0 with the record written, on
the layout of commit e69f897 and the configuration of commit a41c7ec. It
gave SIGNOFF PASS with 30 checks passed, and all 30 planted faults were
caught, the two pin faults among them. The antenna, rebuilt and levels
checks do not apply, and the record wrote 19 figures to
``runs/signoff.csv`` without comparing them.

.. list-table:: Release 4.0 beside release 3.1 (runs 050 and 045)
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 3.1
   * - ``frozen``, ports and pin order against release 3.1's final DEF
     - 2 of 2, no change to the ports or the pin order (against the DEF
       rebuilt in run 047)
     - ports, pins, pin order, outline and M9 against release 3.0's final
       DEF, 5 of 5
   * - Outline, ``die_area_um2``
     - 11,842.6 um2
     - 14,011.4 um2
   * - Setup at SS, ``func`` and ``shift``
     - +20.5, +242.8 ps
     - +20.9, +244.5 ps
   * - Hold at SS, TT, FF
     - +20.3, +11.2, +7.2 ps
     - +20.4, +11.8, +6.4 ps
   * - Clock skew and port skew
     - 12.08 and 6.39 ps
     - 11.57 and 5.77 ps
   * - ``power_mw`` at TT on the workload
     - 51.10 mW
     - 51.06 mW
   * - IR drop, VDD and VSS
     - 2.50% and 1.04%
     - 2.10% and 1.57%

These remain open:

- The starting utilization of 64.9% misses the 53% target, by design.
- No make target applies the floorplan check's routed bound of 70.3%
  (see Utilization bounds).
- The mean ``clk`` arrival is about 21 ps later than release 3.1's, from
  one more tree level. On the sign-off's parasitics ``clk`` arrives
  20.7 ps later at SS and ``axi_clk`` 24.2 ps later (runs 050 and 045).
- The tree and routing put in 3,215 hold buffers against 2,697, and the
  cells leak 133.4 uW before the recovery against 117.7 uW.
- The memories lead their drivers' mean at SS by 20 to 30 ps on the
  flow's estimate and by 20.4 to 30.3 ps on the sign-off's parasitics (run
  050), while the rule at FF leaves no room to delay them further.
- Carried from release 3.1: the sign-off counts the memories' power twice,
  the spare reach rule stays open (design review, finding SP3), DRC runs on
  a sample of windows, the memories have no GDS, the ``rtl`` check rests
  partly on random cycles, and the reuse of curve and PQ words is not
  taken.

Release 4.1
-----------

Release 4.1 is release 4.0 in the same floorplan, with two mends. Each
ready (``map_ready`` and the AXI ``awready``, ``wready`` and ``arready``)
passes an AND gate after its register with the inverse of the domain's
synchronized reset (section Port budgets, drivers and loads), and the
shift mode leaves ``scan_en`` free (section Clocks). Nothing else in the
RTL, the floorplan, the pins, the power grid, the spare places or the
clock structure changes, and the ``frozen`` check holds the ports, pins,
pin order, outline and M9 to release 4.0's final DEF.

The gate's output path starts at the synchronizer's output stage, which
also drives the domain's whole reset tree, and ends at the port with the
port's budget. ``map_ready`` has 800 - 470 - 28 = 302 ps from the mean
register arrival to the port, less the setup derates. At SS the
synchronizer's clock-to-output, one buffer off the reset tree, the gate and
the output buffer take 207 ps of it, with +97.2 ps to spare on the hand-off
netlist (run 053). The AXI readys have
1,600 - 940 - 28 = 632 ps and at least +411 ps to spare.

Synthesis times the port budgets before any tree exists. Its estimate then
counted them from the clock's source, so each output path lost the
estimated tree depth, and ``map_ready``'s gated path read as 24 ps short.
Synthesis therefore gives each clock a latency equal to the layout's mean
register arrival at SS (230 ps on ``clk`` and 245 ps on ``axi_clk``, from
the first layout of run 053), so that port paths count from the registers'
clock as in the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1 (run 053)
     - Release 4.0 (run 050)
   * - ``frozen`` against release 4.0's final DEF
     - ports, pins, pin order, outline and M9, 5 of 5
     - ports and pin order against release 3.1's, 2 of 2
   * - Setup at SS, ``func`` and ``shift``
     - +21.9, +240.3 ps
     - +20.5, +242.8 ps
   * - Hold at SS, TT, FF
     - +17.5, +10.4, +5.4 ps
     - +20.3, +11.2, +7.2 ps
   * - Clock skew and port skew
     - 13.05 and 6.82 ps
     - 12.08 and 6.39 ps
   * - ``power_mw`` at TT on the workload
     - 51.11 mW
     - 51.10 mW
   * - Cell leakage after the recovery
     - 72.2 uW
     - 72.0 uW

These remain open:

- The starting utilization of 65.0% misses the 53% target, by design.
- The clock skew is 0.9 ps under its goal of 13.95 ps, and the cause of
  its rise from 12.08 ps was not traced.
- Carried from release 4.0: the memories lead their drivers' mean at SS
  (9.5 to 23.4 ps, run 053), the sign-off counts the memories' power
  twice, the spare reach rule stays open, DRC runs on a sample of windows,
  the memories have no GDS, the ``rtl`` check rests partly on random
  cycles, and the reuse of curve and PQ words is not taken.

Hand-off views
--------------

``make handoff`` writes the views that the integration notes list into
``build/handoff``, from the final layout with its spares (the flow's own
from release 3.1, the post-route spare stage's up to release 3.0), with the
spare list,
the delays of the spare kinds and the scan chain list beside them. Each
timing view is written in a session with its corner alone, from a copy of
the functional constraints without the ``set_driving_cell`` lines, and with
every input of a gate timed alone. The router's default takes two inputs
that carry one signal and its inverse as switching together, which made
three AXI valid hold arcs up to 6.3 ps too demanding in the views of
releases 1.0 and 1.1 (run 018). The kit has one set of extraction rules, so
one SPEF serves every corner. The constraints of each mode are written as
the timer holds them on the final layout, with the port budgets resolved
against its clock arrival. ``reports/`` holds the setup and hold reports of
both modes at SS and FF, the clock latency and skew, and the Vt mix and
typical leakage before and after the recovery. In run 021 the hand-off check
passed. Every view came within 1.32 ps of the netlist timed flat on the
hand-off parasitics, and the netlist timed flat on the sign-off parasitics
repeated the sign-off's worst setup and hold at SS, TT and FF to 0.01 ps.
Run 024 repeated both on release 2.1's views, and the check passed on
release 3.0's views (runs 037 and 040).

Running the flow
----------------

The top Makefile includes ``tools/flow.mk``, and ``tools/README.rst`` names
the tool behind each target. You run:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth``
     - synthesis into ``build/flow/synth``, against 800 ps with the late
       derate of 10%
   * - ``make floorplan``
     - outline, macros, taps and power grid
   * - ``make place``
     - scan swap, the pins of ``flow/pins.tcl``, global placement, the core
       reset synchronizer's first stage and its inverter beside ``rst_n``,
       the spare groups at the places and domains of
       ``flow/spare_places.txt`` with the spare list
       ``build/flow/spares_placed.csv``, scan stitch, design repair and
       detailed placement, with ``build/flow/place_report.txt``
   * - ``make ci-flow``
     - all of the above, then the placement checks in both modes, the
       equivalence check of the placed netlist against the RTL and the
       floorplan check
   * - ``make cts``, ``make route``
     - clock trees with the spare flops as sinks, the memory clock gates
       fed from a branch of their own at the root, the balance of the two
       clocks, the reports of the leaves, memory clocks and memory hold,
       and the spare list ``build/flow/spares.csv`` with the flops' leaves,
       then setup and hold repair, routing and fill into ``closed``
   * - ``make vt-recovery``, ``make eco``, ``make final``
     - the Vt recovery, then the ECO, which writes ``final.odb``,
       ``final.def`` and ``final.v``
   * - ``make gds``
     - the GDS with the kit's cells
   * - ``make clock-figures``
     - the spread and port skew of each clock and each register's arrival
       on the final layout at SS, TT and FF, on the flow's extraction, in
       ``build/flow/clock_figures.txt``
   * - ``make pin-places``
     - ``flow/pins.tcl`` from release 3.1's final DEF, which it rebuilds and
       checks first, and the DEF of the floorplan with its power grid
   * - ``make spare-grid``
     - ``flow/spare_places.txt`` from the global placement, the groups on a
       grid of the outline clear of the memories, with each group's domain
   * - ``make ir-trial``
     - the static IR estimate of the placed design on its grid and feed
       points, with each instance's power from the sign-off run in
       ``IR_POWER`` and the memories' stated power, in ``build/flow/ir``
   * - ``make pin-table``
     - ``doc/pins.rst``, the edge, layer and place of every signal pin of
       the final DEF, for the integration notes
   * - ``make handoff``
     - the hand-off views, reports, spare list and scan chain list in
       ``build/handoff``
   * - ``make layout``
     - ``ci-flow``, ``gds``, the spare list, ``clock-figures`` and
       ``handoff``, which is everything of release 4.0 from a clean
       checkout
   * - ``make release-3.1-layout``
     - release 3.1's layout from its commit (4dc377c) in
       ``build/release-3.1/src``, and the check of its final DEF's SHA-256
       (94ee1259) that the pin places and the pin comparison need
   * - ``make release-3.0-layout``
     - release 3.0's layout from its commit (f631fb5) in
       ``build/release-3.0/src``, and the check of its final DEF's SHA-256
       (5872c5d0), which release 3.1's drop-in check compared with
   * - ``make release-2.2-layout``
     - release 2.2's layout from its commit (6cf1367) in
       ``build/release-2.2/src``, and the check of its final DEF's SHA-256
       (8a4e8b56), for the proof of release 2.2 (and, up to release 3.1,
       the spare places)
   * - ``make signoff``
     - ``release-3.1-layout`` and ``layout``, then the whole sign-off run
       and ``make own-checks``
   * - ``make own-checks``
     - the four-state reset check, the scan shift, the clock gating check on
       the RTL and the final netlist, the floorplan check, the Vt mix, the
       leakage before and after the recovery, the spare check, the hand-off
       check, the map word reuse bench and the memory clock check on the
       RTL and the final netlist, the memory arrival check and the memory
       power
   * - ``make memory-arrival``
     - the memory arrival check on the final netlist and the parasitics of
       the last whole sign-off run
   * - ``make reuse-bench``, ``make reuse-bench-netlist``
     - the map word reuse bench on the RTL and on the final netlist
   * - ``make memory-clocks``, ``make memory-clocks-netlist``
     - the memory clock check on the RTL and on the final netlist
   * - ``make memory-power``
     - the last whole sign-off run's power with each memory counted once
   * - ``make release-2.2-proof``
     - the proof of release 2.2's patched RTL against the incremental
       reference of its sign-off's ``equiv``, and with one gate of the
       reference changed, which must fail
   * - ``make spare-reach``, ``make spare-timing``
     - the reach of each spare kind on the tightest control paths, and the
       delays of the spare kinds at SS and FF
   * - ``make release-1.0``, ``make release-1.1``, ``make release-2.0``,
       ``make release-2.1``, ``make release-2.2``, ``make release-3.0``,
       ``make release-3.1``
     - release 1.0, 1.1, 2.0, 2.1, 2.2, 3.0 or 3.1 extracted from its
       commit (a126cda, 6f05d28, 782ee69, baebb12, 6cf1367, f631fb5,
       4dc377c) into ``build/release-R/src``, where the lines of its own
       ``make signoff`` recipe and its ``make handoff`` run against the
       lock in force at its release, and its final DEF compared with the
       release's recorded SHA-256 (364a01a1, f453c8fa, d4b0a2a9, ae6f5675,
       8a4e8b56, 5872c5d0, 94ee1259). It fails plainly, before any
       sign-off, when the commit or that lock is not found.
   * - ``make layout-picture``
     - ``doc/layout.png``, release 4.0 drawn from the GDS with the cell rows
       and signal wires dimmed, the memories outlined and named, the spare
       cells and the memories' clock branch marked, and the signal pins
       marked by interface on their edges
   * - ``make pictures``
     - the placement picture and the congestion map in
       ``build/flow/pictures``
   * - ``make feed-points``
     - ``flow/power_sources.toml`` from the built grid, on the bump pattern
       that it derives from the outline

A stage is redone only when the content of its inputs changes, and
placement is redone when ``flow/pins.tcl`` changes. Add
``POLY_ARG_WIDTH=N`` to try another polynomial argument width without
changing the RTL's default. In run 007 (release 1.0), ``make layout`` took
4 min 41 s from a clean build folder, with four threads for each stage and
eight for routing and the ECO. Release 4.0's layout, its GDS, clock
figures and hand-off views took 8 min 38 s (run 049).

The placement checks fail on a warning while the constraints are read
(such as a name that matches nothing), on any problem that ``check_setup``
reports (such as an unconstrained endpoint), on a macro that is not fixed,
not R0 or MY, outside the core or on another macro, on an illegal cell
placement, and on a supply pin off its net. Each of these was seen to fail
on a bad input (run 003).

What was run
------------

Release 2.0's figures come from run 021, which built the layout of the RTL
freeze (commit b5f8a44) from synthesis to GDS and ran the whole sign-off on
it with the record written. Release 2.1's come from runs 023 and 024,
release 2.2's from runs 028 to 032, release 3.0's from runs 033 to 041,
release 3.1's from runs 042 to 046, release 4.0's from runs 047 to 050
and release 4.1's from runs 052 and 053.

.. list-table::
   :header-rows: 1

   * - Step
     - State
   * - synthesis and layout of release 1.1's RTL at 800 ps, with setup
       repaired to 0 ps
     - routed with 3.7 ps of setup, then the Vt recovery stopped for want of
       margin (run 016)
   * - hand-written Booth and Dadda products in a copy of the RTL, placed
       against synthesis's own
     - the map interpolator's stages gained 33 to 71 ps and the gain stage
       nothing, so the map form went into the RTL (run 019)
   * - synthesis, floorplan, power grid, scan, placement, clock trees,
       routing, Vt recovery, ECO, GDS, hand-off views
     - run, with no router violations, 15.2 ps of setup and 6.0 ps of hold
       on the flow's extraction, and nothing for the ECO to repair (run 021)
   * - whole sign-off of the final layout, with ``--record``
     - SIGNOFF PASS with the record written (run 021). 30 checks passed,
       among them timing (21.5 ps of setup at SS, 5.9 ps of hold at FF),
       ``frozen``, ``ir`` (2.61%), ``drc``, ``lvs``, ``bench``
       (1,247.7 Mpix/s, 29 cycles), coverage and mutants (100%), and
       ``faults`` (10 of 10 planted faults caught). Run 020, on synthesis's
       own map products, passed the same 30 checks and failed ``record``
       alone, because the record still held release 1.0's figures
   * - own checks (four-state reset, scan shift, clock gating on the RTL
       and the final netlist, floorplan check, Vt mix, leakage, hand-off
       check)
     - passed (run 021). In run 020 the hand-off check first failed by 0.9
       and 1.4 ps at TT and FF, and passed once its flat runs read the
       constraints as the sign-off resolved them
   * - equivalence
     - the sign-off compares the netlists and the RTL with ``scan_en`` at 0
       and the scan outputs left out. Against the RTL, 690 of the 14,914
       compare points rest on 20,000 random cycles, not on a proof
       (run 021). The equivalence check of the placed netlist in CI, a full
       proof, passed on the same RTL
   * - DRC and LVS
     - DRC ran on 36 of the die's 153 windows with no violation, and its
       83,142 markers in 15 rules that stock blocks break too are not
       judged. The kit has no LVS deck, so the GDS's metal and vias were
       traced to the cells' pins and no device was extracted (run 021)
   * - placement checks
     - part of ``make ci-flow``, not in run 021's record
   * - clean-checkout rebuild and release bars of release 2.0
     - ``signoff run --release`` on commit 782ee69 gave SIGNOFF PASS with
       31 checks and nothing open. A fresh clone of that commit ran
       ``make signoff`` and ``make handoff`` and gave the same final DEF
       and netlist, SIGNOFF PASS with the record's 21 figures repeated, and
       every own check passing (run 022)
   * - releases 1.0 and 1.1 rebuilt from their commits
     - release 1.1's final DEF (SHA-256 f453c8fa, rebuilt from 6f05d28) is
       the reference of run 021's ``frozen`` check. Run 017 rebuilt both
       releases bit for bit, when their sign-off still failed on the
       ``lock`` check alone, as it compared them with release 2.0's locked
       files. Run 025 rebuilt releases 1.0, 1.1 and 2.0, each against the
       lock in force at its release, bit for bit and with every sign-off
       run and own check passing
   * - spare stage of release 2.1
     - six trials of the grid and the spare flops' leaves; the last keeps
       every mean register arrival, spread and port offset within 0.36 ps
       and the worst slacks on the flow's extraction (run 023)
   * - whole sign-off of release 2.1, with ``--record``
     - SIGNOFF PASS, 30 checks, ``frozen`` with placement and clock tree
       against release 2.0's final DEF, 12 of 12 planted faults caught,
       record written; own checks, the spare check among them, and the
       hand-off check passed (run 024)
   * - release run and clean-checkout rebuild of release 2.1
     - ``signoff run --release`` on commit baebb12 gave SIGNOFF PASS with
       31 checks and nothing open. A fresh clone of that commit rebuilt
       release 2.0's final DEF and release 2.1's bit for bit with ``make
       signoff``, passed the sign-off with the record's figures repeated,
       and passed every own check (run 026)
   * - release 2.1 rebuilt from its commit against its own lock
     - ``make release-2.1`` gave release 2.1's final DEF (ae6f5675) bit for
       bit, SIGNOFF PASS with 31 checks and every own check passing (run
       027)
   * - release 2.2's patch, trial timing, routing and equivalence
     - 13 spares rewired, every changed net timed before the detailed
       route (no path below 57 ps of setup at SS or 21 ps of hold at FF),
       13 new and 28 changed nets routed with no violation; the equivalence
       references tried and the incremental one kept (run 028)
   * - DRC of release 2.2's metal change
     - draws of the sign-off's DRC windows until every window that a
       changed net crosses was checked (run 029)
   * - whole sign-off of release 2.2, with ``--record``
     - SIGNOFF PASS, 30 checks, ``frozen`` with base layers and clock tree
       against release 2.1's final DEF (0 cells added, removed, moved or
       resized, 41 nets routed anew), 11 of 11 planted faults caught;
       ``make eco-own-checks`` and the view comparison passed (run 030)
   * - release 2.2 rebuilt from its commit for release 3.0's drop-in check,
       and the proof of its patched RTL
     - final DEF with the recorded SHA-256 8a4e8b56, both sign-offs passed;
       the patched RTL EQUIVALENT to the incremental reference in 49 s,
       NOT-EQUIVALENT with one gate of the reference changed (run 032)
   * - release 2.2 folded into the sources
     - lock, design, bench (12 runs), coverage and mutants passed on the
       folded sources, 66 model tests, four-state reset check with STATUS
       reading 00002000 after the first sof pixel (run 033)
   * - first synthesis and placement of release 3.0
     - 30,155 cells synthesized, 31,009 placed, +34.8 ps of setup at SS
       with ideal clocks; the spare check failed (a spare flop 63.15 um
       away) and the spare grid gave 83 groups (run 034)
   * - clock tree with the memory clock gates
     - fed one net above the leaf: the memories 40 to 47 ps behind their
       registers at SS, 2,766 hold buffers, 93.8 uW of cell leakage after
       the recovery. Fed two nets above: -9 to +1 ps at SS, -11 to -2 ps
       at FF, every memory clock pin within 44.9 ps of slew, 2,038 hold
       buffers (run 035)
   * - routing, Vt recovery, spare stage, memory clocks and power
     - no router violations, +15.0 ps of setup and +7.8 ps of hold on the
       flow's extraction; 84 spare groups at release 2.1's places, the
       spare check passed; map banks clocked in 0.45% of the workload's
       cycles; cell leakage 87.9 uW after the recovery, about 4 uW over its
       target (run 036)
   * - whole sign-off of release 3.0, with ``--record``
     - SIGNOFF PASS, 30 checks, ``frozen`` against release 2.2's final DEF
       5 of 5, 50.70 mW at TT on the workload, 2.10% of IR drop, +20.5 ps
       of setup at SS and +7.7 ps of hold at FF, 21 of 21 planted faults
       caught (run 037)
   * - own checks of release 3.0
     - passed on run 037's layout: four-state reset, scan shift (9 chains,
       4,785 flops), clock gating on the RTL and the final netlist, the
       floorplan check, Vt mix (SLVT 21.29%, RVT 37.34%), leakage, the spare
       check, the hand-off check, the map word reuse bench (13 cases) and
       the memory clock check (13 runs) on the RTL and the final netlist,
       and the memory power report
   * - release run (``signoff run --release``) and clean-clone rebuild of
       release 3.0 (commit 7eb2d7c), with the 24 planted faults
     - run 038: SIGNOFF PASS with 31 checks and nothing open, 24 of 24
       faults caught, record 21 of 21; the clean clone rebuilt both final
       DEFs bit for bit and passed the sign-off and every own check. That
       layout missed the cell leakage target and is replaced
   * - Vt recovery rounds, spare leaves and the clock spread
     - trials on the routed database: putting back only the current
       round's cells, in rounds of 500, takes SLVT from 7,260 to 6,020
       cells and the cells' leakage from 87.6 to 75.8 uW before the ECO;
       on the full layout 76.1 uW; the spare check failed (83.8 um) with
       the spare leaves' setup bar at 20 ps, and at 10 ps the hand-off
       check failed (worst setup 9.53 ps on the hand-off parasitics, 18.78
       on the sign-off's), so a leaf now keeps its registers above 15 ps
       at 2.4 ps a spare flop; the wider
       clock spread traced to the memory gates' feeds on third-level tree
       nets, and a tap buffer at each tried and left (run 039)
   * - whole sign-off of release 3.0's layout with the new recovery, with
       ``--record``
     - SIGNOFF PASS, 30 checks, ``frozen`` 5 of 5, 50.58 mW at TT on the
       workload, 2.10% of IR drop, +20.2 ps of setup at SS and +7.6 ps of
       hold at FF, 25 of 25 planted faults caught (run 040); every own
       check passed on its layout
   * - release run (``signoff run --release``) and clean-clone rebuild of
       release 3.0 (commit f631fb5), with the 25 planted faults
     - run 041: SIGNOFF PASS with 31 checks and nothing open, 25 of 25
       faults caught, record 21 of 21; the clean clone rebuilt both final
       DEFs bit for bit and passed the sign-off and every own check
   * - release 3.0 rebuilt from its commit (``make release-3.0``) for
       release 3.1's drop-in check
     - release 2.2's final DEF inside the rebuild, release 3.0's final DEF
       (5872c5d0) and netlist (bd050f48) bit for bit, SIGNOFF PASS with 31
       checks against release 3.0's lock, every own check passed (run 042)
   * - placement of release 3.1 with the spare groups in it
     - 84 groups at their places and domains, middles within 0.93 um,
       32,214 cells, 57% utilization, +37.6 ps of setup at SS, spare flops
       out of the 9 scan chains (run 043)
   * - clock tree attempts of release 3.1
     - four trees on the placement's estimate; D taken, the memory gates
       on a branch of their own at the root and a skew bound of 15 ps, the
       ``clk`` sinks within 7.5 and 10.6 ps at SS and FF, every memory
       11.6 ps or more ahead of its earliest driver at FF (run 044)
   * - routing, Vt recovery, ECO and whole sign-off of release 3.1, with
       ``--record``
     - SIGNOFF PASS, 30 checks, ``frozen`` 5 of 5 against release 3.0's
       final DEF, ``goals`` 9 of 9 with 11.57 ps of clock skew and 5.77 ps
       of port skew, 51.06 mW at TT on the workload, +20.9 ps of setup at
       SS and +6.4 ps of hold at FF, 27 of 27 planted faults caught (run
       045). The spare check passed on this layout, and the memory arrival
       check on the flow's extraction of it. ``make own-checks`` passed in
       whole on its rebuild from commit 4dc377c, which gave the same final
       DEF (run 047)
   * - release 3.1 rebuilt from its commit (``make release-3.1``) for
       release 4.0's pin places and pin comparison
     - release 3.0's final DEF (5872c5d0) inside the rebuild and release
       3.1's (94ee1259) bit for bit, SIGNOFF PASS with 31 checks against
       release 3.1's lock, ``make own-checks`` and ``make handoff`` passed
       (run 047). The pin file names its reference's SHA-256, 94ee1259,
       release 3.1's
   * - floorplan trials of release 4.0, from synthesis to detailed
       placement, with the global route, congestion map and IR estimate
     - three trials; C taken with no overflow, 28 tiles over 60% (the
       busiest 86%), +34.6 ps of setup at SS and an IR estimate of 2.57%
       on VDD; trial A's full layout left 123 router violations at edge
       pins, which the pin clearances removed (run 048)
   * - clock tree, routing, Vt recovery and ECO of release 4.0
     - no router violations, +15.3 ps of setup at SS and +7.3 ps of hold
       at FF on the flow's extraction after the ECO, 15.92% SLVT and
       38.62% RVT, 72.0 uW of cell leakage; xprop, scan shift, clock
       gating, floorplan, Vt mix, leakage, spare, reuse bench and memory
       clock checks passed by hand; the memory arrival and hand-off checks
       need the sign-off's parasitics and were left to run 050 (run 049)
   * - whole sign-off of release 4.0, with ``--record``
     - SIGNOFF PASS, 30 checks, ``frozen`` 2 of 2 against release 3.1's
       final DEF, ``goals`` 9 of 9 with 11,843 um2 of die area, 12.08 ps of
       clock skew and 6.39 ps of port skew, 51.10 mW at TT on the workload,
       2.50% of IR drop on VDD and 1.04% on VSS, +20.5 ps of setup at SS
       and +7.2 ps of hold at FF, 30 of 30 planted faults caught (run
       050). The memory arrival, hand-off and memory power checks passed
       on its parasitics, and the other own checks on the same layout in
       run 049
   * - release 4.0 rebuilt from its commit, the locked bench on its RTL,
       and the shift mode with ``scan_en`` free on release 3.1's layout
     - final DEF 9871176a bit for bit; ``resets`` fails on release 4.0's
       RTL and passes on release 4.1's; the shift mode's timing checks pass
       (run 052)
   * - two layouts of release 4.1 and the whole sign-off with ``--record``
       on each
     - both SIGNOFF PASS with 30 checks and ``frozen`` 5 of 5 against
       release 4.0's final DEF; the first leaked 82.0 uW after the
       recovery, from a synthesis that read the gated ``map_ready`` path as
       24 ps short; the second, with the clocks' latencies in synthesis,
       72.2 uW, 13.05 ps of clock skew and 6.82 ps of port skew, +21.9 ps
       of setup at SS and +5.4 ps of hold at FF, every own check passing
       (run 053)
   * - release run of release 4.1, clean-clone rebuild and CI
     - SIGNOFF PASS with ``--release`` and 31 checks; the clean clone
       rebuilt release 4.0's and release 4.1's final DEFs bit for bit and
       passed every own check; CI 8 of 8 (run 054)
