054 Release 4.1: release run, clean-clone rebuild and CI
======================================================

Release 4.1 is commit b322ee2. Its layout is that of commit b07044a, since
the commits after it change the hand-off reports, documents, tool notes and
run records only (the hand-off stage was rerun for the reports in run
053).

Release run
-----------

``signoff run signoff/margay_pqe.toml -j 8 --release`` on commit b322ee2,
with the layout of run 053 in ``build/flow`` (final DEF ab101932...,
netlist 838f2bb3...):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       5 of 5 items passed, 160 s
   PASS  slack        36 of 36 items passed, 185 s
   PASS  clocks       16 of 16 items passed, 532 s
   PASS  bench        16 of 16 items passed, 779 s
   PASS  coverage     5 of 5 items passed, 789 s
   PASS  gatesim      24 of 24 items passed, 944 s
   PASS  mutants      2 of 2 items passed, 1030 s
   PASS  ir           2 of 2 items passed, 1070 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       30 of 30 items passed, 353 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS margay_pqe: 31 passed; not applicable: antenna, rebuilt, levels

The other 19 checks passed as well. ``signoff/pending`` holds only the
project's own row ``floorplan:start_utilization`` (65.0% against 53%,
missed by design), which the sign-off does not judge. The record check
found each of 21 figures within 2% of run 053's. The run was stopped for
about a minute in its faults check, by a pause meant for the clean-clone
rebuild below that reached both, and went on from there.

Clean-clone rebuild
-------------------

A clone of commit b322ee2 in a new folder beside the folder that holds the
locks of earlier releases, with an empty build folder, ran ``make
signoff`` and then ``make handoff``:

.. code-block:: text

   RELEASE 4.0 PASS: the final DEF of run 051
   SIGNOFF PASS margay_pqe: 31 passed; not applicable: antenna, rebuilt, levels
   MEMORY ARRIVAL PASS
   make signoff rc=0 after 72 min
   make handoff rc=0 after 0 min

``make signoff`` rebuilt release 4.0's final DEF (9871176a...) from commit
3b37d0f and checked its SHA-256, built release 4.1's layout, gave SIGNOFF
PASS with the record of run 053 repeated (21 of 21) and passed every own
check (``XPROP PASS``, ``SCAN PASS``, both gating checks, the floorplan
check, the Vt mix, the leakage at 72.2 uW, ``SPARES PASS``, the hand-off
check, ``REUSE PASS`` twice, ``MEMCLOCK PASS`` twice, ``MEMORY ARRIVAL
PASS`` and the memory power at 51.11 mW). Its final DEF (ab101932...) and
netlist (838f2bb3...) are this checkout's bit for bit. The 72 minutes hold
the first 20 minutes shared with the release run and a pause of about
7 minutes, in which the rebuild was held so that its sign-off would not
overlap the release run's.

CI
--

``.ci/run`` in a fresh clone of commit b322ee2, with an empty ``HOME``, a
minimal ``PATH`` and ``CI=true``:

.. code-block:: text

   == model: pass (49 s)
   == xprop: pass (0 s)
   == function: pass (232 s)
   == flow: pass (105 s)
   == early: pass (84 s)
   == gating-rtl: pass (1 s)
   == reuse-bench: pass (1 s)
   == memory-clocks: pass (44 s)
   8 passed, 0 failed
   ci rc=0 after 523 s
