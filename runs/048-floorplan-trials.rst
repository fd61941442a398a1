048 Release 4.0: floorplan trials in the 153.90 x 76.95 um outline
=================================================================

Release 4.0 puts release 3.1's netlist into a 2:1 outline of 285 rows and
2,850 sites (11,842.6 um2), the largest on whole rows under the 11,910 um2
goal. Each trial ran the flow from synthesis to detailed placement with
release 3.1's settings, then the global route of ``make pictures``, the
congestion map of ``flow/congestion_map.py``, and the static IR estimate of
``make ir-trial`` (``flow/ir_trial.tcl``: both rails solved on the placed
database from the committed feed points, each instance at its power in
release 3.1's sign-off run, the stated memory power added, cells that
release 3.1's run lacks given its remaining power by area). Run on
release 3.1's own placement, that estimate reads 2.16% on VDD and 1.66% on
VSS, against its sign-off's 2.10%.

The congestion map now takes a memory's blocked M2 to M4 tracks off a
tile by the area that the memory covers. It used to drop them whenever the
tile's centre lay over a memory, and a tile across a curve bank's corner
read 138% for wires in the halo. Release 3.1's placement reads 20 tiles
over 60% (worst 72%) with the corrected map, where run 043 read 21.

Trials
------

A. The plan's floorplan. Memories in one row on the north edge in data-flow
   order, 16 um west margin, map channels of 15.47 um (18 um less 2.53 um
   each), the curve channel at 18 um, the PQ tables stacked against the odd
   curve bank with their pins east, 16 um east margin. Pins from the first
   version of ``flow/pin_places.py``: release 3.1's edges and order, north
   pins in the same free stretch between memories, the rest scaled along
   their edge (``build/t1``).
B. A with 2 um moved from the west margin to the curve channel (14 and
   20 um). Two of A's four busiest tiles (77% and 74%) lay under the even
   curve bank's lower corner beside the curve channel's mouth, at x 89 to
   98 um (``build/t2``, with C's pin rule).
C. A with the pins kept clear of the supply at the edges (below). Chosen
   (``build/flow``).

.. list-table::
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
   * - Placed utilization (cells in um2)
     - 57% (4,852.0)
     - 66.8% (4,834.0)
     - 66.6% (4,813.3)
     - 66.6% (4,809.5)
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
   * - Static IR estimate, VDD / VSS
     - 2.16% / 1.66%
     - 2.57% / 1.35%
     - 2.57% / 1.35%
     - 2.57% / 1.35%

The plan forecast 80 to 150 tiles over 60% and the busiest near 90%; the
trials stay well under it. Their maps (``runs/048-trial-a-congestion.png``,
``-b-``, ``-c-`` and ``runs/048-release-3.1-congestion.png``, with the same
buckets as run 016; the placements are ``runs/048-trial-a-placement.png``,
``-b-`` and ``-c-``) show the busy tiles at the mouths of the channels,
along the memories' lower edge: in C the west side of the second map
channel (one tile at 86%, at x 61.6 um, 5 um east of the second map pair)
and both sides of the curve channel (79%). In B the 2 um
more did not relieve the curve channel's mouth: its busiest tiles still lay
at the even curve bank's lower corner (84% and 79%), and more tiles of the
band under the map banks (x 45 to 70 um) passed 60%. B ended with more busy
tiles and less slack than A and C, so it was dropped.

Pins against the supply
-----------------------

Trial A's layout was routed in full. Detailed routing left 123 violations
after four rounds, every one at a signal pin on the die edge:

.. code-block:: text

   Violations left: 18 Lef58EolKeepOut on M4, 18 Short on M5, 16 Lef58EolKeepOut on M6,
     12 Cut Spacing on V3, 12 Metal Spacing on M3, 10 Lef58EolKeepOut on M3, 8 Short on M4, ...
   [WARNING DRT-9910] 123 violations are left after 4 rounds; this layout does not close.

With 285 rows, an odd number, the top row's outer rail is VDD (release
3.1's 310 rows ended on VSS), so VDD's M5 straps run to the north edge, and
a north pin on M5 within a strap's width shorts it (map_data[13] at x
33.276 um on the strap at 33.468 um). On the west edge, the first M5 strap
is VSS, with a via stack down to every VSS rail 0.3 um from the edge, and
an M4 pin within 0.04 um of such a rail has no room for its access.
Release 3.1's pins, first placed by the pin placer, stood clear of both.

``flow/pin_places.py`` now reads the power grid's DEF and keeps each pin
0.1 um clear of any strap on its own layer that reaches within 0.5 um of
its edge, and 0.08 um clear of any supply via within 1.0 um of it; a pin
that falls on the supply steps to the next free track, in order. 159 of the
306 pins moved, by at most 3.4 um. Trial C routed with no violation (run
049).

Pins
----

Release 3.1's pins stand 183 on the north edge, 21 south, 63 west and 39
east. In C the north pins keep their free stretches: 62 in the first map
channel, 5 in the second, 111 in the curve channel and 5 in the east
margin. Nine AXI pins (``s_axi_rdata[25]`` and others, x 85.5 to 94.7 um in
release 3.1) stood over the even curve bank, and move to the next stretch
east, the curve channel, which holds the other AXI pins. No pin stands
within 2 um of a memory's side. The pixel-in controls follow the data bus
within 0.58 um, in release 3.1's order (``pix_in_valid``, ``pix_in_eol``,
``pix_in_sof``). The south, west and east pins are scaled along their
edges.

Feed points
-----------

The first feed point pattern of A, centred on the outline, put 16 um pads
at x = 16.95 + 30 i, where a VDD pad covered only two VDD straps (the
straps stand every 6 um, VDD at 1.2 + 6 i, VSS 3 um east), and read 2.86%
on VDD. ``flow/feed_points.tcl`` now shifts the centred pattern east by the
least step that puts three straps of its own rail under every pad (0.75 um
here), and reads 2.57%. The worst VDD point lies at the PQ tables, 30 um
from the nearest VDD bump of the north row; VSS has a bump over them and
reads 1.35%.

Spares
------

``scripts/spare_grid.py`` put 60 groups on a 13 by 7 grid (11.84 by
10.99 um) clear of the memories and their halos, with a column down the
curve channel at x 106.1 um, where no grid column fits. Every free point of
the core lies within 9.76 um of a group's middle (at most 14). The AXI
clock has 273 of the 4,789 flops, so the 3 groups nearest the AXI flops
(all in the curve channel) are on ``axi_clk``; a majority vote among each
group's nearest flops had given 1 or 2 depending on the placement.

Choice
------

C is chosen: no overflow, the fewest busy tiles, routing closed. Its start
utilization of 64.9% misses requirement 9's 53% by design, as the plan
said, and stands in ``signoff/pending``. The floorplan check bounds the
start at 65.5% and the placement at 67.2% (C's figures plus 0.6 points).

Not done: no trial varied the memories' order or put memories on the south
edge, which the plan rules out for a core less than twice a memory's
height.
