045 Release 3.1: routing, Vt recovery and the whole sign-off
============================================================

The layout of commit 0295867, built by ``make layout`` from synthesis on
(final DEF 94ee1259..., netlist 6e59f484..., SHA-256), with tree D of run
044. ``signoff run signoff/margay_pqe.toml -j 8 --record`` ran on it.

The configuration of that commit named the wrong drop-in reference: a
path rewrite from ``build/spares`` to ``build/flow`` had also turned
``[frozen]`` start into ``build/release-3.0/src/build/flow/final.def``,
release 3.0's routed layout before its spare stage (7f7dc293...), not its
final DEF. The two have the same outline, pins and M9 lines, so the
comparison's verdict stands, but it is not the one the release asks for.
The path is corrected to ``build/release-3.0/src/build/spares/final.def``
(5872c5d0..., rebuilt by run 042 and checked by its SHA-256), and
``--only frozen`` on the same layout with it gave ``PASS frozen 5 of 5
items passed``. The release run (046) runs the whole sign-off with it.

Routing, recovery and ECO
-------------------------

.. list-table:: Flow figures, ``build/flow`` reports
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.0 (runs 039 and 040)
   * - Setup at SS after routing, before the recovery
     - +38.2 ps
     - +29.9 ps
   * - Hold buffers put in by the tree and routing stages
     - 2,697
     - 2,580
   * - SLVT, LVT, RVT after the recovery (function cells)
     - 5,720, 15,424, 13,087 of 34,231 (16.71%, 45.06%, 38.23%)
     - 6,020, 15,018, 13,058 of 34,096 (17.66%, 44.05%, 38.30%)
   * - Cells' TT leakage before and after the recovery
     - 117.7 uW, 71.4 uW
     - 129.4 uW, 76.1 uW
   * - ECO
     - nothing to repair: setup +15.05 ps, hold +6.59 ps
     - nothing to repair

The recovery now leaves the spare cells out of its count and its
candidates by name, since they are in the layout before it runs; its
mix is judged on the function's cells as ``make vt-mix`` judges it.
The tighter tree costs 117 more hold buffers but gives 8.3 ps more setup
before the recovery, which keeps 300 fewer cells in SLVT.

Clock figures of the final layout on the flow's extraction (``make
clock-figures``):

.. code-block:: text

   Clock figures: SS clk spread skew        10.39 ps
   Clock figures: SS clk port skew           5.16 ps
   Clock figures: TT clk spread skew        11.58 ps
   Clock figures: TT clk port skew           6.02 ps
   Clock figures: FF clk spread skew        11.35 ps
   Clock figures: FF clk port skew           5.39 ps
   Clock figures: SS axi_clk spread skew     1.76 ps
   Clock figures: FF axi_clk spread skew     2.41 ps

Sign-off
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 115 s
   PASS  slack        36 of 36 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 464 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       27 of 27 items passed, 536 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS margay_pqe: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 045)
     - Release 3.0 (run 040)
     - Release 2.2 (run 030)
   * - Setup at SS, ``func`` and ``shift``
     - +20.9 ps, +244.5 ps
     - +20.2 ps, +242.6 ps
     - +21.7 ps, +223.4 ps
   * - Hold at SS, TT, FF
     - +20.4, +11.8, +6.4 ps
     - +20.3, +12.1, +7.6 ps
     - +16.3, -, +5.8 ps
   * - Clock skew (goal 13.95 ps)
     - 11.57 ps
     - 25.77 ps
     - 13.95 ps
   * - Port skew (goal 8.96 ps), ``clk`` at SS, TT, FF
     - 5.77 ps; 5.76, 5.77, 4.77 ps
     - 16.08 ps; 16.08, 13.31, 12.78 ps
     - 8.96 ps
   * - Mean register arrival of ``clk`` at SS, TT, FF
     - 216.73, 157.52, 124.41 ps
     - 193.92, 139.98, 110.08 ps
     - 199.27, 144.24, 113.43 ps
   * - Mean register arrival of ``axi_clk`` at SS, TT, FF
     - 224.53, 166.27, 132.47 ps
     - 196.67, 144.43, 114.49 ps
     - 209.41, 153.56, 121.79 ps
   * - ``power_mw`` (goal 57.0 mW)
     - 51.06 mW
     - 50.58 mW
     - 68.87 mW
   * - Memories, clock tree, registers, logic
     - 33.33, 3.41, 7.60, 6.71 mW
     - 33.33, 2.88, 7.63, 6.75 mW
     -
   * - IR drop, VDD and VSS
     - 2.10% (14.7 mV), 1.57%
     - 2.10%
     - 2.62%
   * - Utilization, placed cells
     - 58.9%, 35,491
     - 58.8%, 35,356
     - 58.8%, 35,680
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20

The clock tree's power rises by 0.53 mW: the memory branch's buffers are
BUFx12f, and the register tree has more buffers under the tighter skew
bound. The mean arrival of ``clk`` is 22.8 ps later than release 3.0's at
SS, and ``axi_clk`` follows ``clk`` by 7.8 ps. The faults check ran the
27 faults of the configuration at the start of the run; the memory arrival
fault was added to it after that and runs in the release run.

Own checks
----------

``make own-checks`` on the same layout and the parasitics of this run
ended with exit 0, every line passing:

.. code-block:: text

   XPROP PASS: no control output unknown after reset
   SCAN PASS: 9 chains, 4785 flops, 1146 shifts
   gating: all 9 memory clocks idle in 369 rises of vertical blanking with no beat or table access
   vt_mix: SLVT 16.71% (at most 32.0), RVT 38.23% (at least 35.0): pass
   leakage: cell leakage 117.7 uW before the recovery, 71.4 uW after (ceiling 83.8 uW): pass
   SPARES PASS
   handoff check: pass
   reuse bench: PASS on build/flow/final.v
   MEMCLOCK PASS
   MEMORY ARRIVAL PASS
   memory power: (a) kit views, stated figures removed: 31.02 mW
   memory power: (b) stated figures scaled by clock share: 26.52 mW

The spare check read every group's middle within 0.93 um of its committed
place and every flop within 0.94 um of it, every function cell within
16.39 um of a spare gate of each kind and 14.53 um of a spare flop, and 84
flops on 35 ungated leaves. The memory clock shares on the final netlist
are release 3.0's: map banks 0.45% each, curve banks 71.84%, PQ tables
71.32%.

.. list-table:: Memory arrival check on this run's parasitics, ps
   :header-rows: 1

   * - Memory
     - SS, after the drivers' mean
     - FF, after the earliest driver
     - Slew at SS
     - Hold at the inputs at FF
   * - ``u_curve.u_curve_even``
     - -33.91
     - -16.81
     - 27.75
     - 34.34
   * - ``u_curve.u_curve_odd``
     - -36.52
     - -18.01
     - 26.89
     - 33.17
   * - ``u_map.u_map_ee``
     - -36.63
     - -19.46
     - 27.23
     - 29.58
   * - ``u_map.u_map_eo``
     - -35.49
     - -19.74
     - 26.99
     - 26.44
   * - ``u_map.u_map_oe``
     - -36.10
     - -18.12
     - 26.41
     - 29.68
   * - ``u_map.u_map_oo``
     - -33.17
     - -17.46
     - 27.02
     - 32.37
   * - ``u_pq_b.u_table``
     - -32.48
     - -12.28
     - 27.13
     - 35.77
   * - ``u_pq_g.u_table``
     - -32.51
     - -12.56
     - 27.04
     - 35.97
   * - ``u_pq_r.u_table``
     - -31.91
     - -11.64
     - 27.01
     - 34.27

Release 3.0 fails the same check on its own sign-off parasitics (run 040):
``u_pq_b.u_table`` arrives 1.18 ps after its earliest driver,
``u_pq_b.ram_addr[1]``, at FF, and its memory input hold after repair was
25.1 to 29.7 ps at FF.
