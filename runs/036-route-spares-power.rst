036 Release 3.0: routing, Vt recovery, spares, power and memory clocks
======================================================================

Layout of commit 403446c (the memory gates two nets above the leaf), four
threads a stage and eight for routing. Release 2.2's figures are those of
its base layout (run 032's rebuild) and of its whole sign-off (run 030).

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.2
     - Release 3.0
   * - routing: worst setup SS, hold FF; DRC
     - +33.3 ps, +6.0 ps; 0 violations
     - +29.9 ps, +7.8 ps; 0 violations
   * - Vt recovery: setup before; SLVT, LVT, RVT after
     - 33.3 ps; 20.1%, 42.9%, 37.0%
     - 29.9 ps; 21.3%, 41.4%, 37.3%
   * - ECO on the flow's extraction: setup SS, hold FF
     - +15.2 ps, +6.0 ps
     - +15.0 ps, +7.8 ps
   * - spare stage
     - 84 groups (grid), 1,260 cells, 0 on busy tiles
     - 84 groups at release 2.1's places (9 moved off memories or busy
       tiles), 1,260 cells, 0 on busy tiles, 203 nets routed, 0 violations
   * - clock figures moved by the spare stage
     - none over 1 ps
     - none over 1 ps (clk mean +0.47 ps at SS)

The spare check passes: gates within 16.2 um of every function cell, spare
flops within 56.9 um (bound 60 um). On the flow's extraction the spread of
the ``clk`` registers is 28.2 ps at SS and the port skew 13.5 ps (release
2.2: 13.4 and 8.8 ps on the same estimate). The latest registers are
``u_core_ctrl.core_rdata`` on one ungated leaf at 215.3 ps, the earliest a
gated leaf of ``u_luma`` at 187.1 ps. The cause of the wider spread was
not traced; the memory gates' inputs, one net higher in the tree than the
leaf buffers, load the tree's upper nets, which is a candidate. Timing
closes with it, and the hand-off views carry it to the top level.

Memory clocks
-------------

The memory clock check (``make memory-clocks``, ``make
memory-clocks-netlist``) counts each memory's clock edges on every run of
the testbench and the reuse bench; on the RTL and on the final netlist
every memory pulsed in exactly the cycles that the model needs. On the
workload run (43,118 cycles):

.. list-table::
   :header-rows: 1

   * - Memories
     - Release 2.2
     - Release 3.0
   * - map banks ee, eo, oe, oo
     - every cycle
     - 0.45% each (195 edges)
   * - curve banks
     - every cycle
     - 71.84%
   * - PQ tables
     - every cycle
     - 71.32%

Power on the workload, at TT
----------------------------

From the sign-off's power check (run 037 for release 3.0, run 030 for
release 2.2) and ``make memory-power``:

.. list-table:: mW
   :header-rows: 1

   * - Part
     - Release 2.2
     - Release 3.0
   * - memories, kit views (each memory's clock edges and leakage)
     - 31.47
     - 13.29
   * - memories, stated figures added by the limits
     - 20.04
     - 20.04
   * - clock tree
     - 2.98
     - 2.88
   * - registers
     - 7.59
     - 7.65
   * - logic
     - 6.78
     - 6.84
   * - sign-off ``power_mw``
     - 68.87
     - 50.70
   * - each memory once, kit views (stated figures left out)
     - 48.83
     - 30.66
   * - each memory once, stated figures scaled by clock share
     - 
     - 26.16

Each map bank now draws 0.144 mW in the kit views (0.015 mW of it
dynamic) against 3.49 mW before; each curve bank and PQ table 2.54 to
2.55 mW against 3.49 to 3.51 mW, because their clocks stop in the cycles
without a pixel in their read stage. The cells draw what they drew in
release 2.2 (17.36 mW).

Leakage at TT
-------------

The cells leak 129.4 uW before the Vt recovery and 87.9 uW after it
(release 2.2: 123.9 and 83.8 uW), the memories 1.16 mW in both releases.
The target allows release 2.2's 83.8 uW plus the cells that the change
adds: nine clock gates (0.3 nW each in the kit's TT view) and the
held-word logic, while the design has 324 fewer function cells than
release 2.2 (34,096 against 34,420). The target is missed by about
4 uW. After routing, 3.4 ps less setup slack was left to spend (29.9
against 33.3 ps), so 334 more cells stay SLVT (7,260 against 6,926).
With the gates one net above the leaf (commit 5aefcae) the cells leaked
93.8 uW after recovery.

Repeated addresses in the curve banks and PQ tables
---------------------------------------------------

For the plan's optional reuse in the curve banks and PQ tables, the
locked testbench's 12 runs were simulated on the RTL of commit 6e1aa92
with monitors bound to the memories' input registers (nothing of ``rtl/``
or ``tb/`` edited), counting the pixel reads whose address equals that
memory's previous pixel read with no table access in between. A second
count, taken at the address registers, agreed except for one read in the
resets run.

.. list-table:: Share of pixel reads that repeat the previous read's address
   :header-rows: 1

   * - Run
     - Curve even
     - Curve odd
     - PQ R
     - PQ G
     - PQ B
   * - smoke
     - 89.2%
     - 89.4%
     - 68.5%
     - 68.2%
     - 69.7%
   * - extremes
     - 8.9%
     - 8.9%
     - 9.2%
     - 9.8%
     - 10.4%
   * - twomaps
     - 86.3%
     - 86.2%
     - 73.6%
     - 74.5%
     - 73.6%
   * - bigmap
     - 90.9%
     - 91.1%
     - 75.3%
     - 77.7%
     - 76.1%
   * - widemap
     - 88.4%
     - 88.3%
     - 71.2%
     - 69.9%
     - 70.6%
   * - adapt_off
     - 10.8%
     - 10.8%
     - 6.8%
     - 6.6%
     - 6.7%
   * - workload
     - 90.6%
     - 90.4%
     - 67.1%
     - 67.7%
     - 67.0%
   * - blanking
     - 89.1%
     - 89.3%
     - 68.4%
     - 68.1%
     - 69.6%
   * - mapsync
     - 75.5%
     - 75.9%
     - 55.1%
     - 56.4%
     - 60.6%
   * - resets
     - 88.6%
     - 88.6%
     - 70.6%
     - 71.7%
     - 69.5%
   * - axi
     - 11.1%
     - 11.1%
     - 7.2%
     - 6.3%
     - 6.9%
   * - blankcycles
     - 90.9%
     - 98.6%
     - 96.6%
     - 97.8%
     - 98.2%

Pixel reads fill 71% of the workload's cycles, so the reuse would take
about 9 mW more off the kit views there (share x 3.36 mW x 0.71 for each
memory). On release 2.2's hand-off netlist and parasitics at SS, the
curve banks' read address is formed in stage 10 with about 235 ps of
slack (6 to 7 cells), the PQ tables' in stage 23 with only 84 to 86 ps (a
leading-one search, a bit select and two multiplexers, 10 to 14 cells),
where a same-cycle comparison would add about three gate levels. The
reuse is not taken in release 3.0: the power goal is met without it.
