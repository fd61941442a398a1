030 Whole sign-off of release 2.2
=================================

``signoff run signoff/margay_pqe_eco.toml -j 8 --record`` on the ECO layout
of run 028, at commit bd5244e (the patch, the bench and model patches and
the incremental reference committed), wrote its figures to
``runs/signoff.csv`` under ``margay_pqe_eco`` and ended::

  PASS  frozen       7 of 7 items passed, 106 s
  PASS  slack        36 of 36 items passed, 119 s
  PASS  equiv        6 of 6 items passed, 191 s
  PASS  clocks       16 of 16 items passed, 332 s
  PASS  bench        16 of 16 items passed, 352 s
  PASS  coverage     5 of 5 items passed, 618 s
  PASS  gatesim      24 of 24 items passed, 682 s
  PASS  rtl          7 of 7 items passed, 728 s
  PASS  drc          3 of 3 items passed, 771 s
  PASS  mutants      2 of 2 items passed, 813 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       11 of 11 items passed, 343 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS margay_pqe_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` found ports, pins, pin order, outline, base layers, clock tree and
the M9 layer as release 2.1's final DEF has them; the goals held cells
added, removed, moved and resized at 0, and 41 nets were routed anew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Release 2.1 (run 024)
   * - Setup at SS, ``func`` and ``shift``
     - +21.712, +223.364 ps
     - +21.712, +223.363 ps
   * - Hold at SS, TT, FF
     - +16.306, +10.856, +5.803 ps
     - +16.933, +11.009, +5.875 ps
   * - Mean register arrival of ``clk`` at SS, TT, FF
     - 199.27, 144.24, 113.43 ps
     - 199.29, 144.26, 113.45 ps
   * - Mean register arrival of ``axi_clk`` at SS, TT, FF
     - 209.41, 153.56, 121.79 ps
     - 208.83, 153.16, 121.50 ps
   * - Clock skew, port skew
     - 13.954, 8.957 ps
     - 13.973, 8.966 ps
   * - Power at TT, IR drop
     - 68.872 mW, 2.616%
     - 68.871 mW, 2.616%
   * - ``rtl``: registers proved, points on random runs
     - 4,098 of 4,785; 687 of 14,920
     - (the same points, curve's blend)

The ``axi_clk`` registers arrive 0.58 ps later on the mean at SS, inside
the 1 ps of the target, though the clock tree's cells and wires are
release 2.1's; the cause was not traced. The worst hold at FF lost
0.07 ps.

Own checks
----------

``make handoff`` wrote release 2.2's views, ``make handoff-2.1`` release
2.1's, and ``make eco-own-checks`` passed: four-state reset with the STATUS
read (``0x00002000`` after the first sof pixel), scan shift (9 chains,
4,781 flops), clock gating on the patched RTL and the ECO netlist, the
floorplan check on the routed DEF (58.8%, chains 563 and 564), Vt mix
(SLVT 20.12%, RVT 36.95%), leakage (123.9 uW before the recovery, 83.8 uW
after), the spare check (13 spares as listed, no other loaded) and the
hand-off check on the ECO's parasitics. ``make eco-views`` compared the
views with release 2.1's, 588 port figures a corner: all within 2 ps but
``s_axi_rdata[13]`` (+4.52 ps late and +3.62 ps early at SS, +2.86 and
+2.33 ps at TT, +1.89 ps at FF), whose wire to its output buffer gained
0.72 fF of coupling to the rerouted STATUS answer decode ``_06001_``
(4.31 to 4.70 fF total on the sign-off extraction); without the
explanations the comparison fails.
