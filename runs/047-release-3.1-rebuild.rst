047 Release 3.1 rebuilt from its commit
=======================================

``make release-3.1`` (``scripts/release.sh 3.1 4dc377c``) extracted
release 3.1's commit into ``build/release-3.1/src`` as a shared clone,
linked the lock in force at release 3.1 beside it with the earlier
releases' locks, and ran the lines of that commit's ``make signoff`` one by
one, then ``make handoff``, at four flow threads:

.. code-block:: text

   == release 3.1: make release-3.0-layout
   RELEASE 3.0 PASS: the final DEF of run 041
   == release 3.1: make layout exit 0
   SIGNOFF PASS margay_pqe: 31 passed; not applicable: antenna, rebuilt, levels
   == release 3.1: make own-checks exit 0
   == release 3.1: make signoff's lines took 57 min
   == release 3.1: make handoff exit 0 after 0 min
   built    94ee12594eb7694a72f69af2d3f73b0f0fb033d4096aa8108ecb0c039d73b60f  build/flow/final.def
   recorded 94ee12594eb7694a72f69af2d3f73b0f0fb033d4096aa8108ecb0c039d73b60f  run 045
   RELEASE 3.1 PASS: make signoff, make handoff and the final DEF of run 045

Release 3.0's final DEF (5872c5d0), rebuilt inside release 3.1's tree for
its drop-in check, and release 3.1's final DEF came out bit for bit. The
sign-off passed against release 3.1's own lock with 31 checks, and every
own check passed (xprop, scan shift, gating, floorplan, Vt mix, leakage,
spares, hand-off, reuse bench, memory clocks and memory arrival). The whole
SHA-256 of release 3.1's final DEF, of which run 045 gives the first eight
digits, is now in ``scripts/release.sh`` and in the Makefile, where ``make
release-3.1-layout`` checks it before release 4.0's sign-off compares its
pins with that DEF.

The 57 minutes include the time that release 4.0's own layout and checks
shared the machine. A first attempt of this run was stopped in its layout
step, when the processes of an unrelated layout run were ended by name;
its sign-off then ran on an incomplete tree, and its result was thrown
away. The run above started afresh.
