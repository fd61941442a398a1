031 Release 2.2: release runs, CI and a clean checkout
======================================================

Release 2.2 is commit 6cf1367. Its tree holds release 2.1's sources and
configuration unchanged beside release 2.2's patches, patch list, scripts
and ``signoff/margay_pqe_eco.toml``.

Release runs
------------

In the working checkout at 6cf1367, on the layouts that it builds (release
2.1's final DEF ae6f5675..., release 2.2's 8a4e8b56...), one after the
other:

``signoff run signoff/margay_pqe_eco.toml --release -j 8``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 123 s
  PASS  slack        36 of 36 items passed, 139 s
  PASS  equiv        6 of 6 items passed, 231 s
  PASS  clocks       16 of 16 items passed, 484 s
  PASS  drc          3 of 3 items passed, 774 s
  PASS  rtl          7 of 7 items passed, 801 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       11 of 11 items passed, 339 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS margay_pqe_eco: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run signoff/margay_pqe.toml --release -j 8``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       8 of 8 items passed, 113 s
  PASS  faults       12 of 12 items passed, 234 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS margay_pqe: 31 passed; not applicable: antenna, rebuilt, levels

Both reports carry ``"release": true`` with nothing open. Release 2.2's
figures repeat run 030's: setup +21.712 ps at SS, hold +16.306 ps at SS
and +5.803 ps at FF, 0 cells added, removed, moved or resized, 41 nets
routed anew; release 2.1's repeat run 024's.

CI
--

``.ci/run`` on a fresh clone of 6cf1367, with ``HOME`` an empty folder and
``CI=true``, passed 11 of 11 checks in 559 s: the model, the four-state
reset check, the bench with coverage and mutants, the flow through
placement with the equivalence check and the floorplan check, the early
sign-off and the clock gating check on release 2.1's RTL, then the patched
sources, their model (66 tests), their four-state reset check, their bench
with coverage and mutants, and their clock gating check. The clone has no
folder of locked files beside it, so ``lock`` had nothing to compare.

Clean checkout
--------------

A fresh clone of 6cf1367 in an empty folder ran ``make signoff`` and then
``make handoff``. ``make signoff`` took 77 min, of which about 20 were
paused while the release runs above finished, so that one whole sign-off
ran at a time:

- release 2.0's layout from synthesis gave the final DEF d4b0a2a91d933be2...,
  which ``make`` checked before the spare stage; the spare stage gave
  release 2.1's ae6f56757ea2999d... and netlist 9124a015ec6d5277..., and
  the patch gave release 2.2's 8a4e8b56baa870d8... and netlist
  4d9a0db329c396e4..., all bit for bit as in the working checkout
- release 2.1's sign-off: SIGNOFF PASS, 30 checks, record 21 of 21; its own
  checks passed (scan shift on 4,779 flops, spare check, hand-off check)
- release 2.2's sign-off: SIGNOFF PASS, 30 checks, record 21 of 21; its own
  checks passed (four-state reset with the STATUS read, scan shift on 4,781
  flops, clock gating, floorplan on the routed DEF, Vt mix SLVT 20.12% and
  RVT 36.95%, leakage 123.9 and 83.8 uW, spare check, hand-off check), and
  the views against release 2.1's gave the same two explained figures of
  ``s_axi_rdata[13]`` (+4.52 ps at SS) and nothing else above 2 ps
- ``make handoff`` was up to date and exited 0

The clone has no folder of locked files beside it, so ``lock`` was not
applicable there; the release runs above compared the lock.
