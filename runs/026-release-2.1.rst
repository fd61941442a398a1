026 Release 2.1
===============

Commit baebb12 is release 2.1. It holds the spare stage of run 023, the
configuration and record of run 024 and the documents of both, with the
tree clean.

Release run
-----------

``signoff run signoff/margay_pqe.toml --release -j 8`` on that commit, on
the layout of run 024 (final DEF SHA-256 ae6f5675..., release 2.0's
d4b0a2a9... as the ``frozen`` start):

::

   PASS  frozen       8 of 8 items passed
   PASS  faults       12 of 12 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS margay_pqe: 31 passed; not applicable: antenna, rebuilt, levels

The report holds ``"release": true`` and nothing not run. Its figures are
run 024's: setup +21.7 ps at SS, hold +5.9 ps at FF, 68.87 mW, 1,247.7
Mpix/s.

Clean checkout
--------------

A fresh clone of baebb12, beside the same folder of locked files and with
an empty build folder, ran ``make signoff`` in 31 min 41 s (5 of them
paused while the release run's sign-off finished), then ``make handoff``:

- release 2.0's layout, built from synthesis in the clone, gave the final
  DEF d4b0a2a91d933be2..., which ``make`` checked against release 2.0's
  SHA-256 before the spare stage
- the spare stage gave the final DEF ae6f5675... and the same netlist as
  the working tree (SHA-256 9124a015...); the final DEF's whole SHA-256 is
  ae6f56757ea2999dc0e1265d4af256c083293dcca8d9cc39502e57f38db1eb1c
- the sign-off gave SIGNOFF PASS with 31 checks, 12 of 12 faults caught
  and the record's 21 figures repeated
- every own check passed: four-state reset, scan shift (9 chains, 4,779
  flops, 84 spare flops held out), clock gating on the RTL and the final
  netlist, floorplan, Vt mix (SLVT 20.12%, RVT 36.95%), leakage (123.9 uW
  before, 83.8 uW after), spare check (84 groups, gates within 16.2 um,
  flops within 58.3 um) and hand-off check (mean register arrival 199.3,
  144.3 and 113.5 ps for ``clk`` and 208.8, 153.2 and 121.5 ps for
  ``axi_clk`` at SS, TT and FF)
- ``make handoff`` was up to date (0.6 s)

CI (``.ci/run`` with an empty HOME) passed on a clean clone of a1039d7, 6
checks in 5 min 39 s; the later commits changed documents and run records
only.
