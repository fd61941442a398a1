046 Release 3.1: release run and clean-clone rebuild
====================================================

Release 3.1 is commit 4dc377c. Its layout is the one of run 045 (final DEF
94ee1259..., netlist 6e59f484...): the commits after 0295867 changed the
documents and the drop-in reference of the sign-off configuration, not
the flow, and ``make layout`` on 4dc377c left both files as they were.

Release run
-----------

``signoff run signoff/margay_pqe.toml -j 8 --release`` on commit 4dc377c,
in this checkout:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 115 s
   PASS  clocks       16 of 16 items passed, 444 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       28 of 28 items passed, 320 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS margay_pqe: 31 passed; not applicable: antenna, rebuilt, levels

Nothing is open. The drop-in check compared the ports, pins, pin order,
outline and M9 with release 3.0's final DEF (5872c5d0...), rebuilt by run
042 and checked by its SHA-256, and found them unchanged. The faults check
ran all 28 planted faults, the memory arrival check's fault
(``memory_arrival_clock_delayed``, timed on the hand-off parasitics) among
them, and each was caught. The record repeated run 045's 21 figures, so
every figure of run 045 holds for the release: setup +20.9 ps at SS, hold
+6.4 ps at FF, clock skew 11.57 ps, port skew 5.77 ps, ``power_mw``
51.06 mW.

Clean-clone rebuild
-------------------

A clone of commit 4dc377c in a new folder beside the folder that holds
the locks, with a ``build/`` of its own, with ``make
build/release-3.0/final_def.checked layout`` (16 min on 4 threads, run
beside the release run), then ``make signoff`` and ``make handoff``:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Release 3.0's final DEF, rebuilt from f631fb5
     - 5872c5d0..., the SHA-256 that the Makefile holds
   * - Release 3.1's final DEF and netlist
     - 94ee1259... and 6e59f484..., bit for bit with run 045's
   * - Sign-off of ``make signoff``
     - SIGNOFF PASS, 31 checks; frozen 5 of 5, goals 9 of 9, faults 28 of
       28, record 21 of 21
   * - Own checks of ``make signoff``
     - every line passed: four-state reset, scan shift (9 chains, 4,785
       flops), clock gating on the RTL and the netlist, floorplan, Vt mix
       (SLVT 16.71%, RVT 38.23%), leakage (71.4 uW under 83.8 uW), spare
       check, hand-off check, reuse bench and memory clock check on the RTL
       and the netlist, memory arrival check, memory power (31.02 mW with
       the kit views, 26.52 mW with the stated figures scaled)
   * - ``make handoff``
     - the views written
   * - Time
     - 16 min for the two layouts, 35 min for ``make signoff``'s sign-off
       and own checks and ``make handoff``

The clean clone's figures are those of this checkout's runs 045 and 046.

CI
--

``.ci/run`` on a clean clone of commit 4dc377c, with an empty HOME and a
minimal PATH (``env -i HOME=<empty folder> PATH=/usr/local/bin:/usr/bin:/bin
CI=true``): 8 passed, 0 failed, in 442 s (7 min 22 s). The flow check now
runs the spare stage with the rest of the placement.
