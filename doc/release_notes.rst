Margay-PQE release notes
========================

Release 4.1
-----------

Release 4.1 mends two faults of release 4.0 (commit 3b37d0f) and drops into
its place. Its outline, signal pins, M9 supply pins, ports, function,
clocks, port budgets, latency of 29 cycles and targets are release 4.0's.
The whole sign-off run 053 with ``--record`` on the layout of commit
b07044a gave SIGNOFF PASS with 30 checks. The ``frozen`` check passed with
5 of 5 items against release 4.0's final DEF, all 9 goals were met and all
30 planted faults were caught.

Readys at reset
~~~~~~~~~~~~~~~

In release 4.0 ``map_ready`` and the AXI ``awready``, ``wready`` and
``arready`` could be 1 in the cycle before the first edge in reset of their
domain, because their registers were cleared at that edge like the rest of
the domain. A beat or request then completed its handshake at an edge whose
logic ignored it: a map was written one beat out of place, and an AXI
master waited for a response that never came. In release 4.1 each ready
leaves its register through a gate with the domain's synchronized reset,
so it is 0 in every cycle in which the synchronizer output is high. The
synchronizer and the reset timing are unchanged. In a simulation of both
RTLs side by side, made for the review of the change, every ready rose in
the same cycle after a reset as in release 4.0. The locked bench checks both
rules, and its run ``resets`` failed on release 4.0's RTL (run 052) and
passes on release 4.1's RTL and netlists (run 053). The four readys are the
only outputs that do not leave straight from a register. Their output paths
also start at the synchronizer's output stage and have +97.2 ps
(``map_ready``) and at least +411 ps (AXI) of setup at SS on the hand-off
netlist and parasitics.

The review of the change found that an AXI reset also drops a write of
which only AW or only W was taken, and that the block pairs the other half,
if the master offers it after the reset, with the next write. This is
release 4.0's behaviour too. The interface and the integration notes state
it and the duty of a master that is not reset with ``axi_rst_n``.

scan_en in sign-off
~~~~~~~~~~~~~~~~~~~

Release 4.0's sign-off held ``scan_en`` at 0 in the functional mode and at 1
in the shift mode by case analysis, so no mode timed its paths into the SE
pins of the 4,785 scan flops or into the clock gates' test enables. Release
4.1's shift mode leaves it free, so the sign-off times its switching at the
5 ns shift clock against its 470 ps budget, with the shift and capture
paths. The worst of those paths have +3,072 ps of setup at SS and +31.2 ps
of hold at FF on the hand-off netlist and parasitics (run 053), and the
hand-off's shift-mode reports list them. The shift mode's constraints in
the hand-off views leave ``scan_en`` free as well.

Synthesis
~~~~~~~~~

With the gate after ``map_ready``, the synthesis estimate, which counted
the port budgets from the clock's source rather than from the mean register
arrival, took that output path as missed by 24 ps and built a slower
datapath. Its layout passed the whole sign-off but leaked 82.0 uW after the
recovery, with 6,527 SLVT cells (run 053, first layout). The synthesis
script now gives the clocks the layout's mean register arrival at SS, so the
port paths are judged as after the tree, and the final layout leaks 72.2 uW
with 5,558 SLVT cells, as release 4.0 does.

.. list-table:: Release 4.1 against release 4.0
   :header-rows: 1

   * - Figure
     - Release 4.1 (run 053)
     - Release 4.0 (run 050)
   * - Setup at SS, ``func`` and ``shift``
     - +21.9, +240.3 ps
     - +20.5, +242.8 ps
   * - Hold at SS, TT, FF
     - +17.5, +10.4, +5.4 ps
     - +20.3, +11.2, +7.2 ps
   * - Clock skew and port skew
     - 13.05 and 6.82 ps
     - 12.08 and 6.39 ps
   * - Mean ``clk`` arrival at SS, tree levels
     - 208.71 ps, 7
     - 237.41 ps, 8
   * - ``power_mw`` at TT on the workload
     - 51.11 mW
     - 51.10 mW
   * - IR drop, VDD and VSS
     - 2.50% and 1.04%
     - 2.50% and 1.04%
   * - SLVT and RVT share, cell leakage after the recovery
     - 16.02%, 38.64%, 72.2 uW
     - 15.92%, 38.62%, 72.0 uW
   * - Placed cells
     - 35,601
     - 35,591
   * - Memories ahead of their drivers' mean at SS
     - 9.5 to 23.4 ps
     - 20.4 to 30.3 ps

Views
~~~~~

``make handoff`` writes the same views as release 4.0 into
``build/handoff/``, by the same scripts, with the shift-mode reports of the
paths from ``scan_en`` added. The abstract and the spare groups' places are
release 4.0's, and ``make handoff-check`` passed on release 4.1's views
(run 053). ``make release-4.0-layout`` rebuilds release 4.0's final DEF from
its commit and checks its SHA-256 (9871176a), for the ``frozen`` check.

Known limits
~~~~~~~~~~~~

- The starting utilization is 65.0% against requirement 9's 53%, by the
  smaller outline, as in release 4.0.
- The clock skew of 13.05 ps is 0.9 ps under its goal, and the hold slack
  at FF is 5.4 ps. The tree was built anew for the new netlist, and the
  causes of the change from release 4.0 were not split up.
- No committed test offers the other half of a write that an AXI reset
  dropped (design review, finding V1).
- The limits of release 4.0 carry over: the sign-off counts the memories'
  power twice, no spare grid meets the plan's reach for the tightest
  control paths, the DRC deck samples windows of the die, the memories have
  no layout in the GDS, the ``rtl`` check covers part of its compare points
  by random cycles, the memories lead their drivers' mean at SS, and the
  curve banks and PQ tables do not reuse a held word.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it did
   * - 052
     - rebuilt release 3.1's and release 4.0's final DEFs from their
       commits, ran the locked bench on release 4.0's RTL (``resets``
       fails), and timed the new shift mode on release 3.1's layout
   * - 053
     - two layouts of release 4.1, the first with the old synthesis
       estimate, the whole sign-off with ``--record`` on each, and the own
       checks on the second, which is release 4.1's
   * - 054
     - the release run with ``--release``, the rebuild from a clean clone
       and CI

Release 4.0
-----------

Release 4.0 is an area derivative of release 3.1 (commit 4dc377c). It has
release 3.1's RTL, function, locked bench, clocks, uncertainty, port
budgets, latency of 29 cycles and targets, in a 2:1 outline of
153.90 x 76.95 um, 285 rows of 2,850 sites and 11,842.6 um2, 15% smaller
than release 3.1's 167.40 x 83.70 um. That outline is the largest on whole
rows and sites within the specification's outline goal of 11,910 um2,
which the locked limits now hold. Firmware sees release 3.1, and so
release 2.2. Release 4.0 is not a drop-in for release 3.1. Its abstract,
its pin places and its supply pattern are new, while every signal pin
keeps its edge, its layer and its order along the edge. The integration
notes say what the top level must take in again. The whole sign-off run
050 with ``--record`` on the layout of commit e69f897 gave SIGNOFF PASS
with 30 checks. The ``frozen`` check passed with 2 of 2 items against
release 3.1's final DEF, all 9 goals were met (11,843 um2 of die area
against 11,910 um2) and all 30 planted faults were caught.

Floorplan
~~~~~~~~~

The nine memories stand in one row on the north edge, flush with it
(y = 34.94 um, on the M4 pitch), in data-flow order from west to east: the
four map banks in pairs, the two curve banks, and the three PQ tables
stacked against the odd curve bank's back with their pins east. At release
3.1's rules the row sums to 158.96 um (a 16 um west margin, 72.96 um of
memories, three 18 um pin channels and 16 um east of the PQ tables) against
153.90 um. The 5.06 um comes from the two map channels, which narrow from
18 to 15.47 um, 2.53 um each. A map channel serves about 150 pins, which
need about 9.2 um of M5 tracks, and the curve channel 278, at a mouth that
was expected to be the busiest, so the curve channel keeps 18 um. Moving
the PQ tables to the east edge would lengthen the row by 2 um and cover the
M4 pixel-out pins, so they stay where they are. Below the memories and
their 2 um halos the band for the datapath holds 122 rows (32.94 um), where
release 3.1 has 146.

Three floorplans were taken through synthesis, detailed placement, the
global route of ``make pictures``, the congestion map and a static IR
estimate (run 048). Trial A is the floorplan above with the first pin
generator, trial B moves 2 um from the west margin to the curve channel,
and trial C is A with the pins kept clear of the supply at the edges.
Trial A's full layout left 123 router violations, all at edge pins: with
285 rows the top rail is VDD and VDD's M5 straps reach the north edge, and
the first M5 strap near the west edge is VSS with via stacks to every VSS
rail. C routed with none and was chosen. B gave more busy tiles and less
slack than A and C. The congestion map now takes a memory's blocked M2 to
M4 tracks off a tile by the area that the memory covers. The plan
forecast 80 to 150 tiles over 60% of their tracks and the busiest near
90%, which the trials stayed well under:

.. list-table:: Floorplan trials at placement (run 048)
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 043's placement)
     - A
     - B
     - C (chosen)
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
   * - Tiles over 60% of their tracks, busiest tile
     - 20, 72%
     - 32, 77%
     - 35, 84%
     - 28, 86%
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

C's busiest tiles lie at the channel mouths along the memories' lower
edge, one tile at 86% at x = 61.6 um beside the second map channel and
79% at the curve channel. The floorplan check holds the outline to
exactly 153.900 x 76.950 um and bounds the start at 65.5% and the
placement at 67.2%, C's figures plus 0.6 points for a netlist that gains a
few dozen cells.

Pins, supply and spares
~~~~~~~~~~~~~~~~~~~~~~~

``flow/pin_places.py`` writes ``flow/pins.tcl`` from release 3.1's final
DEF and the new power grid (``make pin-places``). Each of the 306 signal
pins keeps its release 3.1 edge and layer (183 north and 21 south on M5, 63
west and 39 east on M4) and its place in the order along the edge. North
pins stay in their free stretch between memories, at the same share of it,
and the nine AXI pins that release 3.1 had over the even curve bank move to
the curve channel. The other edges are scaled. Pins keep 2 um from a
memory's side and two tracks apart. They stand 0.1 um clear of supply
straps on their layer that reach within 0.5 um of the edge and 0.08 um
clear of supply vias within 1 um of it, which moved 159 pins by at most
3.4 um against trial A. ``pix_in_valid``, ``pix_in_eol`` and ``pix_in_sof``
follow the top ``pix_in_data`` pin within 0.58 um. ``scripts/pin_table.py``
writes the integration notes' pin table, ``doc/pins.rst``, from the final
DEF (``make pin-table``).

``flow/pdn.tcl`` is unchanged and lays out release 3.1's grid over the new
outline, with 26 VDD and 25 VSS straps on M9 (run 049).
``flow/feed_points.tcl`` derives the bumps from the outline: a column
every 30 um with the rails in turn, a row every 60 um starting with the
other rail, five columns and two rows centred, then shifted east by
0.75 um, the least step that puts three straps of its own rail under every
16 um pad. Each rail has five bumps, one or more in every quarter of the
block, and 75 feed points in ``flow/power_sources.toml``. A first centred
pattern without that shift covered only two VDD straps a pad and read
2.86% on VDD. ``flow/ir_trial.tcl`` (``make ir-trial``) solves both rails
on a placed database with a sign-off run's instance powers and the stated
memory power. It reads 2.16% and 1.66% on release 3.1's placement, whose
sign-off read 2.10%, and 2.57% and 1.35% on release 4.0's, with the worst
VDD point at the PQ tables, 30 um from the nearest VDD bump of the north
row (run 048).

``scripts/spare_grid.py`` writes ``flow/spare_places.txt`` from the global
placement (``make spare-grid``): 60 groups on a 13 by 7 grid of 11.84 by
10.99 um, clear of the memories and their halos by 2 um, and a column down
the curve channel at x = 106.1 um, with every free point of the core
within 9.76 um of a group's middle (the script's bound is 14 um). The
AXI clock has 273 of the 4,789 flops and gets 3 groups in proportion
(48, 53 and 58, in the curve channel nearest the AXI flops), and ``clk``
the other 57. The groups are built into the tree as in release 3.1, 60
flops on 26 ungated leaves (run 049).

Clock tree, routing and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's stages and settings are release 3.1's (run 049). The ``clk``
tree came out one level deeper, and its mean register arrival at SS rose
by about 21 ps on the flow's extraction. The memory branch came out
36.6 ps ahead of the earliest driving register at FF, so the delay loop
kept two BUFx4 at its root and stopped with the latest memory 5.8 ps
ahead, against a margin of 5 ps. The memories' input hold before repair
fell to -21.9 ps (release 3.1: -14.2 ps). Routing closed with no violation.
The Vt recovery took setup at SS from +31.2 to +15.3 ps, its floor being
15 ps, and the ECO stage found nothing to repair.

.. list-table:: Figures of release 4.0 (run 050 unless given) against release 3.1 (run 045 unless given)
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 3.1
   * - Outline
     - 153.90 x 76.95 um, 11,842.6 um2, 285 rows
     - 167.40 x 83.70 um, 14,011.4 um2, 310 rows
   * - Setup at SS, ``func`` and ``shift``
     - +20.5, +242.8 ps
     - +20.9, +244.5 ps
   * - Hold at SS, TT and FF
     - +20.3, +11.2, +7.2 ps
     - +20.4, +11.8, +6.4 ps
   * - Latency, throughput on the workload
     - 29 cycles, 1,247.7 Mpix/s
     - 29 cycles, 1,247.7 Mpix/s
   * - Mean register arrival of ``clk`` and ``axi_clk`` at SS
     - 237.41, 248.75 ps
     - 216.73, 224.53 ps
   * - Clock skew, port skew (goals: at most 13.95, 8.96 ps)
     - 12.08, 6.39 ps
     - 11.57, 5.77 ps
   * - Mean, spread and port skew of ``clk`` at SS on the flow's
       extraction
     - 239.14, 10.12, 5.79 ps (run 049)
     - 217.97, 10.39, 5.16 ps
   * - ``clk`` tree: sinks, buffers, levels
     - 4,573, 347, 8 (run 049)
     - 4,598, 354, 7
   * - ``axi_clk`` tree: sinks, buffers, levels
     - 276, 64, 9 (run 049)
     - 275, 59, 8
   * - Memory branch
     - 7 buffers and 2 delay buffers (run 049)
     - 8 buffers
   * - Memory clock pins against their earliest driving register at FF
     - 5.8 to 15.2 ps ahead on the flow's extraction (run 049), 6.6 to
       17.6 ps ahead on the sign-off's parasitics
     - 11.6 to 19.7 ps ahead, on the sign-off's parasitics
   * - Power at TT on the workload, as the sign-off counts it (estimate)
     - 51.10 mW, the memories 33.34 mW of it (limit 57.0 mW)
     - 51.06 mW, the memories 33.33 mW of it
   * - Static IR drop on VDD and VSS (estimate)
     - 2.50% (17.5 mV), 1.04%
     - 2.10% (14.7 mV), 1.57%
   * - Utilization at the start, placed, after routing as the router
       reports it
     - 64.9%, 66.6% (run 048), 70% (run 049)
     - 55.0%, 57% (run 043), 59%
   * - Cells placed
     - 35,591 (34,691 and 900 spares) (run 049)
     - 35,491 (34,231 and 1,260 spares)
   * - Hold buffers
     - 3,215 (run 049)
     - 2,697
   * - Signal wire, vias
     - 175,475 um, 326,768 (run 049)
     - 172,096 um, 323,949
   * - SLVT and RVT share of the function's cells
     - 15.92%, 38.62% (run 049)
     - 16.71%, 38.23%
   * - TT leakage of the cells before and after the recovery
     - 133.4, 72.0 uW (ceiling 83.8 uW) (run 049)
     - 117.7, 71.4 uW
   * - Scan flops
     - 4,785 in 9 chains (run 049)
     - 4,785 in 9 chains
   * - Spare groups, largest distance to a spare gate and a spare flop
     - 60, 15.20 um, 13.28 um (run 049)
     - 84, 16.39 um, 14.53 um
   * - Coverage of lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``rtl`` compare points on random cycles
     - 695 of 14,941
     - 696 of 14,941
   * - Own checks planted with faults
     - 30 of 30 caught
     - 28 of 28 caught (run 046)

Tools
~~~~~

Release 4.0 adds these targets. Each generator's output is committed with
it and says so.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make pin-places``
     - ``flow/pin_places.py`` writes ``flow/pins.tcl`` from release 3.1's
       final DEF and the floorplan's power grid
   * - ``make pin-table``
     - ``scripts/pin_table.py`` writes ``doc/pins.rst`` from the final DEF
   * - ``make spare-grid``
     - ``scripts/spare_grid.py`` writes ``flow/spare_places.txt`` from the
       global placement
   * - ``make ir-trial``
     - ``flow/ir_trial.tcl`` estimates the static IR drop of a placed
       database on the committed feed points
   * - ``make release-3.1``
     - rebuilds release 3.1 from commit 4dc377c against its own lock and
       compares its final DEF with the recorded one (SHA-256 94ee1259).
       ``make release-3.1-layout`` builds that layout alone, for the
       ``frozen`` check and the pin generator.

``flow/feed_points.tcl`` writes ``flow/power_sources.toml`` from the power
grid (``make feed-points``).

Views
~~~~~

``make handoff`` writes the same views as release 3.1 into
``build/handoff/``, by the same scripts, from the flow's final layout. The
abstract has the new outline, pins and M9 straps, the spare list holds 60
groups, and the integration notes carry the pin table. The sign-off's
``frozen`` check compares the layout with release 3.1's final DEF, which
``make`` rebuilds from commit 4dc377c and checks by SHA-256 first, and
keeps only the ports and the pin order, because the pin shapes, the
outline and M9 change by design. In run 050 the ``frozen`` check passed
with no change to the ports or the pin order, and ``make handoff-check``
passed on release 4.0's views, each timing view within 2.0 ps of the
netlist timed flat on the hand-off parasitics.

Missed by design
~~~~~~~~~~~~~~~~

Requirement 9's starting utilization of 53%, which set the outline of
releases 1.0 to 3.1, stays a target, and release 4.0 misses it. The
outline gives release 3.1's cells, taps and memories (7,682 um2) 64.9% at
the start, 11.9 points over the target (run 048). The floorplan check
reports the figure against 53%, and ``signoff/pending`` lists it under
``floorplan:start_utilization``.

Known limits
~~~~~~~~~~~~

- The ``clk`` tree is one level deeper than release 3.1's and reaches the
  registers about 21 ps later at SS on the flow's extraction (run 049)
  and 20.7 ps later on the sign-off's parasitics (run 050), so
  the top level must balance its clocks again, as it must anyway for the
  new abstract.
- The tree and routing stages put in 3,215 hold buffers against release
  3.1's 2,697, and the cells leak 133.4 uW before the recovery against
  117.7 uW (run 049). How many of the added buffers serve the memory
  inputs was not counted, and the causes of the higher leakage were not
  split up. After the recovery the cells leak 72.0 uW, under the ceiling.
- The memories still lead the mean of the registers that drive them, by
  20.1 to 29.7 ps at SS on the flow's extraction (run 049) and 20.4 to
  30.3 ps on the sign-off's parasitics (run 050), and are not centred on
  them.
- The floorplan trials varied the channel widths only. None changed the
  memories' order or put memories on the south edge.
- The limits of release 3.1 carry over: the sign-off counts the memories'
  power twice, no spare grid meets the plan's reach for the tightest
  control paths, the DRC deck samples windows of the die, the memories have
  no layout in the GDS, the ``rtl`` check covers part of its compare
  points by random cycles rather than by proof, and the curve banks and PQ
  tables do not reuse a held word.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it did
   * - 047
     - rebuilt release 3.1 from commit 4dc377c (``make release-3.1``),
       its final DEF bit for bit, with SIGNOFF PASS against its own lock
   * - 048
     - floorplan trials A, B and C through placement, C chosen
   * - 049
     - clock tree, routing, Vt recovery and ECO on trial C, and the own
       checks on the final layout
   * - 050
     - the whole sign-off with ``--record`` on release 4.0's layout
   * - 051
     - the release run with ``--release`` on commit 3b37d0f (SIGNOFF PASS,
       31 checks, record repeated), the rebuild from a clean clone (release
       3.1's and release 4.0's final DEFs bit for bit, every own check
       passing, 52 min) and CI (8 of 8 in 7 min 46 s)

Release 3.1
-----------

Release 3.1 is a layout revision of release 3.0 (commit f631fb5), with
release 3.0's RTL, function, bench, ports, pins, pin order, outline, M9
supply pins and latency of 29 cycles. Firmware sees release 3.0, and so
release 2.2. The layout is new in every mask and differs from release
3.0's in two ways: the spare cells go in before the clock tree, and the
memories' clock gates are fed from a branch of the tree of their own. Its
clock tree is as tight as release 2.2's again, which the sign-off
configuration now demands with release 2.2's clock skew and port skew as
goals. The whole sign-off run 045 with ``--record`` on the layout of
commit 0295867 gave SIGNOFF PASS with 30 checks, every goal met and all 27
planted faults caught. The 28th, the memory arrival check's, was added
after the run began.

The 84 spare groups go into the layout right after global placement, at
release 2.1's places, with each group's clock domain committed beside its
place in ``flow/spare_places.txt`` (82 on ``clk``, groups 70 and 80 on
``axi_clk``), because a domain can no longer be chosen from a finished
placement. Gates and tie cells are fixed and dont_touch at once. Each
group's flop is fixed in the row next to its gates and clocked from its
domain's port, so the tree builder makes it an ordinary sink of an ungated
leaf and balances it with the registers (84 flops on 35 leaves). The scan
stitch leaves the spare flops out by name, and every spare is dont_touch
once the tree stands. No group moved from its place, and every group's
middle lies within 0.93 um of it (run 043). Release 3.0's post-route spare
stage and its leaf-room rules are gone, so the final layout is the flow's
own.

Each memory's clock gate is fed from a branch of the ``clk`` tree that
starts at a buffer beside the register tree's root buffer, on the port's
net. The tree builder builds that branch as a tree of its own to the nine
gates, its buffers are sized to BUFx12f, and a BUFx12f behind each gate
drives its memory. No tree net of the registers runs out to a memory any
more, and the register tree is built with a skew bound of 15 ps (release
3.0: 30 ps). Of four attempts this is the one taken (run 044). With the
gates left on ``clk`` for the builder to balance, the register tree was as
tight, but all nine memories (seven with the 15 ps bound) came after their
earliest driving register at FF. The memories now arrive 11.6 to 19.7 ps
ahead of their earliest driving register at FF and 31.9 to 36.6 ps ahead of
their drivers' mean at SS, with at most 27.8 ps of slew (run 045).

The sign-off compares the layout with release 3.0's final DEF, which
``make`` rebuilds from commit f631fb5 and checks by SHA-256 first, and
requires the ports, pins, pin order, outline and M9 layer unchanged, and
found them so (run 045). ``make release-3.0`` rebuilt release 3.0 from its
commit against its own lock, with its final DEF and netlist bit for bit
(5872c5d0, bd050f48), and its sign-off and every own check passed (run
042).

Release 3.1 changes the GDS, the netlist, the SPEF, the timing views, the
clock arrival at the registers, the places of the spare flops and the
clock tree power. The abstract's outline, pins and supply pins, the scan
ports and the 5 ns shift clock, the latency of 29 cycles, the 800 ps grade
and the port budgets are release 3.0's. The integration notes say what the
top level must take in again.

.. list-table:: Figures of release 3.1 (run 045 unless given) against release 3.0 (run 040 unless given)
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.0
   * - Setup at SS, ``func`` and ``shift``
     - +20.9, +244.5 ps
     - +20.2, +242.6 ps
   * - Hold at SS, TT and FF
     - +20.4, +11.8, +6.4 ps
     - +20.3, +12.1, +7.6 ps
   * - Latency, throughput on the workload
     - 29 cycles, 1,247.7 Mpix/s
     - 29 cycles, 1,247.7 Mpix/s
   * - Mean register arrival of ``clk`` and ``axi_clk`` at SS
     - 216.73, 224.53 ps
     - 193.92, 196.67 ps
   * - Clock skew, port skew (goals: at most 13.95, 8.96 ps)
     - 11.57, 5.77 ps
     - 25.77, 16.08 ps
   * - Spread and port skew of ``clk`` at SS and FF on the flow's
       extraction
     - 10.39, 11.35 ps; 5.16, 5.39 ps
     - 28.2, 19.0 ps; 13.5, 12.8 ps (run 039)
   * - Memory clock pins against their earliest driving register at FF
     - 11.6 to 19.7 ps ahead, on the sign-off's parasitics
     - ``u_pq_b`` 1.18 ps after, on the sign-off's parasitics
   * - Power at TT on the workload, as the sign-off counts it (estimate)
     - 51.06 mW (limit 57.0 mW), the memories 33.33 mW of it
     - 50.58 mW, the memories 33.33 mW of it
   * - Clock tree, registers and logic at TT on the workload (estimate)
     - 3.41, 7.60, 6.71 mW
     - 2.88, 7.63, 6.75 mW
   * - Static IR drop on VDD and VSS (estimate)
     - 2.10% (14.7 mV), 1.57%
     - 2.10% (14.7 mV) on the worse rail
   * - Cells placed, utilization
     - 35,491 (34,231 and 1,260 spares), 58.9%
     - 35,356 (34,096 and 1,260 spares), 58.8%
   * - Hold buffers
     - 2,697
     - 2,580 (run 039)
   * - SLVT and RVT share of the function's cells
     - 16.71%, 38.23%
     - 17.66%, 38.30%
   * - TT leakage of the cells before and after the recovery
     - 117.7, 71.4 uW (ceiling 83.8 uW)
     - 129.4, 76.1 uW
   * - Scan flops
     - 4,785 in 9 chains, no spare flop (run 043)
     - 4,785 in 9 chains
   * - Spare groups, largest distance to a spare gate and a spare flop
     - 84, 16.39 um, 14.53 um
     - 84, 16.0 um, 43.9 um
   * - Spare flops
     - each in its group, on 35 ungated leaves built by the tree
     - on leaves with room for them after routing, up to 185.5 um from
       their groups
   * - Coverage of lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control logic
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``rtl`` compare points on random cycles
     - 696 of 14,941
     - 694 of 14,941
   * - Own checks planted with faults
     - 28 of 28 caught (run 046)
     - 25 of 25 caught

Views
~~~~~

``make handoff`` writes the same views as release 3.0 into
``build/handoff/``, by the same scripts (section Release 2.0, Views), from
the flow's final layout (``build/flow/final.def``, ``final.v`` and
``final.gds``) rather than from a spare stage's. Two are made differently.
The spare list is written when the groups are placed
(``build/flow/spares_placed.csv``), and the clock tree stage fills in only
each flop's clock net, its leaf (``build/flow/spares.csv``), with the same
columns as before. The scan chain list comes from the stitch, which now
runs with the spare flops already placed and leaves them out.

.. list-table::
   :header-rows: 1

   * - View
     - Checked on release 3.1 by
   * - Layout (GDS)
     - sign-off ``drc`` on a sample of windows and ``lvs`` (run 045)
   * - Abstract
     - sign-off ``frozen`` for the layout's pins and M9 against release
       3.0 (run 045)
   * - Netlist
     - sign-off ``equiv``, ``rtl``, ``gatesim`` and ``lvs`` (run 045)
   * - Spare list
     - ``make spare-check`` on the final layout, with every spare at its
       listed place and net and each group's middle at its committed place
       (run 045)
   * - Scan chain list
     - no spare flop in it (``build/flow/scan_chains.txt``, run 043)
   * - Timing views, parasitics and constraints
     - ``make handoff-check`` passed on the final layout and the parasitics
       of run 045
   * - Vt mix and leakage
     - the recovery's figures above; ``make vt-mix`` and ``make leakage``
       each failed on their planted faults (run 045)

Known limits
~~~~~~~~~~~~

- The memories lead the mean of the registers that drive them by 31.9 to
  36.6 ps at SS and are not centred on them. A buffer ahead of their
  branch, the only delay step, adds about 14 ps at FF and would leave a
  memory less than 5 ps ahead of its earliest driver there, so none is
  added. Their read and input paths have over 300 ps of setup slack at SS
  (run 040), so the lead costs nothing measurable.
- The clocks reach the registers later than in release 3.0, ``clk`` by
  22.8 ps and ``axi_clk`` by 27.9 ps at SS (run 045), so the top level must
  balance its clocks again, as it had to for release 3.0.
- The clock tree draws 0.53 mW more than release 3.0's, 3.41 against
  2.88 mW at TT on the workload (run 045).
- At FF the branches behind the RTL's clock gates come out up to 5 ps
  earlier than the buffered ungated ones, because the tree builder
  balances at SS (run 044). This is what remains of the ``clk`` spread at
  FF.
- The limits of release 3.0 hold: the sign-off counts the memories twice,
  the curve banks and PQ tables do not reuse a held word, mutants 10 and
  101 survive the locked bench and are caught by the memory clock check,
  and the limits of release 2.1 on the spare cells' reach, the DRC windows
  and the memories' typical-only views and missing layout hold as well.
  The spare check's bound of 17 um, for the flops now as for the gates, is
  not a reach derived from timing.

Release 3.0
-----------

Release 3.0 (commit f631fb5, signed off with ``--release`` in run 041) is a
low-power revision of the base layers with release 2.2's
function, MAP_STALE included. Each of the nine memories is clocked through
a clock gate of its own, enabled by its chip enable, so its clock runs only
in cycles in which it is read or written. A map bank is read in a pixel's
map read stage only when the pixel needs a word that the bank does not
already hold on its output (interface, section Memory clocks). The curve
banks and PQ tables are read for every pixel as before. No cycle at the
ports moves, and firmware sees release 2.2.

The layout is new in every mask, inside release 2.2's outline. Each memory's
gate is fed from the clock tree two nets above the nearest ungated leaf
net, so the memories are clocked with the registers that drive them (-11 to
+1 ps from their mean at SS and FF, run 035). The sign-off compares the
layout with release 2.2's final DEF, which ``make`` rebuilds from commit
6cf1367 and checks by SHA-256 first, and requires the ports, pins, pin
order, outline and M9 layer unchanged, and found them so (run 040).
Release 2.2's patches are applied in place in the RTL, the model, the
testbench and the four-state reset bench (run 033), and the locked
testbench is release 2.2's, unchanged. A new bench tests the reuse of a
held map word on the RTL and the final netlist, and a memory clock check
counts every memory's clock pulses against the accesses that the model
needs. The spare stage puts its 84 groups at release 2.1's places.

Release 3.0's first layout, commit 7eb2d7c (runs 036 to 038), passed its
sign-off but left the cells leaking 87.9 uW at TT after the Vt recovery,
over the target. The recovery now puts back only the current round's cells
on a path that falls under its floor, in rounds of 500, and a leaf takes
no more spare flops than keep its registers above the recovery's 15 ps
floor (run 039). The
layout of this release is the one that those two changes give; the stages
up to routing are the first layout's, unchanged.

Release 3.0 changes the GDS, the netlist, the SPEF, the timing views, the
scan chains, the clock arrival at the registers and the power. The
abstract's outline, pins and supply pins, the latency of 29 cycles, the
800 ps grade and the port budgets are release 2.2's. The integration notes
say what the top level must take in again.

.. list-table:: Figures of release 3.0 (run 040 unless given) against release 2.2 (run 030 unless given)
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 2.2
   * - Setup at SS, ``func`` and ``shift``
     - +20.2, +242.6 ps
     - +21.7, +223.4 ps
   * - Hold at SS, TT and FF
     - +20.3, +12.1, +7.6 ps
     - +16.3, +10.9, +5.8 ps
   * - Latency, throughput on the workload
     - 29 cycles, 1,247.7 Mpix/s
     - 29 cycles, 1,247.7 Mpix/s
   * - Mean register arrival of ``clk`` and ``axi_clk`` at SS
     - 193.92, 196.67 ps
     - 199.27, 209.41 ps
   * - Clock skew, port skew
     - 25.77, 16.08 ps
     - 13.95, 8.96 ps
   * - Power at TT on the workload, as the sign-off counts it (estimate)
     - 50.58 mW (limit 57.0 mW), the memories 33.33 mW of it
     - 68.87 mW, the memories 51.51 mW of it
   * - Power at TT, each memory counted once (estimate)
     - 30.54 mW with the kit views, 26.05 mW with the stated figures
       scaled by clock share
     - 48.83 mW with the kit views (run 036), 37.40 mW with the stated
       figures
   * - Static IR drop on the worse rail (estimate)
     - 2.10% (14.7 mV)
     - 2.62% (18.3 mV)
   * - Memory clocks on the workload, share of cycles
     - map banks 0.45% each (limit 5%), curve banks 71.84%, PQ tables
       71.32% (run 036)
     - every cycle
   * - Cells placed, cell area, utilization
     - 35,356, 5,152.9 um2, 58.8%
     - 35,680, 5,157.4 um2, 58.8%
   * - Registers
     - 4,789
     - 4,785
   * - SLVT and RVT share of the function's cells
     - 17.66%, 38.30%
     - 20.12%, 36.95%
   * - TT leakage of the cells before and after the recovery
     - 129.4, 76.1 uW (target: at most 83.8 uW and the added cells')
     - 123.9, 83.8 uW
   * - Scan flops
     - 4,785 in 9 chains
     - 4,781 in 9 chains, two of them spare flops
   * - Spare groups, largest distance to a spare gate and a spare flop
     - 84, 16.0 um, 43.9 um
     - 84, 16.2 um, 58.3 um
   * - Coverage of lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control logic
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - ``rtl`` compare points on random cycles
     - 694 of 14,941
     - 687 of 14,920
   * - Own checks planted with faults
     - 25 of 25 caught
     - 11 of 11

Known limits
~~~~~~~~~~~~

- The sign-off adds each memory's stated figure whatever the memory does,
  so 20.04 mW of its power figure cannot fall, and it counts the memories
  twice, as in earlier releases. ``make memory-power`` gives the figure
  with each memory counted once.
- The curve banks and PQ tables do not reuse a held word, although their
  pixel reads repeat the previous address in 67% to 91% of cases on the
  workload. The power target is met without it, and the PQ tables' address
  cycle has about 84 ps of slack for the comparison (implementation plan,
  section Release 3.0).
- The clock skew grew to 25.77 ps and the port skew to 16.08 ps, and the
  clocks reach the registers 5.3 ps (``clk``) and 12.7 ps (``axi_clk``)
  earlier at SS than in release 2.2 (run 040), so the top level must
  balance its clocks again. The memory clock gates' feeds load third-level
  nets of the tree and make whole groups of ungated leaves 18 to 22 ps
  later (run 039); a tap buffer at each feed halved the spread in a trial
  but left too few leaves for the spare flops, and waits for a later
  revision.
- Two mutants of the map word reuse logic survive the locked bench (10 and
  101, runs 037 and 040). Each only makes the map banks read more often, which no
  port shows. The memory clock check fails on each, and both are planted
  faults of the sign-off configuration.
- The limits of release 2.1 on the spare cells' reach, the DRC windows and
  the memories' typical-only views and missing layout hold as well.

Release 2.2
-----------

Release 2.2 adds one sticky STATUS bit to release 2.1: bit 13, MAP_STALE,
set when a frame is adapted with no new map, that is when a sof pixel reads
the map banks and no map beat has been written into them since the previous
sof pixel read them or since the core reset ended. It is write-1-to-clear
and resets to 0, like bits 8 to 12, and its event is in cycle c + 2 of the
interface's table (interface, section Frames without a new map). Firmware
that never reads bit 13 sees release 2.1; a write of 0x1F00 still clears
bits 8 to 12 alone.

The bit was made from release 2.1's spare cells by changing metal and vias
alone: two spare flops and eleven spare gates of five groups, listed pin by
pin in ``eco/patch.csv`` of commit 6cf1367 and in the hand-off as
``margay_pqe_patch.csv``.
No cell was added, removed, moved or resized, fill included: the sign-off
compared the layout with release 2.1's final DEF and found the ports, pins,
pin order, outline, base layers, clock tree and M9 layer unchanged, with 41
nets routed anew, 13 of them new (run 030), and the release runs on
commit 6cf1367 passed with nothing open for release 2.2 and release 2.1
(run 031). The two flops are stitched into scan chains 4
and 6, which grow from 563 to 564 flops, so their ``scan_out`` is now true
rather than inverted; the hand-off's ``margay_pqe_scan_chains.txt`` gives
the order.

Everything else is release 2.1's: function apart from bit 13, ports, pins,
abstract LEF, outline, latency of 29 cycles, the 800 ps grade, constraints
and budgets. Release 2.2 changes the GDS (metal and vias), the netlist and
SPEF, and the timing views as the integration notes describe.

.. list-table:: Figures of release 2.2 (run 030) against release 2.1 (run 024)
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.1
   * - Setup at SS, ``func`` and ``shift``
     - +21.7, +223.4 ps
     - +21.7, +223.4 ps
   * - Hold at SS, TT and FF
     - +16.3, +10.9, +5.8 ps
     - +16.9, +11.0, +5.9 ps
   * - Mean register arrival of ``clk`` at SS and FF
     - 199.3, 113.4 ps
     - 199.3, 113.4 ps
   * - Mean register arrival of ``axi_clk`` at SS and FF
     - 209.4, 121.8 ps
     - 208.8, 121.5 ps
   * - Clock skew, port skew
     - 13.95, 8.96 ps
     - 13.97, 8.97 ps
   * - Cells placed, cell area, utilization
     - 35,680, 5,157.4 um2, 58.8%
     - the same
   * - Cells added, removed, moved, resized; nets routed again
     - 0, 0, 0, 0; 41 (against release 2.1)
     - 1,260, 0, 0, 0; 303 (against release 2.0)
   * - Scan flops
     - 4,781 in 9 chains, two of them spare flops (13 of the 1,092 spare
       gates and flops used)
     - 4,779
   * - Power at TT on the workload, IR drop
     - 68.87 mW, 2.62%
     - 68.87 mW, 2.62%

Release 2.1
-----------

Release 2.1 is release 2.0 with 84 groups of spare cells in its base
layers, so that a later fix of control or status logic, or of one datapath
bit, can be made in metal and vias alone. Each group holds two inverters,
a buffer, two NAND2, two NOR2, an AND2, an OR2, an AOI22, an OAI22, an
XOR2 and a scan flip-flop, with its own TIEHI and TIELO cell. The spares
are RVT, except the XOR2, which is LVT. Every input is tied, every output
open, and each spare flop hangs on an ungated clock leaf of its group's
clock, out of the scan chains. The hand-off lists every spare
(``margay_pqe_spares.csv``) with the delays of each kind at SS and FF, and
the integration notes tell how a fix uses them.

The spares were added by a stage of their own on release 2.0's routed
database, so release 2.0's placement, clock tree, Vt assignment and routing
are kept. The stage takes the fill off, places the groups in free sites on
a 12 um grid off the memories and the busiest routing tiles, ties their
inputs, hangs the flops, routes what changed and fills again (run 023).
The sign-off compared the result with release 2.0's final DEF and found the
ports, pins, pin order, outline, placement, clock tree and M9 layer
unchanged, with the spare flops as the only new clock sinks (run 024), and
the release run on commit baebb12 and a clean checkout of it passed again
(run 026). The
function, latency, timing grade and constraints are release 2.0's, and the
mean register arrival of each clock moved by less than 0.4 ps, with the
block's clock skew and port skew within release 2.0's.

Release 2.1 changes the GDS, the netlist, the SPEF and the timing views.
The abstract LEF is release 2.0's. Some port registers sit on clock leaves
that took spare flops and arrive up to 2.5 ps later at SS, so the views'
figures at the pixel outputs and the map ports differ from release 2.0's
by up to 4.5 ps at SS, 3.3 ps at TT and 3.1 ps at FF, more than the
read-back check's 2 ps (run 025). The port skew stays within release
2.0's. The constraints' ``clk`` budgets count from another reference
register, the one nearest the new mean arrival.

.. list-table:: Figures of release 2.1 (run 024) against release 2.0 (run 021)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
   * - Setup at SS, ``func`` and ``shift``
     - +21.7, +223.4 ps
     - +21.5, +222.7 ps
   * - Hold at SS, TT and FF
     - +16.9, +11.0, +5.9 ps
     - +19.7, +11.0, +5.9 ps
   * - Mean register arrival at SS, ``clk`` and ``axi_clk``
     - 199.3, 208.8 ps
     - 199.0, 208.7 ps
   * - Clock skew, port skew
     - 14.0, 9.0 ps
     - 14.0, 9.2 ps
   * - Cells placed, cell area
     - 35,680 (34,420 and 1,260 spares), 5,157.4 um2
     - 34,420, 5,020.3 um2
   * - SLVT and RVT share of the function's cells
     - 20.12%, 36.95% (19.41%, 38.94% with the spares)
     - 20.12%, 36.95%
   * - TT leakage of the cells after the recovery
     - 83.8 uW, of it the spares 0.27 uW
     - 83.5 uW
   * - Power at TT on the workload, memories counted twice (estimate)
     - 68.9 mW
     - 68.7 mW
   * - Power at TT, each memory once at its stated figure (estimate)
     - 37.4 mW
     - 37.2 mW
   * - Static IR drop on VDD (estimate)
     - 2.62%
     - 2.61%
   * - Own checks planted with faults
     - 12 of 12 caught
     - 10 of 10

Known limits
~~~~~~~~~~~~

- A spare gate lies within 16.2 um of every function cell, a spare flop
  within 58.3 um. The plan asked that a spare serve a control path with
  47 ps of slack, and no grid can: the kit's RVT AND2, OR2 and buffer add
  43 to 46 ps before any wire, and a NAND2 reaches 6.7 um, an inverter
  8.8 um (``make spare-reach``). The tightest paths, the register writes
  from ``axi_clk`` to ``clk``, can take only an inverting spare close to
  the net that the fix cuts.
- The spare flops sit only on the 38 leaves that have room for them within
  the clock figures above, so they lie further from the cells than the
  spare gates. Their bound of 60 um is the measured spread, not a figure
  derived from timing.
- The timing views are not release 2.0's within 2 ps at some ports (see
  above). Keeping spare flops off every leaf with a port register would
  hold them, but leaves room for 70 spare flops of ``clk`` against the 82
  that the grid needs.
- Hold at SS fell by 2.8 ps, to 16.9 ps, on a scan input path into
  ``u_core_ctrl.core_rdata[61]``, whose leaf carries three spare flops and
  whose clock arrives 1.4 ps later (run 024). The rest of the loss was not
  traced. The block's worst hold is at FF and unchanged.
- The limits of release 2.0 below hold as well.

Release 2.0
-----------

Release 2.0 is the 1.25 GHz grade of ``margay_pqe``, with ``clk`` at 800 ps
and ``axi_clk`` at 1,600 ps at SS, 0.63 V, 100 C. It replaces release 1.1
in the same place on the die. Release 1.1's change, which stood as patches
beside its sources, is merged into the RTL, the reference model, the
testbench and the interface description. Every valid pixel therefore leaves
with the same codes after the same 29 cycles as in release 1.1, and the
pixel outputs are 0 whenever ``pix_out_valid`` is 0. The ports, pins, pin
order, outline (167.40 x 83.70 um) and M9 supply pins are release 1.1's.
The timing views, the power and the cells inside the outline change. The
integration notes say what the top level changes.

The RTL is release 1.1's with one change in the map interpolator. Its
products are hand-written radix-4 Booth and Dadda trees, whose sums stay in
carry-save form across stages 6 and 8 and are finished by Kogge-Stone
adders in stages 7 and 9 (commit b5f8a44). The function, every stage and
the register count are unchanged, and the interpolator's stages gained 33
to 71 ps at placement (run 019). Synthesis now builds the RTL against
800 ps, with a late derate 5% above the layout's, and gives every other
product and square a compressor tree with a parallel-prefix final adder,
so no stage was added (runs 016 and 021). The layout is new. The memories
keep their places, and every signal pin is placed from a pin file that
``flow/pin_file.py`` writes from release 1.1's final DEF. Setup repair aims
at 25 ps, so that the sign-off extraction and the Vt recovery leave every
path met. The sign-off compares the final layout with release 1.1's and
requires the ports, pins, pin order, outline and M9 layer unchanged.

Release 2.0 writes its timing views with every input of a gate timed alone,
as flat timing and the sign-off time them. On release 1.1's layout this
brings the three AXI valid hold arcs within 0.06 ps of flat timing and
every other port within 0.83 ps, and it lowers the SS view's ``clk``
minimum period from 978.2 to 925.1 ps (run 018).

Run 021 is release 2.0's RTL freeze and its whole sign-off. It passed all
30 checks, caught the 10 planted faults and wrote its figures to the
sign-off record, so its verdict is SIGNOFF PASS. The project's own checks
passed on the same layout. Run 020, on the layout of synthesis's own
products, had failed the record check alone, because the record still held
release 1.0's figures. The release run (``signoff run --release``) on
commit 782ee69 gave SIGNOFF PASS with nothing open, and a clean checkout
of that commit rebuilt the same layout with ``make signoff`` and passed
again, with every own check (run 022).

Views
~~~~~

``make handoff`` writes the views into ``build/handoff/``, and ``make
signoff`` builds them as part of the layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Checked by
   * - Layout
     - ``margay_pqe.gds``
     - the GDS merge of the routed DEF with the kit's cell layouts
     - sign-off ``drc`` and ``lvs``
   * - Abstract
     - ``margay_pqe.lef``
     - the router's abstract writer, supply pins kept on M9
       (``flow/timing_view.tcl``, ``flow/abstract_supply.py``)
     - ``scripts/check_lef.py`` in ``make handoff-check``, and sign-off
       ``frozen`` for the layout's pins and M9 against release 1.1
   * - Timing, per corner
     - ``margay_pqe_SS.lib``, ``margay_pqe_TT.lib``, ``margay_pqe_FF.lib``
     - the router's timing model writer, one session a corner, with the
       extracted wires and every gate input timed alone
       (``tools/timing_view.tcl``, ``flow/timing_view.tcl``)
     - OpenSTA in a wrapper against the netlist timed flat on both
       extractions, in ``make handoff-check``
   * - Netlist
     - ``margay_pqe.v``
     - the routed and recovered design after the timing ECO
     - sign-off ``equiv``, ``rtl``, ``gatesim`` and ``lvs``,
       ``make scan-shift``, ``make gating-netlist``
   * - Parasitics
     - ``margay_pqe.spef``
     - the router's extraction with the kit's rules, one file for every
       corner
     - OpenSTA with the netlist, against the sign-off's own extraction, in
       ``make handoff-check``
   * - Constraints, per mode
     - ``margay_pqe_func.sdc``, ``margay_pqe_shift.sdc``
     - the timer, from the project's constraints with SS, TT and FF loaded
       (``flow/handoff_sdc.tcl``)
     - read from a folder of their own, reference registers against the
       mean clock arrival, in ``make handoff-check``
   * - Timing reports
     - ``reports/timing_MODE_CORNER_{setup,hold,clocks}.txt``, SS and FF,
       both modes
     - OpenSTA on the hand-off netlist and parasitics
       (``flow/timing_reports.tcl``)
     - sign-off ``slack`` judges the same layout
   * - Vt mix and leakage
     - ``reports/vt_mix_{before,after}.txt``,
       ``reports/leakage_{before,after}.txt``
     - ``scripts/vt_mix.py`` and ``scripts/leakage.py`` on the design
       before and after the Vt recovery
     - the same scripts in the own checks

In run 021 the hand-off check timed the netlist flat on the sign-off's
parasitics with the constraints as the sign-off resolved them, and
repeated its worst setup and hold at SS, TT and FF. Every port of each
view lay within 1.32 ps of the netlist timed flat on the hand-off
parasitics, inside the check's 2 ps. The hand-off extraction gives the
worst setup at SS 6.1 ps less slack than the sign-off's (15.35 against
21.46 ps) and the worst hold at FF 0.11 ps more (5.99 against 5.88 ps).

Figures
~~~~~~~

All from the whole sign-off run 021 and the own checks on its layout.
Power, IR drop and the paths through the memories rest on the memories'
typical-only views and stated power, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.0
   * - Setup at SS, 800 ps
     - slack >= 0
     - +21.5 ps (``func``), +222.7 ps (``shift``)
   * - Hold at SS and FF
     - slack >= 0
     - +19.7 ps (SS), +11.0 ps (TT), +5.9 ps (FF)
   * - Latency, pixel-in to code-out
     - 29 cycles exactly
     - 29 cycles, spread 0
   * - Throughput of the workload run
     - >= 1,195 Mpix/s
     - 1,247.7 Mpix/s
   * - Static IR drop per rail (estimate)
     - <= 3%
     - 2.61% (18.3 mV) on VDD
   * - SLVT and RVT share of cells
     - SLVT <= 32%, RVT >= 35%
     - SLVT 20.12%, LVT 42.93%, RVT 36.95% of 34,420 cells
   * - TT leakage
     - report before and after recovery
     - cells 123.9 uW before, 83.5 uW after, memories 1.16 mW
   * - Outline and pins
     - release 1.1's
     - 167.40 x 83.70 um, die = core, with ports, pins, pin order, outline
       and M9 unchanged
   * - Utilization
     - reported against the 53% that set the outline
     - 54.9% at the start, 55.6% placed, 57.8% routed
   * - Size
     - about 50,000 cells (estimate)
     - 30,215 synthesized, 34,420 placed, 5,020.3 um² of cells
   * - Power at TT on the workload (estimate)
     -
     - 68.7 mW, the memories 51.5 mW of it
   * - Coverage of lines and branches
     - 90%
     - 100% and 100%
   * - Mutants caught, all and in control logic
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
   * - DRC, LVS, routing
     - clean
     - clean (DRC on 36 of 153 windows)
   * - Scan
     - full scan, 9 chains
     - 4,779 flops in 9 chains, shift passes
   * - Clock gating
     - each gate pulses exactly when its enable is 1
     - passes on the RTL and the final netlist
   * - Own checks planted with faults
     - each caught
     - 10 of 10
   * - Hand-off views read back
     - views within 2 ps of flat timing
     - pass

Known limits
~~~~~~~~~~~~

- The memories have only typical views. Their timing carries a 10% derate
  at every corner, so the paths through them are estimates, and power and
  IR drop are estimates as well.
- Power and drop count the memories twice. The kit's views carry clock-pin
  power, and sign-off adds the stated 3.53, 2.36 and 1.18 mW a memory on
  top, 51.5 mW for the nine in all.
- The DRC deck samples 36 of the die's 153 windows.
- The kit gives the memories no layout, so the GDS holds them as empty
  cells.
- Sign-off proves the final netlist equal to the synthesized one. Its
  ``rtl`` check covers 690 of the 14,914 compare points against the RTL
  (bits of ``u_curve.blend_s16`` among them) by 20,000 random cycles
  rather than by proof (run 021). The equivalence check of the placed netlist against the
  RTL in CI is a full proof.
- Run 021 ends with 11.4 uW more cell leakage at TT than run 020 (83.5
  against 72.1 uW after the recovery) and with more SLVT cells (20.12%
  against 17.78%), because it has 326 more cells after synthesis and a
  placement in which more paths stayed fast (run 021's record, section
  Before and after). The Vt mix stays within the specification's limits.
- The design places 34,420 cells against the estimate of about 50,000.
  Nothing was added to reach the estimate.
- The Liberty views hold the functional mode, with nominal clock-to-output
  arcs. Derate the instance as the integration notes say. In shift mode,
  OpenSTA with the kit's ICG view leaves gated registers without a clock,
  so time shift mode with the ICG view's ``when`` condition removed.

Release 1.1
-----------

Release 1.1 changes the pixel outputs between pixels. ``pix_out_data``,
``pix_out_sof`` and ``pix_out_eol`` are 0 in every cycle in which
``pix_out_valid`` is 0, from the first edge in reset on, which is the third
rising edge of ``clk`` after ``rst_n`` falls. Release 1.0 left them
unspecified there and, in fact, kept the last pixel's codes on the bus
through blanking. The outputs still leave from registers on the ungated
``clk``, every valid pixel leaves in the same cycle with the same codes, and
the latency stays 29 cycles. A compressor that registers the bus in every
cycle then sees a steady bus in blanking, and a comparison at the top level
can judge every output cycle.

Release 1.1 is an ECO on release 1.0's routed database, not a new layout
(run 014). Release 1.0 has no spare cells, so this is an all-layer ECO: its
new cells are placed in free sites of the base layers and their nets are
routed on any signal layer, so every mask can change. No cell of release 1.0
moved, and the ports, pins, outline and clock tree are unchanged. At commit
6f05d28 release 1.0's RTL and scripts were unchanged as well, so that
commit's ``make`` rebuilt release 1.0's database bit for bit (run 015).

.. list-table::
   :header-rows: 1

   * - Figure of the ECO
     - Value
   * - Registers whose next state changes
     - 38: ``pix_out_data[35:0]``, ``sof_pipe[29]``, ``eol_pipe[29]``
   * - Cells added
     - 47, the new fan-in cones of those registers, taken from the
       synthesized netlist of the patched RTL
   * - Cells removed
     - 91, the release's old cones: 44 gates and the 47 hold buffers
       that only those cones used
   * - Cells moved or resized
     - 0
   * - Nets rerouted
     - 188 as the sign-off command counts them: 97 routed again (47 new,
       50 whose loads changed) and 91 removed

At commit 6f05d28 the change stood as patches to the RTL, the reference
model, the testbench and the interface description, which that commit's
``make`` applied to a copy of the sources. A sign-off configuration of its
own signed off release 1.1 with the same limits as release 1.0, a
``[frozen]`` table that started from release 1.0's final layout, and goals
that bound the ECO. Release 2.0 merged the change into the sources, so the
patches, the ECO targets and that configuration are no longer in this tree.

``make release-1.1`` extracts commit 6f05d28 into ``build/release-1.1/src``,
runs that commit's own ``make signoff`` and ``make handoff`` there, which
rebuild release 1.0's database, the ECO and release 1.1's views in
``build/release-1.1/src/build/handoff/``, and compares the final DEF with
run 015's (SHA-256 f453c8fa). Release 2.0's own ``make signoff`` builds
that final DEF alone, for its drop-in check.

Release 1.0
-----------

Release 1.0 is ``margay_pqe`` as the processor's top level first received
it: the RTL frozen at commit ac31f07 with ``POLY_ARG_WIDTH`` 18, hardened as
one flat ASAP7 block of 167.40 x 83.70 um with nine SRAM macros at
1.0625 GHz. The README's Releases section names the commit of the release
and the run that rebuilt it from a clean checkout. ``make release-1.0``
extracts commit a126cda into ``build/release-1.0/src``, runs its own ``make
signoff`` and ``make handoff`` there, which leave its views in
``build/release-1.0/src/build/handoff/``, and compares the final DEF with
run 013's (SHA-256 364a01a1).

Views of releases 1.0 and 1.1
-----------------------------

Releases 1.0 and 1.1 hand over the same views as release 2.0, made in the
same way, with two differences. Release 1.1's netlist comes after the
functional ECO. Their timing views were written with the router's default,
which times two inputs of a gate that carry one signal and its inverse as
switching together.

Release 1.0's views were read back in run 012. The Liberty views lie within
1.3 ps of the netlist timed flat on the hand-off parasitics, except three
AXI hold arcs that are up to 6.3 ps pessimistic, and within 4.6 ps (FF) to
11.3 ps (SS) of the netlist on the sign-off parasitics, which is the
difference between the two extractions. Release 1.1's views, read back in
run 014, lie within 0.15 ps of release 1.0's at every port. Run 018 traced
the three AXI hold arcs to the router's default, which also gives both
releases' SS views a ``clk`` minimum period of 978.2 ps, where the flat
netlist needs 925.1 ps. The integration notes say what that means for your
checks.

Known limits of releases 1.0 and 1.1
------------------------------------

- Release 1.0's testbench does not check ``pix_out_data``, ``pix_out_sof``
  and ``pix_out_eol`` while ``pix_out_valid`` is 0, and two clock-gate
  mutants survive it. The clock gating check catches both. These are the
  three rows of release 1.0's ``tb/pending``. Release 1.1's bench checks
  every such cycle, the two mutants are proved equivalent there, and its
  ``tb/pending`` is empty.
- In release 1.1 the changed registers' hold slack at FF is 15.0 ps,
  against 31.2 ps in release 1.0, because the release's hold buffers on
  those paths went with the old cones. The block's worst hold slack, 6.6 ps
  at FF, lies elsewhere and is unchanged.
- A minimum-period check on ``clk`` at SS reports a false violation of
  37.2 ps on both releases' SS views (run 018).
- Release 1.0 places 31,407 cells and release 1.1 31,363, against the
  estimate of about 50,000, at the largest allowed argument width. Nothing
  was added to reach the estimate.
- The limits of release 2.0 on the memories' views, the DRC windows, the
  memories' missing layout and shift-mode timing hold for both. Their power
  and drop count the memories at 26.9 mW of clock-pin power plus the
  specification's 17.0 mW at TT.
