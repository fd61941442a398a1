025 Releases 1.0, 1.1 and 2.0 rebuilt against their own locks
==============================================================

Runs 017 and 022 rebuilt the earlier releases bit for bit, but their own
sign-off failed the ``lock`` check, which compared them with the locked
files of the release in force. Each release is now judged against the lock
that was in force when it was signed off, which the folder of locked files
beside the checkout keeps for each release. ``scripts/release.sh`` (commit
5295d0c) links that release's folder beside the extracted tree under the
name that the sign-off command looks for, and builds nothing when it finds
none: on a clone with no such folder beside it, ``scripts/release.sh 1.0
a126cda`` stopped with ``0 locks of this release found beside the
checkout, not one, so nothing was built`` and exit 1. A sign-off step now
counts only with SIGNOFF PASS.

Release 2.0's own ``make signoff`` rebuilds release 1.1's layout from git
history, so its tree is a clone of this checkout at 782ee69 with the
commit's files checked out unchanged (342 files, against 309 and 325 in
the archives of a126cda and 6f05d28).

The three ran one after the other with ``make release-1.1``, ``make
release-1.0`` and ``make release-2.0``, four threads a stage and eight for
routing, the ECO and the sign-off.

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off runs
     - Own checks, hand-off
     - Final DEF, SHA-256
     - Time of the signoff recipe
   * - 1.1 (6f05d28)
     - release 1.0's configuration SIGNOFF PASS, 30 checks (``lock`` 2 of
       2); release 1.1's SIGNOFF PASS, 31 checks (``lock`` 1 of 1)
     - pass, pass
     - f453c8fa..., as run 015
     - 52 min
   * - 1.0 (a126cda)
     - SIGNOFF PASS, 30 checks (``lock`` 2 of 2)
     - pass, pass
     - 364a01a1..., as run 013
     - 30 min
   * - 2.0 (782ee69)
     - SIGNOFF PASS, 31 checks (``lock`` 3 of 3, ``frozen`` against the
       inner rebuild of release 1.1, 10 of 10 faults caught)
     - pass, pass
     - d4b0a2a9..., as run 022
     - 41 min, 12 of them paused while run 024's sign-off ran

Each target ended with ``RELEASE R PASS: make signoff, make handoff and the
final DEF of run N``. The inner rebuild of release 1.1 inside release 2.0's
tree gave f453c8fa as well.

Release 2.1's views against release 2.0's
-----------------------------------------

Release 2.0's sign-off in this run gave the figures that run 024 compares
against (setup +21.5 ps at SS, hold +19.7 ps at SS and +5.9 ps at FF, clock
skew 14.03 ps, port skew 9.18 ps, mean register arrival 198.96 and
208.73 ps at SS). Its abstract LEF is identical to release 2.1's.

The hand-off check of each release times its own views in the same wrapper.
Port by port, release 2.1's views lie within 4.45 ps of release 2.0's at
SS (``pix_out_data[2]``), 3.31 ps at TT and 3.07 ps at FF (both
``map_data[41]``), so they are not unchanged within the check's 2 ps. At SS
246 port figures differ by more than 2 ps, 95 at TT and 55 at FF, at the
pixel outputs and the map ports. The registers behind those ports sit on
leaves that took spare flops: on the flow's extraction the latest of them
(``u_map.u_writer.entry_data[1][41]``) arrives 2.45 ps later at SS and
1.37 ps later at FF, and 156 of the 342 port registers more than 1 ps later
at SS. The port budgets count from a reference register near the mean
arrival, which moved 0.36 ps, and the hand-off constraints name another
reference register of ``clk`` (``u_map.u_interp.weight_even_s7[1]``). The
port skew stays within release 2.0's, since the spare flops were kept
where no port register moves past the largest offset, but single ports
move. Keeping the spare flops off every leaf with a port register would
hold the views, and leaves room for 70 flops of ``clk`` against the 82 that
the grid needs (tried on the layout of run 023, trial F).

What failed or was not checked
------------------------------

- The view comparison above is made from the two hand-off checks' tables,
  not by a check of the project.
