042 Release 3.0 rebuilt from its commit
=======================================

``make release-3.0`` (``scripts/release.sh 3.0 f631fb5``) extracts release
3.0's commit into ``build/release-3.0/src`` as a clone that shares this
checkout's objects, links the lock in force at release 3.0 beside it, and
runs the lines of that commit's ``make signoff`` one by one, then ``make
handoff``. Release 3.0's own ``make signoff`` rebuilds release 2.2's
layout from its commit for its drop-in check, so the folder beside the
tree holds the release's lock and a link to the earlier releases' locks,
where that inner rebuild finds release 2.2's. Release 3.0's final DEF is
the drop-in reference of release 3.1 (``[frozen]``), which ``make
signoff`` checks by its SHA-256 before the sign-off runs.

The script is that of commit d9e2160; 4 threads for the layout stages
and 8 for routing and the ECO, as release 3.0's own make include sets.

.. code-block:: text

   == release 3.0: make release-2.2-layout exit 0
   == release 3.0: make layout exit 0
   SIGNOFF PASS margay_pqe: 31 passed; not applicable: antenna, rebuilt, levels
   == release 3.0: make own-checks exit 0
   == release 3.0: make signoff's lines took 45 min
   == release 3.0: make handoff exit 0 after 0 min
   built    5872c5d0fcd800a36df0f9ddb7cb2448c7df89ed900bcd5be340dd412c82c58b  build/spares/final.def
   recorded 5872c5d0fcd800a36df0f9ddb7cb2448c7df89ed900bcd5be340dd412c82c58b  run 041
   RELEASE 3.0 PASS: make signoff, make handoff and the final DEF of run 041

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Release 2.2's final DEF inside the rebuild
     - 8a4e8b56..., bit for bit (release 3.0's drop-in reference)
   * - Release 3.0's final DEF and netlist
     - 5872c5d0... and bd050f48..., bit for bit with run 041
   * - Sign-off against release 3.0's lock
     - SIGNOFF PASS, 31 checks; faults 25 of 25, record 21 of 21, frozen 5
       of 5; setup +20.2 ps, hold +7.6 ps, ``power_mw`` 50.585 mW
   * - Own checks
     - every line of ``make own-checks`` passed: four-state reset, scan
       shift, clock gating on the RTL and the netlist, floorplan, Vt mix,
       leakage (76.1 uW under 83.8 uW), spare check, hand-off check, reuse
       bench and memory clock check on the RTL and the netlist, memory
       power
   * - Hand-off views
     - written

The lock that the rebuild links is the one in force at release 3.0; it
holds the same limits and bench as the lock of release 3.1.
