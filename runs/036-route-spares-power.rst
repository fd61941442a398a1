036 Release 3.0: routing, Vt recovery, spares, power and memory clocks
=====================================================================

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
