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
