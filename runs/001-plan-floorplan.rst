001 Floorplan of the earlier estimate
=====================================

The first floorplan of the RTL placed the macros as the earlier estimate
had them. The four map banks stood on the north edge from x 20 um, the two
curve banks on the south edge east of them and the three PQ tables on the
north edge east of the curve banks, each facing pair sharing an 18 um pin
channel (14 um of rows and two 2 um halos).

Synthesis gave 26,238 cells and 3,827 um² of cells, far less than the
6,500 um² of the estimate, so the core at 53% came out 168.5 x 84.2 um. The
floorplan stage stopped::

  Error: floorplan.tcl, 125 Floorplan: PQ tables end at 150.96 um, too close to the east edge

The width was not the only fault. A core 84 um high is only twice the
height of a map or curve bank, so a bank on the north edge and one on the
south edge leave no band clear from west to east between them. Every wire
of the datapath would have had to pass through the gap in x between the
map banks and the curve banks.

The fix was to stand every macro on the north edge, west to east in the
order of the data flow, and keep the south half free for the datapath
(run 002). Facing pairs keep their pin channels, and backs abut, so the row
of macros ends at x 143 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier estimate
     - Run 001
   * - Cell area with scan flops and taps
     - 7,200 um²
     - 4,270 um²
   * - Core
     - 196 x 98 um
     - 168.5 x 84.2 um
   * - Height left beside a 42 um macro
     - 56 um
     - 42 um

Nothing past the floorplan was run.
