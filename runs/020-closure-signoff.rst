020 Closure at 800 ps and the whole sign-off
============================================

This run rebuilt release 2.0 from synthesis to GDS with the fixes that run
016 called for (commits adfbb47 and 0cc194a), and then ran the whole
sign-off on it. The RTL is release 1.1's, merged into the sources at commit
1acfa5a and not changed since. The layout of this run is the one that the
README's figures describe until a later run replaces it.

Flow
----

Synthesis against a late derate 5% above the layout's built 29,898 cells
(7,146.4 um2), 1% more area than run 016's netlist. The starting
utilization is 54.5% by the floorplan check, against the 53% that set the
outline (57.2% allowed), and placement ends at 55.2% (58.4% allowed).

Setup repair now aims at 25 ps. The table gives the worst setup slack at SS
after each stage, on the flow's own wire estimate or extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 016 (ps)
     - Run 020 (ps)
   * - placement, ideal clocks
     - 12.7
     - 38.5
   * - clock tree, after repair
     - -16.0
     - 31.0
   * - routing, extracted
     - 3.7
     - 28.9
   * - Vt recovery
     - stopped
     - 15.4
   * - ECO
     - not reached
     - 15.4 (nothing to repair)

Hold after routing was 18.1 ps at SS and 5.9 ps at FF, and 6.4 ps at FF
after the recovery. The global route of the routed stage had no overflow
(13.7% of the tracks used, tightest 2.3 um spot at 118% of what the
detailed router fills easily), and the detailed router ended with no
violation. The congestion map of the final layout is
``runs/020-congestion.png``. It has its busiest tiles at the pin edges of
the PQ tables and under the western map banks, where run 016's placement
had them, and its worst tile uses 86% of its tracks.

The Vt recovery moved 15,926 cells and left 6,040 SLVT (17.8%), 15,331 LVT
(45.1%) and 12,593 RVT (37.1%) of 33,964 cells. The cells' leakage at TT
fell from 106.7 to 72.1 uW.

Every endpoint of the final layout, routed and extracted by the flow with
propagated clocks, by clock pair and unit (``flow/endpoints.tcl``, stage
``final``):

.. list-table::
   :header-rows: 1

   * - Clock pair
     - Unit
     - WNS (ps)
     - Endpoints
     - Under 40 ps
   * - ``clk`` to ``clk``
     - ``u_curve``
     - 15.4
     - 1,514
     - 107
   * - ``clk`` to ``clk``
     - ``u_pq_b``, ``u_pq_g``, ``u_pq_r``
     - 15.6, 16.5, 17.0
     - 558 each
     - 37, 41, 28
   * - ``clk`` to ``clk``
     - ``u_gain``
     - 15.7
     - 264
     - 49
   * - ``clk`` to ``clk``
     - ``u_luma``
     - 17.4
     - 520
     - 43
   * - ``clk`` to ``clk``
     - ``u_map``
     - 18.4
     - 1,580
     - 29
   * - ``clk`` to ``clk``
     - ``u_exp2``
     - 18.9
     - 431
     - 31
   * - ``clk`` to ``clk``
     - ``u_core_ctrl``
     - 26.8
     - 318
     - 2
   * - ``axi_clk`` to ``clk``
     - ``u_core_ctrl``, ``u_map``
     - 30.0, 84.6
     - 130, 51
     - 1, 0
   * - inputs
     - ``u_map`` (map stream)
     - 65.3
     - 136
     - 0
   * - outputs
     - top level
     - 83.8
     - 90
     - 0
   * - ``clk`` to ``axi_clk``
     - ``u_axi``
     - 109.7
     - 205
     - 0
   * - ``clk`` to ``clk``
     - clock gate enables ``g1`` to ``g4``
     - 168.6 to 191.4
     - 4
     - 0

Sign-off
--------

The whole run (``signoff run signoff/margay_pqe.toml -j 8``) passed 30
checks and failed one::

  PASS  frozen       5 of 5 items passed, 92 s
  PASS  slack        36 of 36 items passed, 124 s
  PASS  ir           2 of 2 items passed, 631 s
  PASS  mutants      2 of 2 items passed, 704 s
  PASS  faults       7 of 7 items passed, 183 s
  FAIL  record       15 of 21 items passed, 0 s
          fail period_ns: 0.8, recorded as 0.941 (within 0.0188)
  SIGNOFF FAIL margay_pqe (not signed off): 30 passed; failed: record

The record still held release 1.0's figures under the configuration's
name, which a run at 800 ps cannot repeat. The figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Release 1.1 (run 014)
   * - Setup slack at SS (``func``, ``shift``)
     - +21.4 ps, +224.7 ps
     - +21.2 ps, +212.6 ps
   * - Hold slack at SS and FF
     - +17.8 ps, +6.3 ps
     - +21.1 ps, +6.6 ps
   * - Throughput of the workload run
     - 1,247.7 Mpix/s
     - 1,060.8 Mpix/s
   * - Latency
     - 29 cycles, spread 0
     - 29 cycles, spread 0
   * - Synthesized and placed cells
     - 29,889 and 33,964
     - 27,538 and 31,363
   * - Cell area, utilization of the final layout
     - 4,979.4 um2, 57.5%
     - 4,711.8 um2, 55.6%
   * - Power at TT on the workload (estimate)
     - 68.5 mW
     - 57.6 mW
   * - Static IR drop (estimate)
     - 2.61% (18.3 mV)
     - 2.22%
   * - Coverage, mutants
     - 100% and 100%, 30 of 30 and 20 of 20
     - the same

The ``frozen`` check compared the final DEF with release 1.1's (final DEF
SHA-256 f453c8fa, rebuilt from commit 6f05d28) and found ports, pins, pin
order, outline and the M9 layer unchanged. The DRC deck ran on 36 of the
153 windows, as before.

The project's own checks (``make own-checks``) then passed: the four-state
reset check, the scan shift through nine chains (4,779 flops), the clock
gating check on the RTL and the final netlist, the floorplan check, the Vt
mix and the leakage report. The hand-off check failed at first on the
comparison of the flat run with the sign-off's worst setup at TT and FF,
0.9 and 1.4 ps apart, because the worst path there starts at ``map_valid``
and the two sessions placed the port budget on different reference
registers. Commit ed8d478 makes those runs read the constraints as the
sign-off resolved them, and the check then passed, with all three corners
within 0.01 ps of the sign-off.

What followed
-------------

The record is renewed from this layout with ``signoff run --record``. Not
run here: a clean-checkout rebuild and the release bars, which are recorded
with the release.
