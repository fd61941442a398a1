013 Release 1.0
===============

Release 1.0 is commit a126cda: the RTL of commit ac31f07 with
``POLY_ARG_WIDTH`` 18, the layout of runs 007 and 008, the hand-off steps
and checks of run 012 and the kit location set once in the Makefile.

Release run
-----------

``signoff run signoff/margay_pqe.toml --release -j 8`` on commit a126cda,
in the working checkout, took 18 minutes and passed with nothing open. The
report carries ``"release": true`` and no check left out::

  PASS  slack        36 of 36 items passed, 117 s
  PASS  clocks       16 of 16 items passed, 340 s
  PASS  ir           2 of 2 items passed, 550 s
  PASS  drc          3 of 3 items passed, 550 s
  PASS  faults       7 of 7 items passed, 250 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS margay_pqe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The planted faults now run their checks through make (``make -s
scan-shift`` and so on), which passes the kit location, and all seven were
caught. ``tb/pending`` keeps its three rows, which name the project's own
items and are judged by no sign-off check.

Clean checkout
--------------

A fresh clone of commit a126cda, with an empty build folder, was rebuilt
with ``make layout``, ``make signoff`` and then ``make handoff``:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make layout``
     - about 6 minutes (beside the release run)
     - final DEF SHA-256 364a01a1, the same as runs 007 to 012
   * - ``make signoff``
     - 22 minutes
     - SIGNOFF PASS, 30 passed, faults 7 of 7, record 21 of 21 within 2%,
       then every own check passed
   * - ``make handoff``
     - 0 seconds
     - nothing to redo, the views of ``make signoff`` stand

The own checks printed::

  XPROP PASS: no control output unknown after reset
  SCAN PASS: 9 chains, 4779 flops, 1144 shifts
  GATING PASS   (RTL and final netlist)
  floorplan check: passed
  FIGURE vt_slvt_pct 7.26 (2279 of 31407 cells)
  FIGURE vt_rvt_pct 39.24 (12324 of 31407 cells)
  FIGURE leakage_before_recovery_cells_mw 0.0846
  FIGURE leakage_after_recovery_cells_mw 0.0417
  lef check: pass
  view compare: pass
  handoff check: pass

The hand-off check's comparison file was identical, line for line, to the
one of run 012.

README figures against the run
------------------------------

Every figure of the README's targets table was read off this run, except
the starting utilization (run 005) and the power of blanking against active
lines (run 010), which ``make signoff`` does not measure.

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Clean checkout
   * - Setup at SS, ``func`` and ``shift``
     - +21.2 ps, +212.6 ps
     - +21.185 ps, +212.582 ps
   * - Hold at SS and FF
     - +21.1 ps, +6.6 ps
     - +21.062 ps, +6.580 ps
   * - Latency, spread
     - 29 cycles, 0
     - 29 (min 29, max 29), 0
   * - Throughput
     - 1,060.8 Mpix/s
     - 1,060.8 Mpix/s
   * - IR drop
     - VDD 2.22%, VSS 1.66%
     - VDD 2.2194%, VSS 1.6556%
   * - Vt mix
     - SLVT 7.26%, RVT 39.24%
     - SLVT 7.26%, RVT 39.24%
   * - Cell leakage at TT
     - 84.6 uW before, 41.7 uW after
     - 0.0846 mW, 0.0417 mW
   * - Routed utilization
     - 55.7%
     - 55.66%
   * - Outline and die area
     - 167.40 x 83.70 um, 14,011 um2
     - 167.4 x 83.7 um, 14,011.38 um2
   * - Memories
     - nine, 3,013.2 um2
     - 3,013.248 um2
   * - Size
     - 27,385 synthesized, 31,407 placed
     - 27,385, 31,407
   * - Coverage
     - 100% and 100%
     - 100.0% lines, 100.0% branches
   * - Mutants
     - 29 of 30, 19 of 20
     - 96.7%, 95.0%
   * - DRC and routing
     - clean
     - 0 DRC markers outside the stock classes, 0 router violations
   * - Power at TT
     - 57.6 mW
     - 57.611 mW (memories 43.933 mW)
   * - Scan
     - 4,779 flops, 9 chains
     - 4,779 flops, 9 chains, shift passes
   * - Clock gating
     - every due pulse, none drained
     - GATING PASS on the RTL and the final netlist
   * - Planted faults
     - 7 of 7
     - 7 of 7
   * - Hand-off views
     - 1.3 ps on the hand-off parasitics, 4.6 (FF) to 11.3 ps (SS) on the
       sign-off parasitics
     - the same, and the same 85 figures over 5 ps at SS

The first reading of this run showed that run 012's record and the
documents had the view within 0.6 ps of the flat netlist on the hand-off
parasitics. That held for the outputs alone; ``map_valid`` reaches 1.3 ps at
TT, and the documents now say 1.3 ps. The run also showed ``scan_in``
accepted up to 3.6 ps earlier at FF than the sign-off parasitics allow,
which the integration notes now give with the hold margin.

Not run
-------

CI (``.ci/run`` with an empty HOME) ran on another clean clone of commit
a126cda and passed, 8 checks in 705 seconds. The power of blanking and the
starting utilization were not measured again.
