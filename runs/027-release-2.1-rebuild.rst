027 Release 2.1 rebuilt against its own lock
============================================

``make release-2.1`` (commit 49a92d4) extracted release 2.1's commit
baebb12 (356 files) into ``build/release-2.1/src``, linked the folder of
release 2.1's locked files beside it under the name that the sign-off
command looks for, and ran the lines of that commit's ``make signoff``
recipe one by one, then its ``make handoff``, with four threads a stage
and eight for routing and the sign-off. The lock of release 2.1 holds the
same files as release 2.0's. Releases 1.0, 1.1 and 2.0 were not rebuilt:
the change to ``scripts/release.sh`` only adds release 2.1's case, its
final DEF and its recipe, and leaves theirs as they were in run 025.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make layout``
     - release 2.0's layout from synthesis (equivalence EQUIVALENT, placement
       checks pass in both modes), release 2.0's final DEF checked against
       d4b0a2a9..., spare stage, GDS, hand-off views; exit 0
   * - ``signoff run signoff/margay_pqe.toml -j 8``
     - SIGNOFF PASS, 31 checks (``lock`` 3 of 3, ``frozen`` 8 of 8,
       ``faults`` 12 of 12, ``record`` 21 of 21); not applicable: antenna,
       rebuilt, levels
   * - ``make own-checks``
     - four-state reset, scan shift (9 chains, 4,779 flops), clock gating
       on the RTL and the final netlist, floorplan, Vt mix (SLVT 20.12%,
       RVT 36.95%), leakage (123.9 uW before the recovery, 83.8 uW after),
       spare check (gates within 16.20 um, flops within 58.27 um) and
       hand-off check (mean register arrival of ``clk`` 199.3, 144.3 and
       113.5 ps at SS, TT and FF): all pass
   * - ``make handoff``
     - up to date, exit 0
   * - final DEF
     - ae6f56757ea2999dc0e1265d4af256c083293dcca8d9cc39502e57f38db1eb1c,
       the SHA-256 recorded in run 026

``make signoff``'s lines took 31 min. The run ended ``RELEASE 2.1 PASS:
make signoff, make handoff and the final DEF of run 026``.
