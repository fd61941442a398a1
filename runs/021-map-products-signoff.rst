021 Hand-written map products and the recorded sign-off
=======================================================

Run 019 showed that the map interpolator's stages gain 33 to 71 ps at
placement when each row sum is kept as a carry-save pair across stages 6
and 8 and finished by a prefix adder in stages 7 and 9. Commit b5f8a44 took
that form into the RTL, and this run rebuilt the layout from it with the
flow of run 020 and ran the whole sign-off with ``--record``. This is the
RTL freeze of release 2.0.

Before and after
----------------

Both runs use the same flow scripts and settings. Slack is the worst setup
slack at SS on the flow's own wire estimate or extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020, synthesis's products
     - Run 021, hand-written map products
   * - Synthesized cells, area
     - 29,898, 7,146.4 um2
     - 30,224, 7,193.8 um2
   * - Starting and placed utilization
     - 54.5%, 55.2%
     - 54.9%, 55.6%
   * - Placement, ideal clocks
     - 38.5 ps
     - 40.3 ps
   * - Routing, extracted
     - 28.9 ps
     - 33.3 ps
   * - After the Vt recovery
     - 15.4 ps
     - 15.2 ps
   * - ``u_map`` after the recovery
     - 18.4 ps
     - 17.0 ps
   * - SLVT, LVT, RVT of the cells
     - 17.8%, 45.1%, 37.1% of 33,964
     - 20.1%, 42.9%, 37.0% of 34,420
   * - Cell leakage at TT, before and after the recovery
     - 106.7 and 72.1 uW
     - 123.9 and 83.5 uW
   * - Sign-off setup at SS, hold at FF
     - +21.4 ps, +6.3 ps
     - +21.5 ps, +5.9 ps

The routed design came out 4.4 ps faster before the recovery, and the
recovery spent that on RVT and LVT cells, so every unit ends near its 15 ps
floor in both runs. The map unit was never the block's worst, so the gain
on its own stages does not show in the block's slack. Run 021 also ends
with more SLVT cells and 11.4 uW more cell leakage at TT, from 326 more
cells and a placement in which more paths stayed fast. No target of the
specification changes with it.

Sign-off
--------

``signoff run signoff/margay_pqe.toml -j 8 --record``::

  PASS  frozen       5 of 5 items passed, 81 s
  PASS  slack        36 of 36 items passed, 98 s
  PASS  rtl          7 of 7 items passed, 522 s
          note: not a full proof: 690 of 14914 compare points rest on 20000 random cycles (u_curve.blend_s16[0], ...)
  PASS  ir           2 of 2 items passed, 537 s
  PASS  mutants      2 of 2 items passed, 538 s
  PASS  faults       10 of 10 items passed, 166 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS margay_pqe: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
   * - Setup slack at SS (``func``, ``shift``)
     - +21.5 ps, +222.7 ps
   * - Hold slack at SS, TT and FF
     - +19.7 ps, +11.0 ps, +5.9 ps
   * - Throughput, latency
     - 1,247.7 Mpix/s, 29 cycles with spread 0
   * - Synthesized and placed cells, cell area
     - 30,215 and 34,420, 5,020.3 um2
   * - Utilization of the final layout
     - 57.8%
   * - Power at TT on the workload, of it in the memories (estimate)
     - 68.7 mW, 51.5 mW
   * - Static IR drop (estimate)
     - 2.61% (18.3 mV)
   * - Coverage, mutants
     - 100% and 100%, 30 of 30 and 20 of 20
   * - Clock skew, clock slew at the registers
     - 14.0 ps, 22.0 ps

The ``rtl`` check proves the final netlist against the RTL for all but 690
of 14,914 compare points, in the curve's blend, and covers those by 20,000
random cycles. It passes, and the equivalence check of the placed netlist
in CI (a full proof) passed on the same RTL.

The project's own checks passed on this layout (``make handoff``, then
``make own-checks``): the four-state reset check, the scan shift through
nine chains (4,779 flops, 1,144 shifts), the clock gating check on the RTL
and the final netlist, the floorplan check (54.9% start, 55.6% placed),
the Vt mix (SLVT 20.12%, RVT 36.95%), the leakage report, and the hand-off
check. The views come within 1.32 ps of flat timing on the hand-off
parasitics at every port and corner, and flat timing on the sign-off's
parasitics repeats the sign-off's worst setup and hold at SS, TT and FF to
0.01 ps.

The picture of this layout is ``doc/layout.png`` and its congestion map
``runs/021-congestion.png``, drawn from a global route of the final
placement with the wires taken off. Its busiest tiles lie at the pin edges
of the PQ tables, in the channel below the curve banks and under the
western map banks, as in runs 016 and 020, and the worst uses 76% of its
tracks.

Not run here: a clean-checkout rebuild and the release bars, which are
recorded with the release.
