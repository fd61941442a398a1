053 Release 4.1: two layouts and their whole sign-offs
=====================================================

Release 4.1 is release 4.0 with each ready gated after its register by the
synchronized reset (commit 11b27e4) and with ``scan_en`` free in the shift
mode (commit 35a8fc1). Both changes need a new netlist, so ``make layout``
ran the whole flow in release 4.0's floorplan, twice.

First layout
------------

The first layout (commits 35a8fc1 and fedbea0, release 4.0's synthesis
script) passed the whole sign-off with ``--record``: SIGNOFF PASS with 30
checks, ``frozen`` 5 of 5 against release 4.0's final DEF, ``goals`` 9 of 9,
faults 30 of 30. It was not taken, because its datapath came out slower
and leakier than release 4.0's. Synthesis said why:

.. code-block:: text

   Note: [FLOW-040] 30052 cells, 4789 of them registers, area 7172.5; the clock of 800 ps is missed by 24 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from u_rst_sync_core.rst$_DFF_P_/QN to map_ready

The synthesis estimate counts port budgets on a real clock from the clock's
source, so an output path loses the estimated tree depth, while the
layout's budgets count from the mean register arrival. Release 4.0's
``map_ready`` path (register and inverter) already had only 0.03 ps to spare
in that estimate, and the gate after the register took it to -24 ps. With
the clock read as missed, the rest of the netlist was built worse. These
syntheses, each of the same RTL, were compared before the second layout:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - WNS, ideal clocks (ps)
     - TNS (ps)
   * - release 4.0's RTL and script
     - 30,155
     - -51.2
     - -8,199
   * - release 4.1's RTL, release 4.0's script (first layout)
     - 30,052
     - -69.7
     - -12,582
   * - the same with ``map_ready``'s output delay at 300 ps, as a probe
       only
     - 30,142
     - -44.2
     - -4,075
   * - the same with a latency of 1 ps on both clocks, as a probe only
     - 30,066
     - -83.4
     - -9,283
   * - the same with 230 ps on both clocks, as a probe only
     - 30,154
     - -54.0
     - -8,481
   * - 230 ps on ``clk`` and 245 ps on ``axi_clk``, the first layout's mean
       register arrivals at SS (commit b07044a, second layout)
     - 30,317
     - -58.8
     - -5,645

The probe with the relaxed output delay shows that the ready's path caused
the slower build. The latency that the estimate then uses must be the
tree's real depth, since 1 ps built a worse netlist than 230 ps, so the
synthesis script takes the mean register arrivals that the first layout
measured (``Clock figures: SS clk mean 230.27 ps``, ``axi_clk mean
245.35 ps``).

Second layout
-------------

The second layout ran from synthesis to the hand-off views on commit
b07044a, in a separate checkout, and its build folder was then copied into
this checkout's, where ``make layout`` found every stage up to date. Commit
777da44 added the shift-mode reports of the paths from ``scan_en``, and
``make layout`` reran the hand-off stage alone. Final DEF ab101932...,
netlist 838f2bb3....

``signoff run signoff/margay_pqe.toml -j 8 --record`` on it:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 150 s
   PASS  slack        36 of 36 items passed, 204 s
   PASS  crossings    6 of 6 items passed, 243 s
   PASS  coverage     5 of 5 items passed, 495 s
   PASS  clocks       16 of 16 items passed, 587 s
   PASS  bench        16 of 16 items passed, 764 s
   PASS  power        4 of 4 items passed, 854 s
   PASS  ir           2 of 2 items passed, 965 s
   PASS  gatesim      24 of 24 items passed, 965 s
   PASS  mutants      2 of 2 items passed, 1039 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       30 of 30 items passed, 507 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS margay_pqe: 30 passed; not applicable: antenna, rebuilt, levels, record

Every other check passed too. The mutants that survived are 10 and 99 (the
table access condition that clears ``word_held`` inverted, numbered 101
before the RTL changed), which the memory clock check's planted faults
cover.

.. list-table:: The two layouts beside release 4.0
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout (release 4.1)
     - Release 4.0 (run 050)
   * - Function cells, SLVT share after the recovery
     - 35,123, 18.58%
     - 34,701, 16.02%
     - 34,691, 15.92%
   * - Cell leakage at TT, before and after the recovery (uW)
     - 142.1, 82.0
     - 130.3, 72.2
     - 133.4, 72.0
   * - Setup at SS, ``func`` and ``shift`` (ps)
     - +20.5, +242.7
     - +21.9, +240.3
     - +20.5, +242.8
   * - Hold at SS and FF (ps)
     - +20.3, +6.2
     - +17.5, +5.4
     - +20.3, +7.2
   * - Mean ``clk`` arrival at SS (ps), tree levels
     - 229.82, 8
     - 208.71, 7
     - 237.41, 8
   * - Clock skew, port skew (ps)
     - 12.04, 6.31
     - 13.05, 6.82
     - 12.08, 6.39
   * - ``power_mw`` (mW)
     - 51.23
     - 51.11
     - 51.10
   * - IR drop, VDD (%)
     - 2.50
     - 2.50
     - 2.50

The port skew of 6.82 ps is the shift mode's at FF, where every scan flop
behind ``scan_en`` is a port register. The functional mode's is 5.77 ps.

The readys and scan_en
----------------------

On the hand-off netlist and parasitics (``report_checks`` in OpenSTA, a
session per corner, with the functional constraints), ``map_ready`` has
+97.2 ps of setup at SS from ``u_rst_sync_core.rst`` and +64.4 ps of hold
at FF, and the AXI readys at least +411.1 ps of setup at SS and +66.8 ps of
hold at FF. The hand-off's shift-mode reports give the paths from
``scan_en``:

.. code-block:: text

   timing_shift_SS_scan_en.txt   setup group clk  u_pq_b.code_s28[1]$_DFF_P_/SE   3072.40 (MET)
   timing_shift_FF_scan_en.txt   hold group clk   u_curve.blend_s16[23]$_DFF_P_/SE  31.20 (MET)

Own checks
----------

Each line of ``make own-checks`` ran on the second layout by hand, after
the sign-off for the three that read its output, and each passed:
``XPROP PASS``, ``SCAN PASS: 9 chains, 4785 flops, 1146 shifts``, the clock
gating check on the RTL and the netlist, the floorplan check (start
65.0%, placed 66.9%), the Vt mix (SLVT 16.02%, RVT 38.64%), the leakage
(130.3 uW before, 72.2 uW after, ceiling 83.8 uW), ``SPARES PASS``
(gates within 15.04 um, flops within 13.28 um), ``REUSE PASS`` on the RTL
and the netlist, ``MEMCLOCK PASS`` on the RTL and the netlist, the
hand-off check (``view compare: pass``), ``MEMORY ARRIVAL PASS`` (at FF
every memory 1.34 to 12.27 ps ahead of its earliest driver, at SS 9.51 to
23.38 ps ahead of its drivers' mean, slew at most 27.30 ps, input hold at
FF 29.41 to 35.81 ps) and the memory power (31.07 mW with the kit views,
26.56 mW with the stated figures scaled).

What was not run
----------------

The own checks did not run on the first layout. The syntheses marked as
probes in the table above were not laid out.
