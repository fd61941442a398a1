017 Rebuilds of releases 1.0 and 1.1
====================================

The checkout now holds release 2.0, so releases 1.0 (commit a126cda) and
1.1 (commit 6f05d28) are built from their own commits.
``scripts/release.sh RELEASE COMMIT`` extracts the commit with
``git archive`` into a fresh ``build/release-RELEASE/src``, runs that
commit's own ``make signoff`` and then ``make handoff`` there, and compares
the SHA-256 of the release's final DEF with the recorded one. The flow ran
with ``FLOW_THREADS`` 4 from the environment, so the old routing and ECO
stages kept their own eight threads, and each sign-off run used ``-j 8`` as
the old Makefiles give it. Release 1.1 was built first, then release 1.0,
never both at once.

A commit that is not in the checkout stops the script before anything is
built::

  $ scripts/release.sh 1.1 0badc0ffee
  release 1.1: commit 0badc0ffee is not in this checkout (/work/main), so nothing was built
  (exit 1)

Lock
----

The sign-off command takes the tree's root from the working folder with
links resolved, and compares the tree with the lock in the folder above
that root. For an extracted tree that folder is ``build/release-RELEASE``,
so the script links there each folder beside the checkout that holds a
lock, under its own name. Without that link the ``lock`` check would find
no lock and compare nothing.

The lock now holds release 2.0's limits (800 ps, 1,195 Mpix/s, latency of
exactly 29 cycles) and testbench, so the ``lock`` check of both old
configurations fails on the two locked files that changed. Every other
check passed. The first sign-off run of each ``make signoff`` failed so::

  FAIL  lock         2 of 3 items passed, 0 s
          fail files: 2 of 2 locked files are missing or changed: signoff/margay_pqe.limits.toml, tb/margay_pqe_tb.sv
  SIGNOFF FAIL margay_pqe (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels
  make: *** [Makefile:107: signoff] Error 1

Release 1.0's tree stopped alike at ``Makefile:80``. Nothing locked and no
file of either commit was changed. Because ``make signoff`` stops at its
first failing line, the rest of each recipe was then run in the same trees,
line by line and in order: ``make handoff-1.0``, ``make own-checks``,
``signoff run signoff/margay_pqe_eco.toml -j 8`` and ``make eco-own-checks``
in release 1.1's tree, and ``make own-checks`` in release 1.0's. Release
1.1's configuration failed on the same two files::

  FAIL  lock         1 of 2 items passed, 0 s
          fail files: 2 of 2 locked files are missing or changed: signoff/margay_pqe.limits.toml, tb/margay_pqe_tb.sv
  PASS  frozen       7 of 7 items passed, 91 s
  PASS  faults       8 of 8 items passed, 255 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL margay_pqe_eco (not signed off): 30 passed; failed: lock; not applicable: antenna, rebuilt, levels

Results
-------

Both layouts came out bit for bit as recorded. Runs 013 and 015 give the
first eight digits of each sum, and the table gives the whole sums.

.. list-table::
   :header-rows: 1

   * - Layout
     - Built from
     - SHA-256 of this run
     - Recorded
   * - Release 1.0, ``build/flow/final.def``
     - a126cda
     - 364a01a1920a44e784d2258191b91c018f5992dbd064e49ff25794372fd2369d
     - 364a01a1 (run 013), same
   * - Release 1.0, ``build/flow/final.def``
     - 6f05d28
     - 364a01a1920a44e784d2258191b91c018f5992dbd064e49ff25794372fd2369d
     - 364a01a1 (run 015), same
   * - Release 1.1, ``build/eco/final.def``
     - 6f05d28
     - f453c8fa8a2c7d2f2a2c68100358d293977569fe57a7e887f21962d9115b06c1
     - f453c8fa (run 015), same
   * - Release 1.1, ``build/eco/final.v``
     - 6f05d28
     - 4ed03a7519be0d94f188cb06add743e2867fd7bddab4b263c8959b007b0c2c00
     - 4ed03a75 (run 015), same

The figures of the three sign-off runs are those of runs 013 and 015:
setup +21.185 ps at SS for release 1.0 and +21.166 ps for release 1.1, hold
+6.580 ps at FF, IR drop 2.22%, 57.6 mW, 1,060.8 Mpix/s, latency 29
cycles with no spread, and the ECO's 47 cells added, 91 removed, none moved
and 188 nets rerouted. The ``record`` check passed all 21 items in each.
Every own check of both releases passed (scan shift, four-state, clock
gating, floorplan, Vt mix, leakage, abstract, view compare and hand-off
check)::

  vt_mix: SLVT 7.26% (at most 32.0), RVT 39.24% (at least 35.0): pass
  vt_mix: SLVT 7.27% (at most 32.0), RVT 39.00% (at least 35.0): pass
  leakage: cell leakage 84.6 uW before the recovery, 41.7 uW after: pass
  handoff check: pass

.. list-table:: Times
   :header-rows: 1

   * - Step
     - Release 1.1
     - Release 1.0
   * - Layout and views, up to the first sign-off run
     - 8.0 min
     - 7.7 min
   * - ``signoff run signoff/margay_pqe.toml -j 8``
     - 16.9 min
     - 16.8 min
   * - ``make handoff``
     - 0 s, up to date
     - 0 s, up to date
   * - ``scripts/release.sh``, in all
     - 1,498 s
     - 1,475 s
   * - ``make handoff-1.0``
     - 287 s
     -
   * - ``make own-checks``
     - 299 s
     - 311 s
   * - ``signoff run signoff/margay_pqe_eco.toml -j 8``
     - 834 s
     -
   * - ``make eco-own-checks``
     - 319 s
     -

Not checked
-----------

No configuration gave SIGNOFF PASS here, because of the lock, so this run
signs off neither release again. They stand on runs 013 and 015. The
``--release`` runs, CI on the old commits and the blanking power were not
run. No sum of the GDS files is recorded. Against an earlier build of
commit 6f05d28, both GDS files differ only in the dates of their library
and cell records.

Rebuild with the final script
-----------------------------

``scripts/release.sh`` now runs the lines of an old release's ``make
signoff`` recipe one by one, as its Makefile gives them, and reads each
sign-off run's verdict, so that a lock failure leaves the other lines run
and judged. A first form ran ``make -i signoff`` instead. That passed the
ignore flag through the environment to the ``make`` commands of the planted
faults, whose checks then could not fail, and the faults check of both
configurations failed (``FAIL faults 1 of 7``). The final form was run
again with ``make release-1.1`` and ``make release-1.0`` side by side:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF
     - Sign-off runs
     - Own checks, hand-off
     - Time
   * - 1.1
     - f453c8fa, as run 015
     - ``margay_pqe`` 29 passed, ``margay_pqe_eco`` 30 passed, each
       failing ``lock`` alone
     - ``own-checks``, ``handoff-1.0``, ``eco-own-checks`` and ``handoff``
       pass
     - 51 min
   * - 1.0
     - 364a01a1, as run 013
     - ``margay_pqe`` 29 passed, failing ``lock`` alone
     - ``own-checks`` and ``handoff`` pass
     - 27 min

Each ends with its lock failures named, for example::

  RELEASE 1.0 FAIL: lock in 'signoff run signoff/margay_pqe.toml -j 8', against the locked files of the release in force
