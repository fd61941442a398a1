038 Release 3.0: release run, clean-clone rebuild and CI
========================================================

Release 3.0 is commit 7eb2d7c. Its layout is that of commit 403446c;
later commits changed documents, CI and run records only.

Release run
-----------

``signoff run signoff/margay_pqe.toml --release -j 8`` on 7eb2d7c, in the
working tree whose layout run 037 signed off:
``SIGNOFF PASS margay_pqe: 31 passed; not applicable: antenna, rebuilt,
levels``, nothing open. ``faults`` 24 of 24, among them the three that
run 037 did not yet carry (a table access that no longer makes the held
word stale, and the two surviving mutants as faults), all caught by the
memory clock check; ``record`` 21 of 21 against run 037's figures;
``frozen`` 5 of 5 against release 2.2's final DEF. Setup +20.5 ps, hold
+7.7 ps at FF, ``power_mw`` 50.70 mW, as run 037.

Clean-clone rebuild
-------------------

A clone of 7eb2d7c beside the locked files, with an empty build folder,
ran ``make signoff`` and then ``make handoff``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - release 2.2's layout from commit 6cf1367 (``scripts/release.sh 2.2
       6cf1367 layout``)
     - release 2.0's and 2.1's final DEFs checked on the way, release 2.2's
       final DEF 8a4e8b56..., the same as run 031
   * - release 3.0's layout
     - equivalence EQUIVALENT, placement checks pass, final DEF
       d67f0e3e7ad0382f..., netlist 230a164e7c1a86db..., both bit for bit
       the same as the working tree's (runs 037 and 038)
   * - ``signoff run signoff/margay_pqe.toml -j 8``
     - SIGNOFF PASS, 31 checks, ``faults`` 24 of 24, ``record`` 21 of 21
   * - ``make own-checks``
     - exit 0: four-state reset, scan shift (9 chains, 4,785 flops), clock
       gating on the RTL and the netlist, floorplan, Vt mix (SLVT 21.29%,
       RVT 37.34%), leakage (129.4 and 87.9 uW), spare check, hand-off
       read-back, the reuse bench and the memory clock check on the RTL and
       the netlist, the memory power report (50.70 mW; 30.66 and 26.16 mW
       with each memory once)
   * - ``make handoff``
     - up to date (the views were written by ``make layout`` inside
       ``make signoff``), exit 0

Both commands together took 49 minutes on a machine shared with other
runs, release 2.2's layout included.

Continuous integration
----------------------

``.ci/run`` on a clean clone of caa68f8 (the release's checks; 7eb2d7c
adds documents only), with an empty ``HOME``, ``CI=true`` and a ``PATH``
of the system's directories alone, whose Python lacked pytest:
``python3-pytest`` came from the distribution, then ``make test`` passed
8 of 8 checks (model, four-state reset, the testbench with coverage and
mutants, the flow through placement with equivalence and the floorplan
check, the early sign-off, clock gating, the map word reuse bench and the
memory clock check on the RTL) in 7 min 40 s.
