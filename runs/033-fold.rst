033 Release 2.2 folded into the base sources
============================================

Commit 20709ce applies release 2.2's four patches in place: the RTL
(``u_map.map_fresh``, ``u_core_ctrl.sticky[5]``, bit 13 of the STATUS
answer and of the clear mask), the model and its tests, the testbench and
the four-state reset bench. The patches, the metal-only configuration, its
stage scripts and its planted faults of the patch leave the tree; the two
faults of ``MAP_STALE`` (the flag without its reset, the event tied to 0)
join the main configuration. Release 2.2 itself is rebuilt from its
commit (run 032).

The tree's testbench then equals the locked one (SHA-256 75c45058...), so
the lock passes with the fold and would fail without it.

Tests on the folded sources
---------------------------

Run on a clean worktree of commit 511e74f (the fold and the include
change that follows it), four jobs.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - model tests (``python3 -m pytest model``)
     - 66 passed
   * - four-state reset (``make xprop``)
     - XPROP PASS, STATUS reads 00002000 after the first sof pixel
   * - ``signoff run ... --only lock,design,bench,coverage,mutants``
     - lock 3 of 3, design 14 of 14, bench 16 of 16 (12 runs),
       coverage 5 of 5, mutants 30 of 30 and 20 of 20 caught; SIGNOFF
       PARTIAL, as ``--only`` gives

The fault ``bench_map_stale_tied`` (tests/faults/tie_map_stale.patch)
plants the case of the design review's finding PR1, an RTL with the event
tied to 0; the whole sign-off of release 3.0 shows it caught by the bench.
