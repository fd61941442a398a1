Margay-PQE integration notes
============================

These notes are for the owner of the camera processor's top level, who
places two copies of ``margay_pqe``. The function is in the specification,
the ports and registers in the interface description, and the floorplan and
budgets in the implementation plan. The notes describe release 4.1, which
is release 4.0 with its readys closed in the cycle before the first edge in
reset and with ``scan_en`` timed in the shift mode. Release 4.0 is release
3.1 in an outline 15% smaller, with a new abstract. Release 3.1 is a layout
revision of release 3.0 with its clock tree balanced again. Release 3.0 is
a low-power revision of the base layers with the function of release 2.2.
Release 2.2 is release 2.1 (release 2.0, the 1.25 GHz grade, with spare
cells in its base layers) with one STATUS bit added by a change of metal
and vias. Where earlier releases differ, the text says so.

Release 4.1 in place of release 4.0
-----------------------------------

Release 4.1 is a drop-in for release 4.0. Its outline, signal pins, M9
supply pins and ports are release 4.0's, so your floorplan, your routing to
the pins and your supply connection stay. The sign-off's ``frozen`` check
compares the final layout with release 4.0's final DEF, which ``make``
rebuilds from commit 3b37d0f and checks by SHA-256 first, and in run 053 it
found no change to the ports, the pins, their order, the outline or M9.

For firmware one thing changes. No ready of a domain is 1 in the cycle
before the first edge in that domain's reset (interface description,
section Resets), so a map beat or an AXI request offered there waits and is
not lost. A control master that is not reset with ``axi_rst_n`` must drop a
write of which only AW or only W was taken before the reset (section Resets
below).

These change, and you must take them in again:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.0 (run 050)
     - Release 4.1 (run 053)
   * - ``map_ready``, ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_arready``
     - from a register
     - from their register through a gate with the domain's synchronized
       reset, within the same output budgets
   * - Shift mode constraints
     - ``scan_en`` at 1 by case analysis
     - ``scan_en`` free, its switching timed against 470 ps at 5 ns
   * - GDS, netlist, SPEF
     - 35,591 placed cells
     - a new layout in the same floorplan, 35,601 placed cells, 900 of
       them spares
   * - Timing views at SS, TT and FF
     - release 4.0's
     - new; time the top level again with them
   * - Mean register arrival of ``clk`` and ``axi_clk`` at SS
     - 237.41 and 248.75 ps
     - 208.71 and 224.19 ps, section Clocks gives every corner
   * - Clock skew, port skew
     - 12.08, 6.39 ps
     - 13.05, 6.82 ps
   * - Power at TT on the workload, as the sign-off counts it (estimate)
     - 51.10 mW
     - 51.11 mW
   * - Static IR drop on VDD and VSS (estimate)
     - 2.50%, 1.04%
     - 2.50%, 1.04%
   * - Scan chains
     - 4,785 flops, stitched on release 4.0's placement
     - the same 4,785 flops, stitched on release 4.1's placement

The spare groups keep release 4.0's places and domains, and the spare list
keeps its format.

Release 4.0 in place of release 3.1
-----------------------------------

Release 4.0 is not a drop-in for release 3.1. It is release 3.1's design
in an outline of 153.90 x 76.95 um (285 rows of 2,850 sites,
11,842.6 um2) for a processor floorplan that gives each copy a smaller
slot, where release 3.1 is 167.40 x 83.70 um (14,011.4 um2). The outline
keeps the 2:1 shape and is the largest on whole rows and sites within the
specification's outline goal of 11,910 um2. Its abstract LEF, the places of
its signal pins and its supply pattern are new, and you must take all
three in together with the new views. Every signal pin stays on its edge
and layer and in its order along the edge. The sign-off's ``frozen`` check
compares the final layout with release 3.1's final DEF, which ``make``
rebuilds from commit 4dc377c and checks by SHA-256 first, and requires the
ports and the pin order along each edge unchanged. In run 050 both items
passed, with no change to a port or to the order of the pins, against
release 3.1's final DEF as run 047 rebuilt it.

For firmware nothing changes. The RTL is release 3.1's, which is release
3.0's, so a driver of release 3.0 or 3.1 serves release 4.0 as it is.

These stay as release 3.1 has them:

- the function, bit for bit against the reference model, and the memory
  clocks of the interface's section Memory clocks
- the port names, and the edge, layer and order along the edge of every
  signal pin
- the latency of 29 cycles from the pixel-in register to the code-out
  register, so your metadata delay stays at 29 cycles
- the clocks (``clk`` at 800 ps and ``axi_clk`` at 1,600 ps divided from
  it), the 20 ps allowed between the two pins, and the uncertainty of
  28 ps for setup and 8 ps for hold
- the port budgets, in ps
- the functional and scan shift modes, the nine scan chains on the same
  ports and the 5 ns shift clock
- the format of the spare list, column for column

These change, and you must take them in again:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.1 (run 045)
     - Release 4.0
   * - Outline and abstract LEF
     - 167.40 x 83.70 um, 310 rows
     - 153.90 x 76.95 um, 285 rows, a new abstract (section Abstract)
   * - Signal pin places
     - release 1.1's
     - new places on the same edges, in the same order (section Signal
       pins below)
   * - M9 supply pins
     - 28 straps each of VDD and VSS
     - 26 VDD and 25 VSS straps on the same pitch (run 049)
   * - Bumps and feed points of the drop analysis
     - six bumps a rail, 90 feed points a rail
     - five bumps a rail on a pattern derived from the outline, 75 feed
       points a rail (section Supply pattern below)
   * - GDS, netlist, SPEF
     - 35,491 placed cells
     - a new layout, 35,591 placed cells, 900 of them spares (run 049)
   * - Timing views at SS, TT and FF
     - release 3.1's
     - new; time the top level again with them
   * - Mean register arrival of ``clk`` and ``axi_clk`` at SS
     - 216.73 and 224.53 ps
     - 237.41 and 248.75 ps (run 050), section Clocks gives every
       corner
   * - Clock skew, port skew
     - 11.57, 5.77 ps
     - 12.08, 6.39 ps (run 050)
   * - Power at TT on the workload, as the sign-off counts it (estimate)
     - 51.06 mW
     - 51.10 mW (run 050)
   * - Static IR drop on VDD and VSS (estimate)
     - 2.10%, 1.57%
     - 2.50%, 1.04% (run 050)
   * - Spare groups
     - 84 at release 2.1's places
     - 60 on a grid of the outline, 3 of them on ``axi_clk`` (section
       Spare cells)
   * - Scan chains
     - 4,785 flops, stitched on release 3.1's placement
     - the same 4,785 flops, stitched on release 4.0's placement (run
       049)

Inside the block the nine memories keep their row along the north edge in
data-flow order, with narrower channels between the map banks. The ``clk``
tree keeps release 3.1's structure, with the memories' clock gates on a
branch of their own at the root. On the flow's extraction the memories
are clocked 5.8 to 15.2 ps ahead of their earliest driving register at FF
and 20.1 to 29.7 ps ahead of those registers' mean at SS (run 049). On
the sign-off's parasitics the memory arrival check passed, with the
memories 6.6 to 17.6 ps ahead of their earliest driver at FF and 20.4 to
30.3 ps ahead of their drivers' mean at SS, at most 27.6 ps of slew at
their clock pins and 32.8 to 46.3 ps of hold at their inputs at FF after
repair (run 050). This is internal to the block and timed by its sign-off.

Supply pattern
~~~~~~~~~~~~~~

The power grid has release 3.1's layers and pitches, laid out for the
new outline, with VDD and VSS as M9 pins (section Abstract). Release 3.1's
bump origins centre its pattern only on a 167.40 um die. On 153.90 um its
third VSS column would fall off the block and leave the east 55 um without
a VSS bump, so release 4.0's bumps are placed from the outline by this
rule:

- a column every 30 um, with VDD and VSS in turn along each row
- a row every 60 um, each row starting with the other rail, so that the
  two rails form a checkerboard and each has a bump in every quarter of
  the block
- as many columns and rows as the outline holds (five and two), centred
  on it
- the whole pattern shifted east by the least step that puts three M9
  straps of the bump's own rail under every pad, each at least 0.5 um
  inside it (0.75 um here)

Each bump is a 16 um pad over the M9 straps. Measured from the block's
lower left corner, the bump centres are:

.. list-table:: Bump centres of release 4.0, in um
   :header-rows: 1

   * - Rail
     - South row, y = 8.475
     - North row, y = 68.475
   * - VDD
     - x = 17.70, 77.70, 137.70
     - x = 47.70, 107.70
   * - VSS
     - x = 47.70, 107.70
     - x = 17.70, 77.70, 137.70

The drop analysis feeds each rail at the three M9 straps of its own rail
under each of its pads, at points 4 um apart along each strap within 8 um
of the bump's centre, 75 points for each rail. ``flow/feed_points.tcl``
writes them from the power grid into ``flow/power_sources.toml`` (``make
feed-points``), and it fails when a rail lacks a bump in a quarter of the
block or a pad lacks three straps of its own rail.

The block was judged with these feed points, and its static drop of at most
3% per rail holds for them alone (the sign-off's figures are in the table
above). The estimate on the placed design read 2.57% on VDD and 1.35% on
VSS (run 048), and an earlier centred pattern with only two VDD straps
under each VDD pad read 2.86% on VDD. The requirements share the drop limit
out between the levels of the hierarchy, because their drops add, so the 3%
is the block's own share, measured from these pads, and the drop of your
grid comes on top of it. Place the block so that your bumps fall on this
pattern. A pattern of yours that differs must still keep a bump of each
rail in every quarter of the block and each pad over three straps of its
own rail, and the block's drop must then be judged again with its feed
points. Note that the pattern has no room along x. Moved east, a VSS pad
keeps only two VSS straps at least 0.5 um inside it, and moved west, a VDD
pad keeps only two VDD straps.

Clock figures
~~~~~~~~~~~~~

The clock trees of release 4.0 are built anew. On the flow's extraction
(``make clock-figures``) the registers see these mean arrivals, beside
release 3.1's on the same extraction:

.. list-table:: Mean register arrival from the clock pin on the flow's extraction, in ps
   :header-rows: 1

   * - Clock
     - Corner
     - Release 4.0 (run 049)
     - Release 3.1 (run 045's layout)
   * - ``clk``
     - SS
     - 239.14
     - 217.97
   * - ``clk``
     - TT
     - 174.13
     - 158.24
   * - ``clk``
     - FF
     - 137.45
     - 124.79
   * - ``axi_clk``
     - SS
     - 250.72
     - 225.88
   * - ``axi_clk``
     - TT
     - 184.30
     - 167.14
   * - ``axi_clk``
     - FF
     - 146.01
     - 133.05

The smaller outline holds the same sinks closer together, but the ``clk``
tree came out one level deeper (8 levels, 347 buffers for 4,573 sinks,
against 7 levels in release 3.1) and reaches the registers about 21 ps
later at SS. The ``axi_clk`` tree has 9 levels against 8 and arrives about
25 ps later at SS. On the same extraction the ``clk`` spread is 10.12,
9.81 and 11.46 ps and its port skew 5.79, 5.11 and 4.54 ps at SS, TT and
FF (run 049). You must therefore balance the top level's clocks again,
with the sign-off's figures of section Clocks and the new timing views.

Signal pins
~~~~~~~~~~~

``flow/pin_places.py`` places the 306 signal pins from release 3.1's final
DEF and release 4.0's power grid (``make pin-places``). Each pin keeps its
release 3.1 edge and layer and its place in the order along that edge. A
north pin stays in the same free stretch between memories, at the same
share of its length: 62 pins in the first map channel, 5 in the second,
111 in the curve channel and 5 east of the PQ tables. The nine AXI pins
that release 3.1 has over the even curve bank (x = 85.5 to 94.7 um there)
move to the next stretch east, the curve channel, beside the other AXI
pins. The south, west and east pins are scaled along their edges. Every
pin keeps 2 um from a memory's side and two tracks from its neighbour,
and stands clear of the supply straps and vias at the edge, and
``pix_in_valid``, ``pix_in_eol`` and ``pix_in_sof`` follow the top
``pix_in_data`` pin within 0.58 um (run 048).

``scripts/pin_table.py`` writes the tables below from the final DEF
(``make pin-table``). Each gives the centre of a pin's shape, in um from
the block's lower left corner.

.. include:: pins.rst

Release 3.1 in place of release 3.0
-----------------------------------

Release 3.1 drops into release 3.0's place on the die. It is a new layout
of every mask from release 3.0's RTL, drawn inside the same outline with
every signal pin where release 3.0 has it. Its spare cells go into the
layout before the clock tree, so the tree builds and balances the spare
flops with the registers, and the memories' clock gates are fed from a
branch of the tree of their own, so the register tree is as tight as
release 2.2's again. The sign-off compares the final layout with release
3.0's final DEF, which ``make`` rebuilds from release 3.0's commit and
checks by SHA-256 first, and requires the ports, pins, pin order, outline
and M9 layer unchanged, and they were (run 046).

For firmware nothing changes. The RTL is release 3.0's, so every register,
bit, reset value, access time, table and cycle rule is release 3.0's (and
release 2.2's), and a driver of release 3.0 serves release 3.1 as it is.

These stay as release 3.0 has them:

- the function, bit for bit against the reference model, and the memory
  clocks of the interface's section Memory clocks
- the signal pins, their order and layers, the outline of
  167.40 x 83.70 um and the abstract's pins
- the VDD and VSS pins on M9, the bump pattern and the feed points of the
  drop analysis
- the latency of 29 cycles from the pixel-in register to the code-out
  register, so your metadata delay stays at 29 cycles
- the 800 ps grade, the port budgets in ps and the 20 ps allowed between
  the ``clk`` and ``axi_clk`` pins
- nine scan chains on the same ports, and the 5 ns shift clock
- the 84 spare groups at release 2.1's places, none used

These change, and you must take them in again:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0 (run 040)
     - Release 3.1
   * - GDS, netlist, SPEF
     - a new layout, 35,356 placed cells
     - a new layout from the same RTL, 35,491 placed cells (run 045)
   * - Timing views at SS, TT and FF
     - release 3.0's
     - new; time the top level again with them
   * - Mean register arrival of ``clk`` and ``axi_clk`` at SS
     - 193.92 and 196.67 ps
     - 216.73 and 224.53 ps (run 045); section Clocks gives every corner
   * - Clock skew, port skew
     - 25.77, 16.08 ps
     - 11.57, 5.77 ps (run 045)
   * - Spare flops
     - on ungated leaves that had room for them after routing, up to
       185.5 um from their groups
     - each in its group, a sink of an ungated leaf of its domain built by
       the tree (section Spare cells)
   * - Scan chains
     - 4,785 flops, stitched on release 3.0's placement
     - 4,785 flops, stitched on release 3.1's placement, no spare flop
       among them (run 043)
   * - Clock tree power at TT on the workload (estimate)
     - 2.88 mW of the block's 50.58 mW
     - 3.41 mW of the block's 51.06 mW (run 045)

Inside the block each memory's gate is now fed from a branch of the
``clk`` tree that starts beside the root buffer of the registers' tree, so
no tree net of the registers runs out to a memory. The memories are
clocked 11.6 to 19.7 ps ahead of the earliest register that drives them
at FF and 31.9 to 36.6 ps ahead of those registers' mean at SS, with hold
of 26.4 to 36.0 ps at their inputs at FF after repair (run 045, on the
sign-off's parasitics). This is internal to the block and timed by its
sign-off, but the tree of ``clk`` was built anew and its arrival at the
registers moves with it, so you must balance the top level's clocks again
with the figures of section Clocks.

Release 3.0 in place of release 2.2
-----------------------------------

Release 3.0 drops into release 2.2's place on the die. It is a new layout
of every mask, drawn inside the same outline with every signal pin where
release 2.2 has it, and it clocks each of its nine memories through a
clock gate of its own, only in the cycles in which the memory is read or
written. The sign-off compares its final layout with release 2.2's final
DEF, which ``make`` rebuilds from release 2.2's commit and checks by
SHA-256 first, and requires the ports, pins, pin order, outline and M9
layer unchanged, and they were (runs 037 and 040).

For firmware nothing changes. Every register, bit, reset value, access
time, table and cycle rule is release 2.2's, MAP_STALE included, and a
driver of release 2.2 serves release 3.0 as it is. The interface's section
Memory clocks says which cycles clock a memory. No cycle at the ports
depends on it.

These stay as release 2.2 has them:

- the function, bit for bit against the reference model, with the pixel
  outputs at 0 whenever ``pix_out_valid`` is 0
- the signal pins, their order and layers, the outline of
  167.40 x 83.70 um and the abstract's pins
- the VDD and VSS pins on M9, the bump pattern and the feed points of the
  drop analysis
- the latency of 29 cycles from the pixel-in register to the code-out
  register, so your metadata delay stays at 29 cycles
- the 800 ps grade, the port budgets in ps and the 20 ps allowed between
  the ``clk`` and ``axi_clk`` pins
- nine scan chains on the same ports, and the 5 ns shift clock

These change, and you must take them in again:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.2 (runs 030 and 031)
     - Release 3.0
   * - GDS, netlist, SPEF
     - release 2.1's base layers with 41 nets routed anew
     - a new layout, 35,356 placed cells (run 040)
   * - Timing views at SS, TT and FF
     - within 2 ps of release 2.1's but ``s_axi_rdata[13]``
     - new; time the top level again with them
   * - Mean register arrival of ``clk`` and ``axi_clk`` at SS
     - 199.27 and 209.41 ps
     - 193.92 and 196.67 ps (run 040)
   * - Clock skew, port skew
     - 13.95, 8.96 ps
     - 25.77, 16.08 ps (run 040)
   * - Power at TT on the workload, as the sign-off counts it (estimate)
     - 68.87 mW
     - 50.58 mW (run 040), against a limit of 57.0 mW
   * - Power at TT with each memory counted once (estimate)
     - 37.40 mW at the stated figures, 48.83 mW with the kit views
     - 26.05 mW at the stated figures scaled by clock share, 30.54 mW with
       the kit views (run 040)
   * - Static IR drop on the worse rail (estimate)
     - 2.62%
     - 2.10% (run 040)
   * - Scan chains
     - 4,781 flops, chains 4 and 6 with a spare flop each
     - 4,785 flops, stitched anew (run 040, section Scan)
   * - Spare cells
     - 13 of 1,092 used by the metal fix
     - 84 groups at release 2.1's places, none used (section Spare cells)

Inside the block each memory's gate is fed from the register tree two
nets above the nearest ungated leaf net and drives the memory through a
buffer. On the clock tree's estimate the memories are clocked within -11
to +1 ps of the mean arrival of the registers that drive them, at SS and
FF, where release 2.2 clocks them 6.5 to 37.6 ps after (run 035). This is
internal to the block and timed by its sign-off, but the tree of ``clk``
was built anew and its arrival at the registers moves with it, so you must
balance the top level's clocks again with the figures of section Clocks.

Release 2.2 in place of release 2.1
-----------------------------------

Release 2.2 is release 2.1 with STATUS bit 13, MAP_STALE, made from spare
cells by changing metal and vias alone. The processor's base masks stay as
they are: no cell was added, removed, moved or resized, fill included, and
the sign-off found the ports, pins, pin order, outline, base layers, clock
tree and M9 layer as release 2.1's final DEF has them (run 030).

For firmware:

- STATUS bit 13 (MAP_STALE) is set when a frame is adapted with no new map:
  a sof pixel reads the map banks in cycle c + 2 and no beat has been
  written into them since the previous sof pixel's read, or since the core
  reset ended. Each written beat counts for the first frame that reads the
  banks after it, so a beat at edge c + 1 counts for the frame captured at
  edge c. A core reset counts as no map, even if the banks still hold a
  whole map written before it. Write 1 to clear it, as bits 8 to 12;
  reset value 0. The interface, section Frames without a new map, gives
  the rule to the cycle.
- A map that a sof cut (MAP_CUT) or of the wrong length (MAP_LENGTH) that
  wrote at least one beat does not set MAP_STALE.
- Nothing else changes: every other register, bit, reset value, access
  time and cycle rule is release 2.1's. Release 2.1 reads bit 13 as 0 and
  ignores a write to it, so one driver serves both releases.

For the top level:

- the GDS (metal and vias of 41 nets, 13 of them new), the netlist
  (13 spare cells rewired, names ``spare_g*`` kept) and the SPEF
- two scan chains: chains 4 and 6 take one spare flop each and hold 564
  flops, so their ``scan_out`` is true, no longer inverted (section Scan);
  the hand-off's ``margay_pqe_scan_chains.txt`` lists every chain in order
- the spare list, whose column ``used`` names the function of each spare
  that release 2.2 spent (13 of 1,092), and the patch list
  ``margay_pqe_patch.csv``
- the timing views, by the amounts in section Hand-off views

The function apart from bit 13, ports, pins, pin order, abstract LEF,
outline, M9 supply pins, latency of 29 cycles, constraints, budgets and the
800 ps grade are release 2.1's. The mean register arrival of ``clk`` stays
within 0.02 ps of release 2.1's and that of ``axi_clk`` within 0.6 ps at
SS and 0.3 ps at FF, and the clock skew and port skew stay within release
2.1's (run 030), so you keep your clock balance.

Release 2.1 in place of release 2.0
-----------------------------------

Release 2.1 is release 2.0's routed layout with 84 groups of spare cells
added in its free sites, so that a later fix of control or status logic can
be made in metal and vias alone. No cell of release 2.0 moved, was removed
or changed its Vt, and the clock tree is release 2.0's with the spare flops
as its only new sinks (sign-off ``frozen`` against release 2.0's final DEF,
run 024). For the top level these change:

- the GDS, which holds the spare cells and the routing that joins them to
  their tie cells and clock leaves
- the netlist, with 1,260 more cells (``spare_g*``), and the SPEF
- the timing views: some port registers sit on clock leaves that took spare
  flops and arrive up to 2.5 ps later at SS, so the pixel output and map
  port figures of the views differ from release 2.0's by up to 4.5 ps at
  SS, 3.3 ps at TT and 3.1 ps at FF (run 025). Time the top level again
  with release 2.1's views.
- the constraints, whose ``clk`` budgets count from another reference
  register, the one nearest the new mean arrival; the budgets are the same
- the leakage, by the spares' own 0.27 uW at TT

The function, ports, pins, pin order, outline, abstract LEF, M9 supply
pins, latency of 29 cycles and the 800 ps grade are release 2.0's. The
mean register arrival of each clock and the block's clock skew and port
skew stay within 1 ps of release 2.0's (section Clocks), so you keep your
clock balance.


Release 2.0 in place of release 1.1
-----------------------------------

Release 2.0 drops into release 1.1's place on the die. It was laid out
again inside the same outline, with every signal pin where release 1.1 has
it, and the sign-off compared its final layout with release 1.1's and found
the ports, pins, pin order, outline and M9 layer unchanged (run 021). The
top level changes its clocks, the timing views that it reads, and its power
and drop budget:

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 and 1.1
     - Release 2.0
   * - ``clk`` at SS
     - 941 ps (1.0625 GHz)
     - 800 ps (1.25 GHz)
   * - ``axi_clk`` at SS
     - 1,882 ps
     - 1,600 ps
   * - Timing views at SS, TT and FF
     - written with two gate inputs that carry a signal and its inverse
       timed as switching together
     - written from the new layout with every gate input timed alone
       (run 018)
   * - Power at TT on the workload (estimate)
     - 57.6 mW (runs 011 and 014)
     - 68.7 mW (run 021), with the memories' stated power scaled to the
       clock (section Power)
   * - Static IR drop on VDD (estimate)
     - 2.22% (runs 011 and 014)
     - 2.61%, 18.3 mV (run 021)

Everything else stays as release 1.1 has it:

- the signal pins, their order and layers, and the outline of
  167.40 x 83.70 um
- the VDD and VSS pins on M9, the bump pattern and the feed points of the
  drop analysis
- the latency of 29 cycles from the pixel-in register to the code-out
  register, so your metadata delay stays at 29 cycles
- the function, with the pixel outputs at 0 whenever ``pix_out_valid`` is 0
- the 20 ps allowed between the ``clk`` and ``axi_clk`` pins
- the port budgets, in ps
- the nine scan chains and the 5 ns shift clock

Hand-off views
--------------

``make handoff`` writes every view of release 4.1 into ``build/handoff/``,
with the same files as release 3.1:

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
   * - Spare cells and the delays of their kinds
     - ``margay_pqe_spares.csv``, ``reports/spare_timing.txt``
   * - Scan chains in order
     - ``margay_pqe_scan_chains.txt``

The earlier releases are rebuilt from their own commits. ``make
release-1.0`` to ``make release-3.1`` extract commit a126cda, 6f05d28,
782ee69, baebb12, 6cf1367, f631fb5 or 4dc377c into ``build/release-R/src``,
run that commit's own ``make signoff`` and ``make handoff`` there against
the locked limits of that release, and leave its views in the
``build/handoff/`` folder of that tree. Release 2.2's tree also holds
release 2.1's views in ``build/handoff-2.1/``.

The kit has one set of extraction rules, so one SPEF file serves every
corner. Each timing view is written in a session of its own with one corner
loaded, with the extracted wires, and from constraints without the driving
cells, so that a fast view never carries the slow corner's clock-to-output
delays. Every input of a gate is timed alone, as flat timing and the
sign-off time it.

The views' clock-to-output arcs and clock tree paths are nominal, while
their setup and hold arcs already hold the block's 5% derates. Derate the
block's instance as you derate your own cells (5% early and late on cell
delays, which a global ``set_timing_derate`` does).

Release 2.2's views time every port as release 2.1's do, within the
read-back check's 2 ps at SS, TT and FF (588 figures a corner, run 030),
but for ``s_axi_rdata[13]``: its output arrives 4.5 ps later
(late) and 3.6 ps later (early) at SS, 2.9 and 2.3 ps at TT, because the
STATUS answer decode, rerouted to reach the read bit's AND2, now runs
beside the wire from that bit's register to its output buffer and adds
0.72 fF of coupling. The AXI read data has hundreds of ps of budget. Release
3.0's views come from a new layout and are not compared with release 2.2's
port by port. The views of releases 3.1, 4.0 and 4.1 come from new
layouts as well, so time the top level again with the views of the release
that you place.

``make handoff-check`` reads the views back as you would and times the
netlist flat on the hand-off parasitics and on the sign-off's own
extraction. It passed on release 3.0's views (runs 037 and 040). On release
4.0's views, on the hand-off parasitics and those of run 050, it passed,
with every timing view within the check's 2.0 ps of the netlist timed
flat on the hand-off parasitics. Run 050's record does not give the
largest gap of a view. With the hand-off constraints the netlist has
15.64 ps of setup and 20.63 ps of hold at SS, and 167.35 ps of setup and
7.33 ps of hold at FF, and the constraints' clock reference registers lie
within 0.18 ps of the mean arrival. On release 2.1's views, in run 024,
the flat runs on the sign-off parasitics repeated the sign-off's worst slacks at
every corner, and every port of each view lay within 1.32 ps of the netlist
timed flat on the hand-off parasitics, inside the check's 2 ps. The two
extractions gave the netlist these worst slacks:

.. list-table:: Worst slack of release 2.1's netlist timed flat, in ps (run 024)
   :header-rows: 1

   * - Corner
     - Setup, sign-off parasitics
     - Setup, hand-off parasitics
     - Hold, sign-off parasitics
     - Hold, hand-off parasitics
   * - SS
     - 21.71
     - 15.35
     - 16.93
     - 17.33
   * - TT
     - 142.35
     - 141.89
     - 11.01
     - 11.20
   * - FF
     - 179.40
     - 179.21
     - 5.87
     - 5.99

At SS the hand-off extraction gives 6.4 ps less setup slack than the
sign-off's. At TT and FF the two lie within 0.5 ps, and for hold the
hand-off extraction is up to 0.4 ps optimistic.

Run 024 also compared every port. Against the netlist timed on the
sign-off parasitics, the views lie within 10.2 ps at SS, 6.4 ps at TT and
4.7 ps at FF, as in release 2.0 (run 021). The largest gaps are the AXI
read outputs and ``scan_out``, whose clock-to-output times the hand-off
extraction gives later (up to 10.2 ps late and 8.3 ps early at SS, 4.7 ps
at FF), and ``scan_in``, which the view lets change up to 9.4 ps earlier
at SS (8.0 ps in release 2.0). That is
pessimistic for setup and optimistic by the same amount for hold. The two
extractions are the same as in releases 1.0 and 1.1, which show the same
pattern (see below), so keep 5 ps of hold margin at FF on the block's
outputs and on ``scan_in`` in every release.

The two resets are bounded inside the block by a 300 ps maximum delay that
ignores clock latency, so the view's setup arcs on them are not comparable
and your reset tree needs its own bound.

The constraints of each mode are plain SDC that reads without this project
or its tools. Their port budgets count from one register of each clock
whose arrival lies near the mean register arrival at SS, TT and FF
(``-reference_pin``), so one file serves every corner, and the hand-off
check holds that register within 2 ps of the mean. The shift mode's
constraints leave ``scan_en`` free, so your timer times its switching into
the scan flops and clock gates at the shift clock, with the kit's views as
they are.

Views of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These views stay as they were released. On the hand-off parasitics every
port lies within 1.3 ps of the netlist timed flat, at SS, TT and FF, in
both releases (runs 012 and 014), and release 1.1's figures lie within
0.15 ps of release 1.0's, with one exception. The hold arcs of
``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_arvalid`` are 2.4 to
6.3 ps more demanding than flat timing. The timer that wrote the views took
the enable and its inverse at the AXI capture multiplexers as switching
together, and so shortened their early delay by about 5.7 ps. That is on
the safe side for your hold checks. For the same reason the SS views of
these releases give ``clk`` a minimum period of 978.2 ps, where the flat
netlist needs 925.1 ps. A minimum-period check on the block's ``clk`` pin
at SS therefore reports a false violation of 37.2 ps against 941 ps, which
you can waive (run 018).

Against the netlist timed on the sign-off parasitics, these views lie
within 4.6 ps at FF, 6.9 ps at TT and 11.3 ps at SS. The largest gaps are
the AXI read data outputs, whose clock-to-output times the hand-off
extraction gives later (up to 11.3 ps late and 8.5 ps early at SS, 4.6 and
3.8 ps at FF), and ``scan_in``, which the view lets change up to 8.4 ps
earlier at SS and 3.6 ps at FF. That is pessimistic for setup and
optimistic by the same amount for hold, which the 5 ps of hold margin above
covers.

Abstract
--------

Up to release 3.1 the abstract is 167.40 x 83.70 um, the outline of the
die, and release 4.0's is 153.90 x 76.95 um. Signal pins are on the edges
that the floorplan gives them, the same in every release, on M4 at the west
and east edges and on M5 at the north and south edges:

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

Release 4.0's abstract has the same layers and obstructions over its own
outline, and release 4.1's is release 4.0's, as the ``frozen`` check holds
for the pins, the outline and M9 (run 053). Its M9 pins stand on the same pitch, 26 VDD straps from
x = 1.2 um and 25 VSS straps from x = 4.2 um (run 049), and section Signal
pins gives every signal pin's place. The hand-off check read the abstract
back at 153.900 x 76.950 um with 26 VDD and 25 VSS shapes on M9 and its
obstructions at most 23 nm past the outline (run 050). The reach of the
rail and strap ends was not measured on release 4.0's abstract, so read it
from that abstract and keep the same spacing beyond it.

Clocks
------

``clk`` (800 ps) enters on the south edge and ``axi_clk`` (1,600 ps) on the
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

.. list-table:: Mean register arrival from the clock pin, in ps
   :header-rows: 1

   * - Clock
     - Corner
     - Release 4.1 (run 053)
     - Release 4.0 (run 050)
     - Release 3.1 (run 045)
     - Release 3.0 (run 040)
     - Release 2.2 (run 030)
     - Release 2.1 (run 024)
     - Release 2.0 (run 021)
     - Releases 1.0 and 1.1 (runs 011 and 014)
   * - ``clk``
     - SS
     - 208.71
     - 237.41
     - 216.73
     - 193.92
     - 199.27
     - 199.3
     - 199.0
     - 185.3
   * - ``clk``
     - TT
     - 151.84
     - 173.01
     - 157.52
     - 139.98
     - 144.24
     - 144.3
     - 144.0
     - 134.8
   * - ``clk``
     - FF
     - 119.61
     - 136.70
     - 124.41
     - 110.08
     - 113.43
     - 113.5
     - 113.3
     - 106.7
   * - ``axi_clk``
     - SS
     - 224.19
     - 248.75
     - 224.53
     - 196.67
     - 209.41
     - 208.8
     - 208.7
     - 199.2
   * - ``axi_clk``
     - TT
     - 166.36
     - 183.05
     - 166.27
     - 144.43
     - 153.56
     - 153.2
     - 153.1
     - 146.5
   * - ``axi_clk``
     - FF
     - 132.89
     - 145.11
     - 132.47
     - 114.49
     - 121.79
     - 121.5
     - 121.4
     - 116.3

Release 4.1's clock trees are built anew for its netlist, in release
4.0's floorplan and with its structure, and their arrivals are not bound to
release 4.0's. The ``clk`` tree has 7 levels, one fewer than release 4.0's,
so at SS ``clk`` reaches its registers 28.7 ps earlier and ``axi_clk``
24.6 ps earlier. The sign-off reports a clock skew of 13.05 ps and a port
skew of 6.82 ps (run 053), against the goals of 13.95 and 8.96 ps. In the
functional mode the port skew of ``clk`` is 5.14, 5.76 and 5.77 ps at SS,
TT and FF, and that of ``axi_clk`` 0.73, 0.63 and 0.65 ps. The shift mode,
in which every scan flop behind ``scan_en`` is a port register, gives
5.26, 6.01 and 6.82 ps on ``clk``. The clock slew is at most 22.5 ps.

Release 4.0's clock trees are built anew in the smaller outline, with
release 3.1's structure, and their arrivals are not bound to release 3.1's
(section Release 4.0 in place of release 3.1 compares the two on the
flow's extraction). At SS ``clk`` reaches its registers 20.7 ps later
than in release 3.1 and ``axi_clk`` 24.2 ps later. The sign-off reports a
clock skew of 12.08 ps and a port skew of 6.39 ps (run 050), against the
goals of 13.95 and 8.96 ps. The port skew of ``clk`` is 4.95, 6.16 and
6.39 ps at SS, TT and FF, that of ``axi_clk`` 0.65, 0.80 and 0.95 ps, and
the clock slew at most 21.4 ps.

Release 3.1's clock tree is built anew, so its arrivals are not bound to
release 3.0's. At SS ``clk`` reaches its registers 22.8 ps later than in
release 3.0 (17.5 ps later than in release 2.2) and ``axi_clk`` 27.9 ps
later (15.1 ps later than in release 2.2), 7.8 ps after ``clk``. The
sign-off reports a clock skew of 11.57 ps and a port skew of 5.77 ps (run
045), back within release 2.2's 13.95 and 8.96 ps, which the sign-off now
holds as goals. The port skew of ``clk`` is 5.76, 5.77 and 4.77 ps at SS,
TT and FF, that of ``axi_clk`` 0.98, 1.19 and 1.32 ps, and the clock slew
at TT 22.9 ps. The memories are clocked from a branch of their own at the
root of ``clk``, 11 to 20 ps ahead of their earliest driving register at
FF, so no net of the registers' tree runs out to a memory. What spread
remains at FF comes from the branches behind the RTL's clock gates, which
the tree builder balances at SS and which come out up to 5 ps earlier at
FF than the buffered ungated ones (run 044). The block's own paths
between the clocks are timed with these arrivals and met (run 045).

Release 3.0's clock tree was new as well. At SS ``clk`` reached its
registers 5.3 ps earlier than in release 2.2 and ``axi_clk`` 12.7 ps
earlier, 2.8 ps after ``clk`` where release 2.2 had 10.1 ps. Its sign-off
reported a clock skew of 25.77 ps and a port skew of 16.08 ps (run 040),
against 13.95 and 8.96 ps in release 2.2 (run 030). On the flow's
extraction the latest ``clk`` registers were ``u_core_ctrl.core_rdata`` on
one ungated leaf and the earliest a gated leaf of ``u_luma`` (run 036).
The spread came from the feeds of the memory clock gates, which loaded
third-level nets of the tree and made whole groups of ungated leaves 18 to
22 ps later (run 039).

Release 2.1's sign-off reports a clock skew of 14.0 ps and a skew of 9.0 ps
at the port registers (run 024), against 14.0 and 9.2 ps in release 2.0
(run 021). The clock skew is the spread from the earliest to the latest
register of a clock, and the port skew the largest offset of a register on
a port path from its clock's mean. The spare flops of release 2.1 sit only
on leaves where they keep both within release 2.0's figures. In releases
1.0 and 1.1 the clock skew was 17.9 ps, and the registers next to the ports
lay within 6.4 ps (SS) to 8.3 ps (FF) of their clock's mean.

Pixel outputs
-------------

Every pixel output leaves from a register on ``clk``, with the budget of
375 ps to your register. ``pix_out_data``, ``pix_out_sof`` and
``pix_out_eol`` are 0 in every cycle in which ``pix_out_valid`` is 0, from
the third rising edge of ``clk`` after ``rst_n`` falls, so you can register
the whole bus in every cycle, and a bus that is steady in blanking stops
your input registers toggling there. Release 1.0 leaves them unspecified in
those cycles.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous inputs. Each passes a two-stage
synchronizer in its own domain, so assertion and release both need the
clock running. Hold each reset low for at least 16 ``clk`` cycles
(``rst_n``) or 8 ``axi_clk`` cycles (``axi_rst_n``) with both clocks running.
The resets may be applied alone or together.

No ready of a domain is 1 in the cycle before its first edge in reset, so
the map source and the control master may keep their valids up through a
reset, and a map beat then waits for the reset to end. A control master
that is not reset with ``axi_rst_n`` must drop a write of which only AW or
only W was taken before the reset, because the block drops it and would
pair the other half with the next write. Each ready comes from its
register through a gate with the synchronized reset, so it can pulse
within the cycle in which the synchronizer output rises. Sample it at the
clock edge only, as the interface's handshakes do.

Port timing
-----------

Port budgets count from the mean arrival of the port's clock at the block's
registers, as the implementation plan derives. The latency of the clock
trees is in the timing views. Every input is captured in a register near its
pin and every output leaves from a register, so the block adds no
combinational path between ports. The four readys (``map_ready``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``) pass a gate after
their register that holds them at 0 while their domain's reset
synchronizer output is high, so their output paths also start at the
synchronizer's output stage, within the same budget.

The budgets outside the block are the same in ps in every release: 425 ps
on the pixel inputs, 375 ps on the pixel outputs, 470 ps on the map stream
and 940 ps on AXI4-Lite. Your side of each port keeps the time that it had
with release 1.1, and the faster clock shortens only the time inside the
block.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V typical. Up to release
3.1 the grid is fed from the processor's bumps on M9, which the plan
assumes at a pitch of 60 um in both directions for each rail, each bump a
16 um pad over the M9 straps. Measured from the block's lower left corner,
the VDD bumps are at x = 8.7 + 60 i, y = 11.85 + 60 j and the VSS bumps at
x = 38.7 + 60 i, y = 11.85 + 60 j, so each rail has three columns and two
rows over the block. The drop analysis feeds each rail at its own M9 straps
under each pad, at points 4 um apart along each strap within 8 um of the
bump's center (90 points for each rail). Place the block so that the
processor's bumps fall there. The static drop limit of 3% is the block's
own share, measured from those pads. A different bump pattern needs the
drop analysis to be run again, and the drop of the top level's own grid
adds to it. Releases 4.0 and 4.1 are fed from five bumps a rail on a
pattern derived from the outline, at 75 points a rail (section Supply
pattern).

The specification states a power for each memory, which scales with the
clock. At 1.25 GHz it is 3.53 mW for each 256x64 bank, 2.36 mW for each
256x32 bank and 1.18 mW for each 32x46 table, 20.0 mW for the nine (3.0,
2.0 and 1.0 mW at 1.0625 GHz). The kit's memory views used here carry
clock-pin power of their own, and sign-off adds the stated figures on top.

Release 3.0 clocks each memory only in the cycles in which it is read or
written, so the kit's views, which charge every clock edge, follow the
accesses, while the sign-off still adds each memory's stated figure whatever
the memory does. In run 040 the power and drop analysis count the block at
50.58 mW at TT on the workload, the memories at 33.33 mW of it (13.29 mW
from the kit's views and 20.04 mW stated), which gives 2.10% (14.7 mV) of
drop on the worse rail. Both memory figures are estimates, and counting
them together is on the safe side, so keep that figure for the grid and
the drop.

For your power budget, count each memory once. ``make memory-power``
reads a whole sign-off run and gives the block's power that way in two
forms, with the memories at their kit views, which follow the clock, and
at their stated figures scaled by each memory's share of clocked cycles on
the workload: 30.54 mW and 26.05 mW for release 3.0 (run 040). On the
workload each map bank is clocked in 0.45% of the cycles, the curve banks
in 71.84% and the PQ tables in 71.32% (runs 036 and 040). The workload's lines are
160 pixels wide, and a map bank is clocked about once a line there. Wider
lines add a read of each map bank every 512 pixels, while the curve banks
and PQ tables are clocked for every pixel, so the figure depends on the
share of cycles that carry a pixel more than on the picture. In vertical
blanking no memory is clocked except by a beat or a table access. In scan
shift every memory is clocked.

Release 3.1 clocks its memories in the same cycles as release 3.0. In run
045 the power and drop analysis count it at 51.06 mW at TT on the
workload, the memories at 33.33 mW and the clock tree at 3.41 mW of it
(release 3.0: 2.88 mW), with 2.10% (14.7 mV) of drop on VDD and 1.57% on
VSS.

Release 4.0 clocks its memories in the same cycles. In run 050 the power
and drop analysis count it at 51.10 mW at TT on the workload, the memories
at 33.34 mW (13.30 mW from the kit's views and 20.04 mW stated) and the
clock tree at 3.42 mW of it, with 2.50% (17.5 mV) of drop on VDD and
1.04% (7.27 mV) on VSS from the feed points of section Supply pattern.
Release 4.1 does too, and run 053 counts 51.11 mW, the memories at
33.34 mW and the clock tree at 3.34 mW of it, with 2.50% (17.5 mV) of drop
on VDD and 1.04% (7.26 mV) on VSS.
Counted once, the memories make the block 31.06 mW at their kit views and
26.56 mW at their stated figures scaled by their share of clocked cycles
(``make memory-power``, run 050).

Releases 2.1 and 2.2 clock every memory in every cycle. In run 024 the
power and drop analysis count their memories at 51.5 mW and the block at
68.9 mW at TT on the workload (68.7 mW in release 2.0, run 021), which
gives 2.62% (18.3 mV) of drop on VDD, the worse rail, and release 2.2 the
same (run 030). The nine memories' kit views carry 31.47 mW and their
stated figures add 20.04 mW, and the standard cells draw 17.36 mW, 2.98 mW
of it in the clock tree. Counted once, at its stated figure, each memory
makes the block 68.87 - 31.47 = 37.40 mW at TT on the workload, or
48.83 mW with the kit's views alone (run 036). Release
2.0 drew 37.24 mW counted the same way (run 021). Most of
the 0.16 mW more is the 84 spare flops, which are clocked in every cycle,
and the leaves that carry them.

Releases 1.0 and 1.1 count the memories at 43.9 mW (26.9 mW of clock-pin
power and 17.0 mW stated) and the block at 57.6 mW, with 2.22% of drop on
VDD and 1.66% on VSS (runs 011 and 014).

Scan
----

Nine chains are stitched in the layout. ``scan_en`` is 1 while a pattern
shifts and 0 for capture, with both clocks at 5 ns, and the shift mode's
constraints time its switching against the 470 ps budget of the scan
ports. Each ASAP7 scan flop drives its next stage
from QN, so a chain with an odd number of flops delivers its pattern
inverted at ``scan_out``. ``make scan-shift`` shifts a pattern through
every chain of the final netlist and prints the same table. The chains are
alike in releases 1.0 to 2.1. In release 2.2 chains 4 and 6 take one spare
flop each (``spare_g079_flop_0`` after ``u_core_ctrl.shadow_height[7]``,
``spare_g008_flop_0`` after ``u_curve.ram_wdata[63]``), grow to 564 flops
and deliver their pattern true, as the release 2.2 hand-off's chain list
gives them.

Release 3.0's chains are stitched anew on its own placement, by the same
rule, so their lengths and the order of their flops change. MAP_STALE's
two registers are ordinary scan flops there, and every spare flop stays
out of the chains. The chains hold 4,785 flops, and ``make scan-shift``
passed through all nine on the layouts of runs 037 and 040, whose
placement and chains are the same. The hand-off's
``margay_pqe_scan_chains.txt`` gives every chain's order.

Release 3.1's chains are stitched by the same rule on its own placement,
after the spare groups are placed, and hold the same 4,785 flops with no
spare flop among them (run 043). The table below gives release 3.0's
chains, and release 3.1's hand-off chain list gives its own.

Release 4.0's chains are stitched by the same rule on its own placement
and hold the same 4,785 flops, eight chains on ``clk`` of 564 or 565 flops
and one on ``axi_clk`` of 271. ``make scan-shift``, which also requires
every spare flop to stay out of the chains, passed through all nine (run
049). Release 4.1's chains are stitched anew on its own placement by the
same rule, with the same flops and lengths, and ``make scan-shift`` passed
through all nine (run 053). Each release's hand-off chain list gives the
order and the length of each chain.

.. list-table:: Scan chains of the final netlist: release 3.0 (runs 037 and 040), releases 2.0 and 2.1 (run 021), release 2.2 in brackets
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, 3.0
     - ``scan_out`` against ``scan_in``, 3.0
     - Flops, 2.0 to 2.2
     - ``scan_out`` against ``scan_in``, 2.0 to 2.2
   * - 0
     - ``clk``
     - 564
     - true
     - 563
     - inverted
   * - 1
     - ``clk``
     - 564
     - true
     - 564
     - true
   * - 2
     - ``clk``
     - 564
     - true
     - 563
     - inverted
   * - 3
     - ``clk``
     - 565
     - inverted
     - 564
     - true
   * - 4
     - ``clk``
     - 564
     - true
     - 563 (564)
     - inverted (true)
   * - 5
     - ``clk``
     - 564
     - true
     - 564
     - true
   * - 6
     - ``clk``
     - 564
     - true
     - 563 (564)
     - inverted (true)
   * - 7
     - ``clk``
     - 565
     - inverted
     - 564
     - true
   * - 8
     - ``axi_clk``
     - 271
     - inverted
     - 271
     - inverted

Spare cells
-----------

Release 4.0 holds 60 groups of the same cells, on a grid of its own
outline. ``scripts/spare_grid.py`` derives the grid from the global
placement (``make spare-grid``): 13 columns and 7 rows at 11.84 by
10.99 um, places clear of the memories and their halos by 2 um, and a
column down the curve channel at x = 106.1 um, where no grid column fits.
Every free point of the core lies within 9.76 um of a group's middle.
``flow/spare_places.txt`` commits each group's place and clock domain.
Groups 48, 53 and 58, in the curve channel nearest the AXI flops, are on
``axi_clk``, in proportion to that clock's 273 of the 4,789 flops, and the
other 57 on ``clk``. As in release 3.1 the groups go into the layout right
after global placement, and each flop is an ordinary sink of an ungated
leaf of its domain, 60 flops on 26 leaves, each within 0.92 um of its
group (run 049). A fix planned on release 3.1's spare map does not carry
over to release 4.0. Plan it on the own list of the release that you
place, ``margay_pqe_spares.csv`` of its hand-off, which has the columns
given below. Release 4.1's groups stand at release 4.0's places with the
same domains, but its cells are placed anew.

Release 3.1 holds 84 groups of spare cells for a later fix in metal and
vias alone, as releases 2.1 and 3.0 do, at release 2.1's places. The
groups go into the layout right after global placement, each at its place
with its clock domain committed beside it (82 on ``clk``, groups 70 and 80
on ``axi_clk``). None moved, and every group's middle lies within 0.93 um
of its place (run 043), so a fix planned on release 2.1's spare map finds
every group where that map has it. In release 3.0 the groups went in after
routing, and 9 of the 84 moved to the nearest free place (run 036). None
is used, because MAP_STALE is made of ordinary cells from release 3.0 on.
``make handoff`` lists every spare in
``build/handoff/margay_pqe_spares.csv``, one row per cell: group, kind,
instance, cell, clock domain, placement point and orientation as the DEF
gives them, the group's tie cells, and for a flop its clock net, the leaf
that the clock tree gave it. Each group holds these cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
     - Delay at SS, FF (ps)
   * - Inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 16.4, 9.4
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 34.8, 19.0
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 28.8, 16.3
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 26.7, 14.5
   * - AND2
     - ``AND2x2_ASAP7_75t_R``
     - 1
     - 36.8, 20.7
   * - OR2
     - ``OR2x2_ASAP7_75t_R``
     - 1
     - 41.4, 21.7
   * - AOI22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 30.4, 16.9
   * - OAI22
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 30.3, 17.0
   * - XOR2
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 32.4, 18.7
   * - Flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 83.3, 38.6 (clock to QN)
   * - Tie cells
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     -

The delays are the slowest arc of each cell from a 20 ps input slew into
2 fF, from the kit's tables (``make spare-timing``,
``reports/spare_timing.txt`` in the hand-off). Every input of a spare is on
its own group's TIEHI or TIELO cell and every output is open, so a fix
takes an input off its tie net and wires it, and wires the output. The XOR2
is LVT and the rest RVT, and a fix must keep each spare's cell, since a
swap changes the base layers.

In release 4.1 every function cell lies within 15.04 um of a spare of each
gate kind (run 053), in release 4.0 within 15.20 um (run 049), in release 3.1 within 16.39 um (run 045), and in
releases 2.1 and 3.0 within 16.2 um and 16.0 um (runs 024 and 040). A
detour of about 16 um costs a path 69 to 91 ps at SS, so the tightest
control paths, the register writes from ``axi_clk`` to ``clk`` with 47 ps
of slack, can take only an inverter within 8.8 um or a NAND2 within 6.7 um
of the net that the fix cuts (Margay-PQE implementation plan, section Spare
cells).

Each group's flop sits in the row next to its gates and is an ordinary
sink of an ungated leaf of its domain, built and balanced by the clock tree
with the registers (84 flops on 35 leaves, run 045), so a fix that uses it
needs no new clock branch. Five of those leaves hold only spare flops, and
a sixth only spare flops and the first stage of the core reset
synchronizer. The flop's D, SE and SI are tied low, and it is in no scan
chain: a fix that uses one leaves it outside the chains, or changes the
chain order that the scan notes give, as release 2.2 does. Release 2.2
spends 13 spares of groups 8, 50, 70, 79 and 82 (two flops, eleven gates);
its spare list names each one's use in the column ``used``, and the other
1,079 spare gates and flops stay tied as release 2.1 left them.

Every function cell lies within 13.28 um of a spare flop in releases 4.0
and 4.1 (runs 049 and 053) and within 14.53 um in release 3.1 (run 045). In releases 2.1 and
3.0 the flops were hung on existing leaves after the tree was built, beside
one of the leaf's registers, and only on the leaves that had room for them
within the clock figures of their time, so every function cell lay within
58.3 um (release 2.1) and 43.9 um (release 3.0, run 040) of a spare flop.
The spare cells of release 2.1 add 0.27 uW of leakage at TT.

Firmware
--------

Load the curve and PQ tables and send the map only in vertical blanking,
which must last at least 16,384 ``clk`` cycles. Write FRAME_WIDTH and
FRAME_HEIGHT for the next frame before the first beat of its map.
Settings written during a frame take effect at the next start of frame.
