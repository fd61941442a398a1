014 Release 1.1: functional ECO on release 1.0's layout
========================================================

Release 1.1 drives ``pix_out_data``, ``pix_out_sof`` and ``pix_out_eol`` to
0 in every cycle in which ``pix_out_valid`` is 0. It was made as an ECO on
release 1.0's routed database (``build/flow/final.odb``, final DEF SHA-256
364a01a1), with release 1.0's RTL and scripts unchanged.

Change
------

``eco/rtl.patch`` clears ``pix_out_data`` in reset and whenever the stage
before it holds no pixel, and ANDs the last ``sof_pipe`` and ``eol_pipe``
stage with the valid bit of the stage before. That changes the next state of
38 registers (``eco/registers.txt``), all on the ungated ``clk``, so no
output register moves behind a stage group's gate. Synthesis of the patched
RTL gave 27,538 cells by the sign-off command's count, against release 1.0's
27,385. The two netlists differ in 2,006 registers' cones by structure,
although the RTL changed only 38, so the ECO takes cones from the new
netlist for the 38 named registers alone, and the sign-off ``equiv`` check
proves every register of the result against the new netlist.

Estimate before the run
-----------------------

The new cones hold 47 cells with 49 inputs, all register outputs. The old
cones were expected to hold about as many gates, with their hold and repair
buffers. The estimate was 60 cells added (47 and up to 13 from slew and hold
repair) and 110 nets routed again (47 new, 49 inputs, 14 for repair), so
the goals of ``signoff/margay_pqe_eco.toml`` are at most 120 cells added,
at most 220 nets rerouted, and no cell moved.

ECO run
-------

``make eco-layout`` (``flow/eco_cones.py``, ``flow/eco_patch.tcl``) took
28 seconds on eight threads, the detailed route of the touched nets under
one second with no violation. The ECO found 96 cells in the release's cones
and swept the 91 that only those cones used. The other five still drive
loads outside the cones and stay. Each input of the new cones was mapped to
the buffer of its register's tree that had fed the old cones, so the new
cells load the same branches.

::

  ECO: the release's cones hold 96 cells
  ECO: 49 inputs mapped to the release's nets
  ECO: 47 cells added in the new cones, 91 cells of the release swept
  [WARNING DPL-9537] On the routed layout 2 cell(s) moved over 12 rows, eco_cell32117 by 15.6 um, since no place was free nearer.
  ECO: new cones placed, changed registers' worst setup 357.2 ps, hold 12.4 ps (placement estimate)
  ECO: 47 cells added, 91 removed, 0 resized, 97 nets to route
  ECO: routed, changed registers' worst setup 404.0 ps, hold 15.8 ps (flow extraction)

No repair was needed: the changed registers kept more than the 5 ps hold
margin at placement. ``eco_cell32117`` is the inverter of the reset input,
which had to go 15.6 um from its loads. The picture shows the new cells in
red, the removed ones in blue and the 38 changed registers in yellow
(``make eco-picture``):

.. image:: 014-eco-cells.png

.. list-table:: Figures of the ``frozen`` check and the goals
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Result
   * - ``cells_added``
     - 60
     - at most 120
     - 47
   * - ``cells_removed``
     -
     -
     - 91 (44 gates, 47 hold buffers), listed under ``[frozen] except``
   * - ``cells_resized``
     -
     -
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - 110
     - at most 220
     - 188

The estimate of nets was short by 78: the sign-off command counts the 91
removed nets as rerouted too (97 routed again and 91 removed). The figure
still lies within the goal. Ports, pins, pin order, outline and clock tree
are unchanged, and no cell of release 1.0 moved.

Sign-off
--------

``signoff run signoff/margay_pqe_eco.toml -j 8 --record`` on commit bc67ea7
(run 014) took 19 minutes and passed::

  PASS  frozen       7 of 7 items passed, 110 s
  PASS  equiv        6 of 6 items passed, 119 s
  PASS  slack        36 of 36 items passed, 144 s
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed, 650 s
  PASS  mutants      2 of 2 items passed, 701 s
  PASS  ir           2 of 2 items passed, 777 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       8 of 8 items passed, 314 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS margay_pqe_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The ``bench_change_reverted`` fault takes the RTL change back in a copy, and
the bench failed on it at its first idle cycle (``BENCH FAIL [smoke] cycle
12820: pix_out_data 72070c79e, sof 0, eol 0 while pix_out_valid is 0,
expected all 0``). The seven faults of the own checks were planted in the
ECO layout and the patched RTL and were all caught.

Timing
------

``make eco-timing`` times both releases in OpenSTA on the parasitics of
their own whole sign-off runs (run 011 for release 1.0, this run for
release 1.1), with the sign-off constraints of each mode. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Release
     - Mode
     - Corner
     - Design setup
     - Design hold
     - Changed registers setup
     - Changed registers hold
     - Pixel outputs setup
     - Pixel outputs hold
   * - 1.0
     - func
     - SS
     - 21.19
     - 21.06
     - 363.34
     - 79.18
     - 369.13
     - 103.00
   * - 1.0
     - func
     - FF
     - 254.68
     - 6.58
     - 613.69
     - 31.20
     - 449.29
     - 57.88
   * - 1.0
     - shift
     - SS
     - 212.58
     - 21.06
     - 4422.34
     - 79.18
     - 4428.13
     - 103.00
   * - 1.0
     - shift
     - FF
     - 254.68
     - 6.58
     - 4672.69
     - 31.20
     - 4508.29
     - 57.88
   * - 1.1
     - func
     - SS
     - 21.17
     - 21.06
     - 417.68
     - 46.50
     - 369.37
     - 103.20
   * - 1.1
     - func
     - FF
     - 254.68
     - 6.58
     - 648.13
     - 15.03
     - 449.42
     - 57.96
   * - 1.1
     - shift
     - SS
     - 212.58
     - 21.06
     - 4476.68
     - 46.50
     - 4428.37
     - 103.20
   * - 1.1
     - shift
     - FF
     - 254.68
     - 6.58
     - 4707.13
     - 15.03
     - 4508.42
     - 57.96

The paths into the changed registers start at the PQ evaluators'
``code_s28`` registers on the stage group 4 clock and pass the clamp and the
new clear gate. Their setup slack grew by 54 ps, because the release's hold
buffers on those paths went with the old cones, and their hold slack at FF
fell from 31.2 to 15.0 ps, which still clears the flow's 5 ps margin. The
worst path into them now is:

::

  Startpoint: u_pq_g.code_s28[1]$_DFF_P_ (clocked by clk)
  Endpoint: pix_out_data[13]$_DFF_P_ (clocked by clk)
    98.05   98.05   clock network delay (propagated)
    39.23  137.28 ^ u_pq_g.code_s28[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     6.50  143.78 v eco_cell49621/Y (AOI21x1_ASAP7_75t_L)
     0.11  143.89 v pix_out_data[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   119.66  119.66   clock network delay (propagated)
     8.00  127.66   clock uncertainty
    -2.09  125.57   clock reconvergence pessimism
     3.29  128.86   library hold time
                    slack 15.03 (release 1.1, func, FF)

Release 1.0's hold repair had put 47 buffers on these paths (on the worst,
into ``pix_out_data[11]``, ``hold3253`` added 14.8 ps and left 31.2 ps of
slack), because the ``code_s28`` registers sit behind the stage group 4 gate
and are clocked about 20 ps before the output registers. The new cones have
no such buffer and keep 15 ps.

The pixel outputs leave from the same registers as before, so their paths to
the pins did not change: the 375 ps output budget leaves 369.4 ps of setup
slack at SS and 58.0 ps of hold slack at FF, within 0.3 ps of release 1.0.
The design's worst setup and hold slack are those of release 1.0, on paths
that the ECO does not touch.

Power of blanking
-----------------

``make gating-power`` and ``make eco-gating-power`` estimate the power at
TT of the same window of full-rate lines and of drained blanking, on each
release's hand-off parasitics. The block's own power does not change:

.. list-table::
   :header-rows: 1

   * - Window
     - Release 1.0
     - Release 1.1
   * - Full-rate lines
     - 48.374 mW
     - 48.362 mW
   * - Drained blanking
     - 29.314 mW
     - 29.315 mW

In drained blanking release 1.0 holds the last codes on the bus and
release 1.1 holds zeros, so neither bus toggles there, and the block's
registers are as idle in both. The saving that the change is for lies in
the receiver, which registers the bus in every cycle: release 1.0's flags
followed ``pix_in_sof`` and ``pix_in_eol`` down the pipe between pixels,
and its code register loaded whatever the PQ stage held in every cycle.
The estimate does not include the receiver
or the wires between the blocks. Both figures rest on the memories'
typical-only views and are estimates.

Own checks on release 1.1
-------------------------

``make eco-own-checks`` ran every own check on the patched RTL and the ECO
layout:

::

  XPROP PASS: no control output unknown after reset
  SCAN PASS: 9 chains, 4779 flops, 1144 shifts
  gating: PASS on the RTL in build/eco/src
  gating: PASS on build/eco/final.v
  placed utilization 55.6% (cells, taps and macros)
  floorplan check: passed
  vt_mix: SLVT 7.27% (at most 32.0), RVT 39.00% (at least 35.0): pass
  leakage: cell leakage 84.6 uW before the recovery, 41.7 uW after: pass
  lef check: pass
  view compare: pass
  handoff check: pass

The Vt mix counts 31,363 cells against release 1.0's 31,407 (44 fewer),
and the leakage is unchanged at the shown precision. The hand-off check
read release 1.1's views (``make handoff``) back against its layout and
run 014's parasitics. Every port figure lies within 0.15 ps of release
1.0's comparison: within 1.3 ps of the flat netlist on the hand-off
parasitics (the three AXI valid hold arcs aside, up to 6.3 ps
pessimistic), and within 4.6 ps (FF), 6.9 ps (TT) and 11.3 ps (SS) of it on
the sign-off parasitics. The whole of ``make eco-own-checks`` took six
minutes.

Release 1.0 after the change
----------------------------

A whole run of ``signoff/margay_pqe.toml`` on the same commit, after the
ECO run, passed with the record unchanged, so the release 1.0
configuration and its faults still pass with the fault scripts that now
also take release 1.1's files::

  PASS  faults       7 of 7 items passed, 272 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS margay_pqe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What was not done
-----------------

- The ECO's estimate of nets did not count removed nets, which the sign-off
  command counts as rerouted.
- The bench runs on release 1.1's netlists only; release 1.0's netlists
  fail its idle check by design.
