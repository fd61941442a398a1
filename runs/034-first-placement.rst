034 Release 3.0: first synthesis and placement
==============================================

RTL of commit 6e1aa92 (memory clock gates and map word reuse), flow of
commit 65a5247, four threads. Release 2.2's base layout is release 2.0's
flow on release 2.1's RTL, rebuilt by run 032 in
``build/release-2.2/src``; its figures stand beside release 3.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 3.0
   * - synthesized cells
     - 30,224
     - 30,155
   * - registers
     - 4,783
     - 4,789 (``map_fresh``, ``sticky[5]``, four ``word_held``)
   * - clock gates
     - 4
     - 13 (the four datapath groups and one for each memory)
   * - synthesis estimate against 800 ps
     - missed by 2 ps
     - met with 0 ps to spare
   * - placed cells (after port buffers and setup repair)
     - 30,863
     - 31,009
   * - cell area, utilization
     - 4,707.3 um2, 56%
     - 4,719.2 um2, 56%
   * - worst clk setup at placement (ideal clocks, SS)
     - +40.3 ps
     - +34.8 ps
   * - worst axi_clk setup
     - +302.2 ps
     - +355.5 ps

Fewer cells come out of synthesis although the design gains six
registers and nine gates: the map banks' address registers now load only
for an access to their own bank, which takes a term out of each of their
32 multiplexers.

The worst placed paths are the same family in both: the squared segment
argument into ``c2sq`` of the PQ tables (``u_pq_r.c2sq_s27[31]``,
+34.8 ps) and of the curve (``u_curve.c2sq_odd_s14[30]``, +36.2 ps),
then ``u_luma.y_s1``. No path through the new logic is among the 100
worst; the held-word comparison (eight-bit address adder, equality and
the chip enable) sits in the map read stage with over 300 ps to spare.

The first run of the whole flow put the core reset synchronizer's first
stage 55 um in from ``rst_n``, and no ungated register came within 60 um
of the bottom left corner, so the spare check failed on the largest
distance from a function flop to a spare flop (63.15 um against 60 um).
The grid of the spare plan also gave 83 groups: one grid point moved off a
memory landed 5.96 um from another group, inside half a pitch (5.98 um).
Placement now puts that first stage beside its pin, and the spare stage
takes release 2.1's 84 places (commit 65a5247); run 036 gives the result.
