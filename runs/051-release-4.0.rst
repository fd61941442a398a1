051 Release 4.0: release run, clean-clone rebuild and CI
======================================================

Release 4.0 is commit 3b37d0f. Its layout is that of commit e69f897, since
the commits after it change documents and run records only.

Release run
-----------

``signoff run signoff/margay_pqe.toml -j 8 --release`` on commit 3b37d0f,
with the layout of run 050 in ``build/flow`` (final DEF 9871176a...,
netlist 8c5757e6...):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  frozen       2 of 2 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  electrical   13 of 13 items passed, 148 s
   PASS  slack        36 of 36 items passed, 160 s
   PASS  corners      11 of 11 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  crossings    4 of 4 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 227 s
   PASS  macros       15 of 15 items passed, 254 s
   PASS  coverage     5 of 5 items passed, 441 s
   PASS  bench        16 of 16 items passed, 466 s
   PASS  exceptions   3 of 3 items passed, 506 s
   PASS  clocks       16 of 16 items passed, 506 s
   PASS  constrained  19 of 19 items passed, 506 s
   PASS  sdc          21 of 21 items passed, 507 s
   PASS  rtl          7 of 7 items passed, 525 s
   PASS  routing      6 of 6 items passed, 597 s
   PASS  power        4 of 4 items passed, 719 s
   PASS  drc          3 of 3 items passed, 767 s
   PASS  gatesim      24 of 24 items passed, 777 s
   PASS  ir           2 of 2 items passed, 793 s
   PASS  mutants      2 of 2 items passed, 839 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       30 of 30 items passed, 395 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS margay_pqe: 31 passed; not applicable: antenna, rebuilt, levels

The release bars allow nothing open. ``signoff/pending`` holds only the
project's own row ``floorplan:start_utilization`` (the 53% start target,
missed by design at 64.9%), which the sign-off does not judge. The record
check compared 21 figures with run 050's and found each within 2%.

Clean-clone rebuild
-------------------

A clone of commit 3b37d0f in a new folder beside the folder that holds
the locks, with a ``build/`` of its own, ran ``make signoff`` and then
``make handoff`` on four flow threads, beside the release run and CI:

.. code-block:: text

   scripts/release.sh 3.1 4dc377c layout
   RELEASE 3.1 PASS: the final DEF of run 045
   == release 3.1's final DEF
   94ee12594eb7694a72f69af2d3f73b0f0fb033d4096aa8108ecb0c039d73b60f  build/release-3.1/src/build/flow/final.def
   SIGNOFF PASS margay_pqe: 31 passed; not applicable: antenna, rebuilt, levels
   MEMORY ARRIVAL PASS
   memory power: run total 51.10 mW: memories 33.34 (kit views 13.30, stated 20.04), cells 17.76 (clock tree 3.42, registers 7.65, logic 6.69)
   == make signoff exit 0 after 52 min
   == make handoff exit 0 after 52 min

.. list-table::
   :header-rows: 1

   * - Item
     - Clean clone
     - Run 050
   * - Release 3.1's final DEF
     - 94ee1259..., bit for bit
     - 94ee1259... (run 047)
   * - Release 4.0's final DEF, netlist
     - 9871176a..., 8c5757e6...
     - the same
   * - Setup SS, hold FF
     - +20.53 ps, +7.18 ps
     - the same
   * - Clock skew, port skew
     - 12.08 ps, 6.39 ps
     - the same
   * - Power, IR drop
     - 51.10 mW, 2.50%
     - the same

Its sign-off's record check found the 21 recorded figures within 2% of run
050's, and every own check of ``make signoff`` passed: xprop, scan shift,
gating on the RTL and the netlist, floorplan, Vt mix, leakage, spares,
hand-off read-back, reuse bench and memory clocks on the RTL and the
netlist, memory arrival and memory power. ``make handoff`` had nothing left
to do, since ``make layout`` builds the views.

CI
--

``.ci/run`` on another clean clone of commit 3b37d0f, with an empty
``HOME`` and ``PATH=/usr/local/bin:/usr/bin:/bin``:

.. code-block:: text

   == model: pass (34 s)
   == xprop: pass (1 s)
   == function: pass (219 s)
   == flow: pass (85 s)
   == early: pass (87 s)
   == gating-rtl: pass (0 s)
   == reuse-bench: pass (1 s)
   == memory-clocks: pass (38 s)
   8 passed, 0 failed
   == ci exit 0 after 466 s

The flow check built release 4.0's placement on the new outline with the
floorplan check and the equivalence of the placed netlist, and the early
sign-off judged its constraints and taps.
