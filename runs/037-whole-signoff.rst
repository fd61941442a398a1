037 Release 3.0: whole sign-off with --record
=============================================

``signoff run signoff/margay_pqe.toml -j 8 --record`` on the layout of
commit 403446c (configuration of commit ccde343 less the last three
faults, which were added while it ran; the release run 038 carries them).
Release 2.2's final DEF for the drop-in check came from run 032's rebuild,
checked by SHA-256 (8a4e8b56...).

Result: ``SIGNOFF PASS margay_pqe: 30 passed; not applicable: antenna,
rebuilt, levels, record``; ``frozen`` 5 of 5 (ports, pins, pin order,
outline, M9 against release 2.2), ``faults`` 21 of 21, ``goals`` 7 of 7,
19 figures written to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 030)
     - Release 3.0
   * - setup at SS, ``func`` and ``shift``
     - +21.7, +223.4 ps
     - +20.5, +242.7 ps
   * - hold at SS, TT, FF
     - +16.3, +10.9, +5.8 ps
     - +18.4, +11.2, +7.7 ps
   * - ``power_mw`` (goal at most 57.0)
     - 68.87 mW
     - 50.70 mW
   * - static IR drop
     - 2.62%
     - 2.10% (14.7 mV)
   * - placed cells, utilization
     - 35,680, 58.8%
     - 35,356, 58.8%
   * - clock skew, port skew
     - 13.95, 8.96 ps
     - 25.83, 16.08 ps
   * - mean clock arrival at SS: clk, axi_clk
     - 199.27, 209.41 ps
     - 193.93, 196.68 ps
   * - coverage (lines, branches)
     - 100%, 100%
     - 100%, 100%
   * - mutants (all, control)
     - 30 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - ``rtl``: compare points on random cycles
     - 687 of 14,920
     - 694 of 14,941

The two surviving mutants are number 10 (``read_s2`` stuck at 0 as the
condition that sets ``word_held``) and number 101 (the table condition
that clears ``word_held`` inverted). Both only make the map banks read
more often, so no output of the testbench changes. The memory clock check
fails on each (planted as ``keep_map_word_unread.patch`` and
``clear_map_word_off_table.patch``), on the testbench's own runs and on
the reuse bench.

Own checks on this layout, all passing: four-state reset (STATUS
00002000 after the first sof pixel), scan shift (9 chains, 4,785 flops),
clock gating on the RTL and the final netlist (every memory idle in 369
rises of vertical blanking without a beat or a table access), floorplan,
Vt mix (SLVT 21.29%, RVT 37.34%), leakage (129.4 uW before the recovery,
87.9 uW after), spare check (84 groups, flops within 56.9 um), hand-off
read-back (views compared, pass), the reuse bench on the RTL and the final
netlist, the memory clock check on both (13 runs each, 11 minutes on the
netlist), and the memory power report (run 036).
