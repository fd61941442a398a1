041 Release 3.0: release run, clean-clone rebuild and CI
========================================================

Release 3.0 is commit f631fb5. Its layout is that of commit 0202a58
(run 040); f631fb5 adds documents and run records only. It replaces the
first layout of release 3.0 (commit 7eb2d7c, runs 036 to 038), which
missed the cells' leakage target.

Release run
-----------

``signoff run signoff/margay_pqe.toml --release -j 8`` on f631fb5, in the
working tree whose layout run 040 signed off:
``SIGNOFF PASS margay_pqe: 31 passed; not applicable: antenna, rebuilt,
levels``, nothing open. ``faults`` 25 of 25, ``record`` 21 of 21 against
run 040's figures, ``frozen`` 5 of 5 against release 2.2's final DEF.
Setup +20.2 ps at SS, hold +7.6 ps at FF, ``power_mw`` 50.58 mW, as run
040.

Clean-clone rebuild
-------------------

A clone of f631fb5, with no build folder, ran
``make signoff`` and then ``make handoff``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - release 2.2's layout from commit 6cf1367
     - ``RELEASE 2.2 PASS``, release 2.2's final DEF 8a4e8b56..., as in
       runs 031 and 038
   * - release 3.0's layout
     - equivalence EQUIVALENT, placement checks pass, final DEF
       5872c5d0fcd800a3..., netlist bd050f486c0af4b5..., both bit for bit
       the same as the working tree's (runs 040 and 041)
   * - ``signoff run signoff/margay_pqe.toml -j 8``
     - SIGNOFF PASS, 31 checks, ``faults`` 25 of 25, ``record`` 21 of 21
   * - ``make own-checks``
     - exit 0: four-state reset, scan shift (9 chains, 4,785 flops), clock
       gating on the RTL and the netlist, floorplan, Vt mix (SLVT 17.66%,
       RVT 38.30%), leakage (129.4 and 76.1 uW, ceiling 83.8 uW), spare
       check, hand-off read-back, the reuse bench and the memory clock
       check on the RTL and the netlist, the memory power report
       (50.58 mW; 30.54 and 26.05 mW with each memory once)
   * - ``make handoff``
     - up to date (the views were written by ``make layout`` inside
       ``make signoff``), exit 0

Both commands together took 47 minutes, release 2.2's layout included,
while no other run was going.

Continuous integration
----------------------

``.ci/run`` on a clean clone of f631fb5, with an empty ``HOME``,
``CI=true`` and a ``PATH`` of the system's directories alone: ``make
test`` passed 8 of 8 checks (model, four-state reset, the testbench with
coverage and mutants, the flow through placement with equivalence and the
floorplan check, the early sign-off, clock gating, the map word reuse
bench and the memory clock check on the RTL) in 7 min 22 s.
