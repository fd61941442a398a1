040 Release 3.0: whole sign-off with --record, new Vt recovery
==============================================================

``signoff run signoff/margay_pqe.toml -j 8 --record`` on the layout of
commit 0202a58: release 3.0's flow with the Vt recovery of commit 5ecf758,
the leakage ceiling and its planted fault of commit 24f37a1, and the spare
leaves of commit 0202a58 (run 039), built by ``make layout``. Up to
routing its databases are those of commit 403446c (``closed.def`` the same
file), and up to the ECO those of run 039's layouts. Release 2.2's final DEF for the drop-in
check came from run 032's rebuild, checked by SHA-256 (8a4e8b56...).

Result: ``SIGNOFF PASS margay_pqe: 30 passed; not applicable: antenna,
rebuilt, levels, record``; ``frozen`` 5 of 5 (ports, pins, pin order,
outline, M9 against release 2.2), ``faults`` 25 of 25, ``goals`` 7 of 7,
19 figures written to ``runs/signoff.csv``. Final DEF
5872c5d0fcd800a3..., final netlist bd050f486c0af4b5... (SHA-256).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 030)
     - Release 3.0, first layout (run 037)
     - Release 3.0 (this run)
   * - setup at SS, ``func`` and ``shift``
     - +21.7, +223.4 ps
     - +20.5, +242.7 ps
     - +20.2, +242.6 ps
   * - hold at SS, TT, FF
     - +16.3, +10.9, +5.8 ps
     - +18.4, +11.2, +7.7 ps
     - +20.3, +12.1, +7.6 ps
   * - ``power_mw`` (goal at most 57.0)
     - 68.87 mW
     - 50.70 mW
     - 50.58 mW
   * - clock tree, registers, logic, memories
     - 2.98, 7.59, 6.78, 51.51 mW
     - 2.88, 7.65, 6.84, 33.33 mW
     - 2.88, 7.63, 6.75, 33.33 mW
   * - static IR drop
     - 2.62%
     - 2.10%
     - 2.10% (14.7 mV)
   * - placed cells, utilization
     - 35,680, 58.8%
     - 35,356, 58.8%
     - 35,356, 58.8%
   * - clock skew, port skew
     - 13.95, 8.96 ps
     - 25.83, 16.08 ps
     - 25.77, 16.08 ps
   * - mean clock arrival at SS: clk, axi_clk
     - 199.27, 209.41 ps
     - 193.93, 196.68 ps
     - 193.92, 196.67 ps
   * - coverage (lines, branches)
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants (all, control)
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 10 and 101, as in run 037)
   * - ``rtl``: compare points on random cycles
     - 687 of 14,920
     - 694 of 14,941
     - 694 of 14,941
   * - SLVT, RVT of the function's cells (``make vt-mix``)
     - 20.12%, 36.95%
     - 21.29%, 37.34%
     - 17.66%, 38.30%
   * - cells' TT leakage before, after the recovery (``make leakage``)
     - 123.9, 83.8 uW
     - 129.4, 87.9 uW
     - 129.4, 76.1 uW (ceiling 83.8 uW)

``faults`` planted the new ``leakage_over_ceiling``: ``make leakage`` on
the faulted netlist failed with ``above the ceiling of``.

Own checks
----------

``make own-checks`` on this layout after the sign-off, exit 0, 20 minutes:

- four-state reset: STATUS 00002000 after the first sof pixel, ``XPROP
  PASS``
- scan shift: 9 chains, 4,785 flops, 1,146 shifts, ``SCAN PASS``
- clock gating on the RTL and the final netlist: the four stage gates pulse
  exactly with their enables, and all nine memory clocks stay idle in the
  369 rises of vertical blanking with no beat or table access, ``GATING
  PASS`` on both
- floorplan and scan targets: pass
- Vt mix: SLVT 17.66%, RVT 38.30% of the function's cells, pass
- leakage: 129.4 uW before the recovery, 76.1 uW after (ceiling 83.8 uW),
  pass
- spare check: 84 groups, every function cell within 15.98 um of a spare
  gate of each kind and 43.88 um of a spare flop, ``SPARES PASS``
- hand-off check: worst setup at SS 20.23 ps on the sign-off parasitics and
  15.04 ps on the hand-off parasitics (5.19 ps apart), hold 20.32 and
  21.05 ps; view compare pass, ``handoff check: pass``
- map word reuse bench, 13 cases, on the RTL and the final netlist:
  ``REUSE PASS`` on both
- memory clock check, 13 runs each, on the RTL and on the final netlist
  (803 s): ``MEMCLOCK PASS`` on both; workload shares 0.45% for each map
  bank, 71.84% for the curve banks, 71.32% for the PQ tables
- memory power: 50.58 mW as the sign-off counts it; each memory once,
  30.54 mW with the kit views and 26.05 mW with the stated figures scaled
  by clock share
