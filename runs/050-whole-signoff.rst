050 Release 4.0: whole sign-off
===============================

``signoff run signoff/margay_pqe.toml -j 8 --record`` ran on release 4.0's
layout of run 049 (commit e69f897 builds it: final DEF 9871176a..., netlist
8c5757e6..., SHA-256), with the configuration of commit a41c7ec. Release
3.1's final DEF, against which ``frozen`` compares, came from run 047. The
record of the main figures went to ``runs/signoff.csv``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  frozen       2 of 2 items passed, 120 s
   PASS  parasitics   3 of 3 items passed, 133 s
   PASS  electrical   13 of 13 items passed, 135 s
   PASS  crossings    4 of 4 items passed, 140 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  corners      11 of 11 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  lvs          7 of 7 items passed, 213 s
   PASS  exceptions   3 of 3 items passed, 435 s
   PASS  clocks       16 of 16 items passed, 435 s
   PASS  constrained  19 of 19 items passed, 435 s
   PASS  sdc          21 of 21 items passed, 436 s
   PASS  routing      6 of 6 items passed, 458 s
   PASS  bench        16 of 16 items passed, 463 s
   PASS  rtl          7 of 7 items passed, 582 s
   PASS  macros       15 of 15 items passed, 616 s
   PASS  coverage     5 of 5 items passed, 687 s
   PASS  power        4 of 4 items passed, 690 s
   PASS  gatesim      24 of 24 items passed, 755 s
   PASS  ir           2 of 2 items passed, 786 s
   PASS  drc          3 of 3 items passed, 788 s
   PASS  mutants      2 of 2 items passed, 837 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       30 of 30 items passed, 423 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS margay_pqe: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures beside release 3.1's run 045:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 3.1
   * - Outline, ``die_area_um2``
     - 153.90 x 76.95 um, 11,842.6 um2 (goal at most 11,910)
     - 167.40 x 83.70 um, 14,011.4 um2
   * - ``frozen`` against release 3.1's final DEF
     - ports and pin order, 0 changes each
     - (drop-in, against release 3.0: 5 of 5)
   * - Setup at SS, ``func`` / ``shift``
     - +20.5 / +242.8 ps
     - +20.9 / +244.5 ps
   * - Hold at SS / TT / FF
     - +20.3 / +11.2 / +7.2 ps
     - +20.4 / +11.8 / +6.4 ps
   * - Clock skew, port skew (goals 13.95, 8.96 ps)
     - 12.08 ps, 6.39 ps
     - 11.57 ps, 5.77 ps
   * - ``clk`` port skew at SS / TT / FF
     - 4.95 / 6.16 / 6.39 ps
     - 5.76 / 5.77 / 4.77 ps
   * - Mean register arrival, ``clk`` at SS / TT / FF
     - 237.41 / 173.01 / 136.70 ps
     - 216.73 / 157.52 / 124.41 ps
   * - Mean register arrival, ``axi_clk`` at SS / TT / FF
     - 248.75 / 183.05 / 145.11 ps
     - 224.53 / 166.27 / 132.47 ps
   * - Power at TT on the workload (goal 57.0 mW)
     - 51.10 mW: memories 33.34, clock tree 3.42, registers 7.65, logic 6.69
     - 51.06 mW: 33.33, 3.41, 7.60, 6.71
   * - Static IR drop, VDD / VSS
     - 2.50% (17.5 mV, at ``u_pq_b``) / 1.04% (7.3 mV)
     - 2.10% / 1.57%
   * - Coverage; mutants all, control
     - 100%, 100%; 29 of 30, 19 of 20
     - the same
   * - ``rtl`` points on random cycles
     - 695 of 14,941
     - 696 of 14,941
   * - Planted faults
     - 30 of 30
     - 27 of 27 (run 045), 28 of 28 (run 046)
   * - Wire length, vias
     - 175,475 um, 326,768
     - 172,096 um, 323,949
   * - Utilization of the routed core
     - 69.7%
     - 58.9%

The static drop on VDD is worst at the PQ tables, 2.50%, close to the
floorplan trial's estimate of 2.57% (run 048), and 0.4 points above release
3.1's. The drop on VSS fell to 1.04%, with a VSS bump over the tables.

Own checks on this run's parasitics
-----------------------------------

``make memory-arrival`` passed. Every memory is 6.58 to 17.58 ps ahead of
its earliest driving register at FF and 20.44 to 30.29 ps ahead of its
drivers' mean at SS, with at most 27.58 ps of clock slew, and its inputs
hold 32.78 to 46.26 ps after repair at FF (release 3.1: 11.64 to 19.74,
31.91 to 36.63 and 27.75 ps). Release 4.0's memory branch carries two
delay buffers (run 049), and the memories lead their drivers' mean at SS
by about 10 ps less than in release 3.1.

``make handoff-check`` passed: the abstract is 153.900 x 76.950 um with 39
pins east, 183 north, 21 south and 63 west, 26 VDD and 25 VSS shapes on
M9, and obstructions at most 23 nm past the outline; every Liberty view
lies within 2.0 ps of flat timing on the hand-off parasitics; the hand-off
constraints give setup +15.64 ps and hold +20.63 ps at SS, and their clock
reference registers lie within 0.18 ps of the mean arrival.

``make memory-power`` counts each memory once: 31.06 mW with the kit views
and 26.56 mW with the stated figures scaled by each memory's clock share
(release 3.1: 31.02 and 26.52 mW).

The checks of run 049 (xprop, scan shift, gating, floorplan, Vt mix,
leakage, spares, reuse bench and memory clocks) ran on the same layout.
