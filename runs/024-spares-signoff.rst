024 Whole sign-off of release 2.1
=================================

Commit e8504e3 (spare stage of run 023, trial F) was signed off whole with
``signoff run signoff/margay_pqe.toml -j 6 --record``, then the hand-off
views were written again and every own check was run on the same layout.
The configuration signs off the layout with spares
(``build/spares/final.def`` and ``final.gds``) and compares it in
``frozen`` with release 2.0's final DEF, which this tree builds first.

Verdict
-------

::

   PASS  frozen       8 of 8 items passed, 107 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  clocks       16 of 16 items passed
   PASS  faults       12 of 12 items passed, 215 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS margay_pqe: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` found the ports, pins, pin order, outline, placement, clock tree
and M9 layer of release 2.0 unchanged, with the 84 spare flops as the only
new clock sinks (allowed by ``except``), and counted 1,260 cells added,
none removed, resized or moved, and 303 nets rerouted. The faults check
caught all 12 planted faults, among them the two of the spare check.

Trial D of run 023 had passed the same sign-off (SIGNOFF PASS, 30 checks),
but with the clock skew at 15.85 ps and the port skew at 10.46 ps, 1.82 and
1.28 ps over release 2.0's. That record was not kept, and trial F replaced
it.

Against release 2.0
-------------------

Release 2.0's figures are those of run 021.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 021)
     - Release 2.1 (run 024)
   * - Setup at SS, ``func`` and ``shift``
     - +21.5, +222.7 ps
     - +21.7, +223.4 ps
   * - Hold at SS, TT and FF
     - +19.7, +11.0, +5.9 ps
     - +16.9, +11.0, +5.9 ps
   * - Mean register arrival of ``clk`` at SS, TT and FF
     - 199.0, 144.0, 113.3 ps
     - 199.3, 144.3, 113.5 ps
   * - Mean register arrival of ``axi_clk`` at SS, TT and FF
     - 208.7, 153.1, 121.4 ps
     - 208.8, 153.2, 121.5 ps
   * - Clock skew, port skew
     - 14.0, 9.2 ps
     - 14.0, 9.0 ps
   * - Power at TT on the workload (memories)
     - 68.71 mW (51.51 mW)
     - 68.87 mW (51.51 mW)
   * - Clock power
     - 2.95 mW
     - 2.98 mW
   * - Static IR drop on VDD
     - 2.61% (18.3 mV)
     - 2.62% (18.3 mV)
   * - Placed cells, cell area
     - 34,420, 5,020.3 um2
     - 35,680, 5,157.4 um2
   * - Utilization of the core
     - 57.8%
     - 58.8%
   * - Throughput, latency
     - 1,247.7 Mpix/s, 29 cycles
     - 1,247.7 Mpix/s, 29 cycles

The mean arrivals are those of the hand-off check's flat timing on the
sign-off parasitics, to 0.1 ps. The sign-off's own figures are 199.29,
144.26 and 113.45 ps for ``clk`` and 208.83, 153.16 and 121.50 ps for
``axi_clk``, and its clock skew and port skew 13.97 and 8.97 ps.

Hold at SS fell by 2.8 ps, to 16.9 ps, on the scan input path from
``u_core_ctrl.shadow_band_scale[4]`` to ``u_core_ctrl.core_rdata[61]``
(SI), which is the worst hold at SS in both releases. The capturing
register sits on ``clknet_leaf_23_clk``, which carries three spare flops,
and its clock arrives 1.4 ps later in the sign-off (203.1 to 204.5 ps). The
other 1.4 ps lies in the data path and was not traced further. The block's
worst hold stays at FF (5.9 ps, unchanged).

Own checks
----------

All passed on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset
     - ``XPROP PASS``
   * - scan shift
     - 9 chains, 4,779 flops, 1,144 shifts; 84 spare flops out of the
       chains with SE and SI on tie cells
   * - clock gating, RTL and final netlist
     - pass; 3,565 of the 4,783 function flops behind a gate (74.5%), the
       84 spare flops left out
   * - floorplan
     - pass (release 2.0's placement)
   * - Vt mix
     - SLVT 20.12%, RVT 36.95% of the 34,420 function cells; with the
       spares 19.41% and 38.94% of 35,680
   * - leakage at TT
     - cells 123.9 uW before the recovery, 83.8 uW after, of which the
       spares 0.27 uW and the function's cells 83.5 uW
   * - spare check
     - 84 groups, 1,092 gates and flops, 168 tie cells, 137.2 um2; gates
       within 14.0 to 16.2 um of every function cell (bound 17 um), flops
       within 58.3 um (bound 60 um); ``SPARES PASS``
   * - hand-off views
     - pass; every view within 1.32 ps of flat timing on the hand-off
       parasitics, and flat timing on the sign-off parasitics repeats the
       sign-off's worst slacks

``make memory-power`` takes this run's power apart: the memories' kit views
carry 31.47 mW and their stated figures 20.04 mW, so the block draws
37.40 mW at TT on the workload with each memory counted once at its stated
figure.

Not run
-------

- ``signoff run --release`` was not run on this commit; it is run on the
  release commit (run 026).
