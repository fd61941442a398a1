023 Spare cells on release 2.0's routed layout
==============================================

Release 2.1 adds spare groups to release 2.0's routed database by a stage
of its own (``make spares``; final scripts at commit e8504e3). The stage
started from ``build/flow/final.def`` with release 2.0's SHA-256
(d4b0a2a91d933be2..., as in run 022), which ``make`` checks before the
first spare stage runs. Six trials decided the grid and where the spare
flops go. Each was placed, judged at placement with the distances and the
busy tiles, then routed and timed on the flow's own extraction against
release 2.0's layout timed the same way. Trial D was also signed off whole,
and trial E had the sign-off's ``clocks`` check run alone.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Groups
     - Spare flops
     - Setup at SS
     - What decided it
   * - release 2.0
     -
     -
     - 15.20 ps
     -
   * - A
     - 106 on a 10 um grid from the core's corner
     - in their groups, each on the nearest ungated leaf, at most 3 a leaf
     - 8.39 ps
     - ``clk`` mean +1.02 ps, ``axi_clk`` tree spread +1.07 ps
   * - B
     - 84 on 11.96 um tiles centred on the core
     - beside a register of the nearest ungated leaf, at most 2 a leaf
     - 11.41 ps
     - means within 0.5 ps; the launch of ``rgb_s0[47]`` 3.8 ps later
   * - C
     - as B
     - as B, on leaves whose registers keep 40 ps of setup and 15 ps of
       hold slack
     - 15.29 ps
     - flops up to 92.1 um from a function cell
   * - D
     - as B
     - as B, with 20 ps of setup and 10 ps of hold slack
     - 15.20 ps
     - whole sign-off passed, but clock skew 15.85 ps and port skew
       10.46 ps against release 2.0's 14.03 and 9.18 ps
   * - E
     - as B
     - as D, on leaves without a port register, at most 3 a leaf
     - 15.23 ps
     - sign-off ``clocks``: port skew 9.61 ps, clock skew 15.59 ps
   * - F (final)
     - as B
     - as D, with each leaf's room taken from its registers' headroom
       inside release 2.0's clock skew and port skew
     - 15.23 ps
     - every mean, spread and port offset within 0.36 ps

In trial A a spare flop up to 78 um from its leaf's registers loaded the
leaf with a long branch, and a leaf with two such flops clocked
``rgb_s0[47]`` about 8 ps later. A flop beside a register of its leaf
(trial B) kept every mean within 0.5 ps. The leaf is still loaded by the
flop's clock pin and wire, and in trial E a leaf's registers arrived 0.5 to
1.3 ps later with one spare flop and 1.7 to 4.1 ps later with three. On a
leaf with little slack that cost a path 3.8 ps (trial B), so trials C to F
keep to leaves with slack to spare. The bounds of trial D keep any register
of a chosen leaf above the block's worst slack after the largest delay seen
(15.2 + 3.5 ps of setup, 6.0 + 2.3 ps of hold) and reach more leaves than
those of trial C.

The sign-off's clock skew is the spread from the earliest to the latest
register of a clock (in trial D, ``clk`` at SS, with spare flops on the
latest leaves as its latest sinks), and its port skew is the largest offset
of a port register from its clock's mean. Trial D raised both by more than
1 ps, and keeping flops off leaves with port registers (trial E) mended
only the port skew. A filter on the skew of register-to-register paths and
a 14 um grid were tried on the way and dropped, since neither acts on the
spread. Trial F gives each leaf room for as many flops, at 1.4 ps each and
at most three, as keep its registers 0.5 ps inside both figures of release
2.0 at SS and FF, and none to a leaf that holds one of the earliest
registers. That leaves 48 leaves of ``clk`` and 11 of ``axi_clk`` with room
for 145 flops.

With the chosen leaves' wires kept on the database, the router took them
off in its incremental global route and routed the same nets again, so the
result was the same as with the wires taken off by the stage.

Placement of the groups (trial F)
---------------------------------

The core is cut into 14 by 7 tiles of 11.96 um. Of the 98 points, 24 fell on
a memory or its halo or within 3 um of a busy tile and moved, and 14 landed
within half a pitch of another group and were dropped. The busy tiles are
the 20 tiles of the placement's congestion map over 60% of their tracks
(worst 74%, at x 141 um, y 50 um), drawn from a global route of release
2.0's placement as ``runs/021-congestion.png`` was. No spare cell lies on
one. With every other cell locked, the legalizer moved 47 spare cells more
than 12 rows from their points, the furthest (``spare_g010_flop_0``) by
11.1 um where no site was free nearer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Groups
     - 84, 82 on ``clk`` and 2 on ``axi_clk``
   * - Cells
     - 1,092 gates and flops, 168 tie cells, 137.2 um2
   * - Largest distance from a function cell to a spare gate
     - 14.0 um (NOR2) to 16.2 um (AND2), bound 17 um
   * - Largest distance to a spare flop
     - 58.3 um, bound 60 um
   * - Leaves with spare flops
     - 38: 19 with three, 8 with two, 11 with one

``runs/023-spare-map.png`` is the distance map of ``make spare-check``: each
2.7 um tile coloured by the distance to the nearest spare of the gate kind
that lies furthest from it (up to 4.2, 8.5, 12.8, 17.0 and 21.2 um from
dark to light), the groups outlined in white and the spare flops in yellow.

Routing
-------

The incremental global route and the detailed route took under two seconds
on eight threads. The router routed again 135 of release 2.0's nets, 40 of
them clock nets (the 38 leaves that gained a flop and two neighbors), added
the 168 tie nets, and reported no violation (``route_drc.rpt`` is empty).
41,757 fill cells went back in. The final DEF's SHA-256 begins ae6f5675.
The incremental global route prints no overflow figure, so overflow was not
measured; the detailed route that follows it ended with no violation, and
the sign-off's ``routing`` check passed (run 024).

.. list-table:: Clock figures on the flow's extraction, ps
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1 (trial F)
   * - ``clk`` mean arrival, SS and FF
     - 200.71, 114.01
     - 201.07, 114.22
   * - ``clk`` spread, SS and FF
     - 13.40, 13.16
     - 13.27, 13.10
   * - ``clk`` port offset, SS and FF
     - 8.78, 8.70
     - 8.53, 8.55
   * - ``axi_clk`` mean arrival, SS and FF
     - 210.43, 122.16
     - 210.53, 122.21
   * - ``axi_clk`` spread, SS and FF
     - 1.78, 1.76
     - 2.03, 1.99
   * - ``axi_clk`` port offset, SS and FF
     - 0.90, 1.06
     - 1.01, 1.11
   * - Worst setup at SS, hold at SS and FF
     - 15.20, 20.12, 5.99
     - 15.23, 17.34, 5.99
   * - Largest delay of one register, SS and FF
     -
     - 2.45, 1.37

The means and spreads count the spare flops as registers. The sign-off's
own figures are in run 024.

What failed or was not checked
------------------------------

- The plan's rule that a spare must serve a path with 47 ps of slack cannot
  be met by any grid (``make spare-reach``: the NAND2 reaches 6.7 um, the
  AND2 1.0 um and the OR2 0.4 um). The grid keeps a 12 um pitch, and the
  check holds it to its own worst distance of 17 um.
- The spare flops' bound of 60 um is the measured spread rounded up, not a
  figure derived from timing.
- The delay of 1.4 ps that each spare flop gives its leaf was read from
  trial E and is not computed for each leaf's driver.
- A layout picture with the groups drawn over the cells was first tried
  through the router's viewer, whose highlight does nothing without a
  display. ``doc/layout.png`` is drawn from the GDS instead, with the spare
  cells marked (``flow/layout_picture.py``).
