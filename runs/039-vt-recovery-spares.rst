039 Release 3.0: Vt recovery rounds, spare leaves and the clock spread
======================================================================

Release 3.0's first layout (runs 036 to 038) left the cells leaking 87.9 uW
at TT after the Vt recovery, over the target of release 2.2's 83.8 uW. This
run finds why the recovery kept so many SLVT cells, changes it, and follows
the change to the spare stage. It also traces the wider clock spread of
release 3.0, which runs 036 and 037 left untraced.

Where the leakage sits
----------------------

From the kit's TT views, each flavour of a cell leaks about ten times the
next: an ``INVx1`` 2.55 nW in SLVT, 0.25 nW in LVT and 0.03 nW in RVT
(the mean over the views' input states). Counted that way, the SLVT cells
make about 83% of the leakage of run 037's final netlist, so the SLVT
count decides the figure. On the routed databases before the recovery,
with the flow's extraction, release 3.0's setup slacks at SS are not worse
than release 2.2's on the whole (+2.5 ps per common endpoint on average;
153 against 119 endpoints under 50 ps, 411 against 453 under 80 ps; the
worst, 29.9 against 33.3 ps). That points to the recovery's own rounds
rather than a slower layout for the 334 extra SLVT cells.

The recovery's log shows the cause. In its second phase (SLVT to LVT),
rounds of 3,000 cells put back 426, 1,944 and 3,436 cells: a path that fell
under the floor put back every moved cell on it, from earlier rounds too,
and each put-back cell was barred for good.

Trials on the routed database
-----------------------------

Each trial ran ``flow/vt_recovery.tcl``, changed as given, on the same
``closed.odb`` of commit 403446c's layout, with three threads. Leakage is
that of the recovered netlist before the ECO and spare stages (the cells'
TT leakage by ``scripts/leakage.py``); setup and hold are the flow's
extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - SLVT cells
     - RVT cells
     - Cell leakage
     - Setup SS, hold FF
   * - as committed (rounds of 3,000)
     - 7,260
     - 12,732
     - 87.6 uW
     - +15.0, +7.8 ps
   * - rounds of 500
     - 7,035
     - 12,769
     - 85.4 uW
     - +15.0, +7.8 ps
   * - SLVT to LVT before the RVT phase
     - 7,480
     - 13,639
     - 89.3 uW
     - +15.2, +7.5 ps
   * - the same in rounds of 500
     - 7,355
     - 13,639
     - 87.7 uW
     - +15.7, +7.8 ps
   * - only the current round's cells put back, rounds of 3,000
     - 6,479
     - 13,071
     - 79.6 uW
     - +15.2, +7.5 ps
   * - only the current round's cells put back, rounds of 500
     - 6,020
     - 13,058
     - 75.8 uW
     - +15.2, +7.5 ps
   * - the last, then one more SLVT pass with a reserve of 3 ps in rounds
       of 200
     - 7,705
     - 12,824
     - 90.5 uW
     - +15.1, +7.6 ps
   * - rounds of 500, every cell put back, then that pass
     - 8,205
     - 12,572
     - 95.6 uW
     - +15.1, +7.8 ps

Putting back only the current round's cells on a failing path (where it
holds any) is the change that counts; rounds of 500 add to it. Moving SLVT
to LVT first loses, because the RVT phase then puts back cells of the first
phase. A last pass with a smaller reserve loses too: it moves cells whose
paths fall under the floor and puts back cells of earlier rounds. Commit
5ecf758 takes the sixth trial.

The layout with the new recovery
--------------------------------

``make layout`` on commit 24f37a1 (the recovery change and the leakage
ceiling) rebuilt the flow from the floorplan, because ``flow/settings.tcl``
changed; the stages up to routing repeated commit 403446c's databases. The
recovery ended with 6,020 SLVT cells (17.66% of the function's cells) and
13,058 RVT (38.30%), setup +15.2 ps and hold +7.5 ps, the ECO found nothing
to repair, and the final netlist's cells leak 76.1 uW at TT (before the
recovery 129.4 uW).

The spare check then failed: a function flop at (2.56, 13.37) um lay
83.8 um from the nearest spare flop, over the 60 um bound. A leaf took
spare flops only where each of its registers had 20 ps of setup slack, and
after the recovery the leaves of the bottom left corner had 16.7 to
18.1 ps. A whole sign-off with ``--record`` on that layout passed every
check but ``faults``, where the spare check failed without a fault (setup
+20.2 ps at SS, hold +7.6 ps at FF, ``power_mw`` 50.585 mW). The bar
exists because each spare flop delays its leaf by up to 1.4 ps, three at
most 4.2 ps; commit 0986d7b lowered it to 10 ps. The spare stage then
found 39 leaves of ``clk`` with room for 98 flops (82 needed) and 10 of
``axi_clk`` with room for 30 (2 needed), and the spare check passed with
every function cell within 43.9 um of a spare flop.

That layout passed a whole sign-off with ``--record`` (SIGNOFF PASS, 30
checks, 25 of 25 faults; setup +18.78 ps at SS, hold +6.90 ps at FF,
``power_mw`` 50.587 mW), but the hand-off check failed: on the hand-off
parasitics the worst setup at SS was 9.53 ps, 9.25 ps under the sign-off's
18.78 ps on the same path, over the check's 8 ps. The spare stage had
taken the flow's worst setup from 15.15 to 9.10 ps. The path runs from
``u_core_ctrl.shadow_band_offset[4]`` to ``u_curve.position_s10[12]``; the
first sits on ``clknet_leaf_25_clk``, whose registers had 16.2 ps of setup
at least and which took three spare flops. They moved it by 4.35 ps and
the path by 7.1 ps, 2.4 ps a flop. The same path reads 11 ps less data
delay on the sign-off's extraction (909.17 against 920.20 ps of arrival),
so it is the worst on both and shows their whole difference.

Commit 0202a58 replaces the flat bar: a leaf takes no more spare flops
than keep each of its registers above the Vt recovery's 15 ps floor at
2.4 ps a flop. On the same routed layout the spare stage found 35 leaves
of ``clk`` with room for 87 flops, moved the flow's worst setup from 15.15
to 14.38 ps, and the spare check passed with every function cell within
16.0 um of a spare gate and 43.9 um of a spare flop. Run 040 signs off
that layout.

The planted fault of the new leakage ceiling (``retype_lvt_cells.sh``,
every fourth LVT cell of the final netlist made SLVT) read 119.3 uW and
failed ``make leakage`` with the ceiling's line; run 037's final netlist
(230a164e...) read 87.9 uW and failed it the same way.

The clock spread
----------------

Four runs of the clock tree script, each stopped before timing repair and
reporting every register's clock arrival at SS on the placement's
estimate, on commit 403446c's placed database (release 2.2's on its own):

.. list-table::
   :header-rows: 1

   * - Point in the tree script
     - Registers of gated leaves
     - Registers of ungated leaves
   * - release 3.0, tree built, memory gates not yet fed
     - 212.0 to 221.5 ps
     - 213.2 to 217.6 ps
   * - release 2.2, tree built and the memories fed
     - 223.7 to 229.5 ps
     - 223.7 to 234.7 ps
   * - release 3.0, tree built and the memory gates fed two nets up
     - 212.0 to 221.5 ps
     - 213.3 to 239.0 ps
   * - the same with a tap buffer at each feed (tried, not taken)
     - 212.0 to 221.5 ps
     - 213.3 to 226.1 ps

Feeding the gates moves whole groups of ungated leaves later by 17.8 to
22.3 ps. Two nets above the leaf are the tree's third-level nets
(``clknet_3_*``), driven by one BUFx4 or BUFx8 each for two to three tree
buffers; each gate sits beside its memory, so these nets now run to the
memories' edge as well, up to about 70 um (the gate of ``u_map_oo`` from
``clkbuf_3_4_0_clk`` at (117.4, 56.7) um to (74.0, 83.2) um). That is the
cause of the wider clock and port skew.

A trial put a tap buffer beside the tree buffer that each feed net already
reached, fed the gate from it, and took the feed one net higher
(``memory_gate_levels 3``) to keep the memories in step. Through routing
and the recovery on its own build folder: spread 18.1 ps at SS and
14.1 ps at FF, port skew 6.1 and 8.9 ps on the flow's extraction (release
3.0 as built: 28.2 and 19.0, 13.5 and 12.8 ps), memories -9.8 to +6.9 ps
from their registers at SS, slew at most 45.2 ps, 2,397 hold buffers
against 2,580, setup +27.3 ps before the recovery, 5,924 SLVT cells and
75.5 uW after it. The spare stage then stopped: with the tighter tree, 28
leaves of ``clk`` had room for 59 spare flops, where 82 groups need one,
because a leaf takes spare flops only within the block's own clock
spread. The tree change therefore waits for a spare leaf rule that does
not depend on the spread, and is not in release 3.0.
