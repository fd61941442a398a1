052 Release 4.0 rebuilt, its two faults shown, scan_en timed in shift mode
==========================================================================

This run prepared release 4.1 on a new machine with an empty build folder.
It rebuilt the two earlier layouts that release 4.1 reads, ran the locked
bench of release 4.1 on release 4.0's RTL, and timed the new shift mode on
release 3.1's layout.

Earlier layouts
---------------

``make release-3.1-layout`` rebuilt release 3.1's final DEF from commit
4dc377c, and ``scripts/release.sh 4.0 3b37d0f layout`` rebuilt release
4.0's from its commit, both at four flow threads:

.. code-block:: text

   built    94ee12594eb7694a72f69af2d3f73b0f0fb033d4096aa8108ecb0c039d73b60f  build/flow/final.def
   recorded 94ee12594eb7694a72f69af2d3f73b0f0fb033d4096aa8108ecb0c039d73b60f  run 045
   RELEASE 3.1 PASS: the final DEF of run 045
   built    9871176a67215e47c26ab16c95bab4d9fcf07c94a138df13ce45fce5bf0ee69f  build/flow/final.def

Runs 050 and 051 recorded only the first eight digits of release 4.0's
final DEF, 9871176a, which the rebuild matches. Its whole SHA-256 is now in
the Makefile and in ``scripts/release.sh``, and ``make release-4.0-layout``
checks it, because release 4.1's ``frozen`` check compares its layout with
that DEF. The script's own comparison failed on this first rebuild, since
it had no whole sum to compare against yet.

The ready fault on release 4.0's RTL
------------------------------------

The locked bench of release 4.1 adds two checks to release 4.0's:
``map_ready`` must be 0 in the cycle before the first edge in core reset,
and no AXI channel may be ready into the first edge in AXI reset. Its runs
``resets`` and ``axi`` were run in Verilator (``scripts/run_bench.sh``) on
commit 3a500d7's RTL, which is release 4.0's:

.. code-block:: text

   resets     FAIL    0.5 s
       BENCH FAIL [resets] cycle 17392: map_ready is 1 in cycle 17392, before the first edge in core reset
       BENCH FAIL [resets] cycle 20585: map_ready is 1 in cycle 20585, before the first edge in core reset
       BENCH FAIL [resets] cycle 27076: an AXI channel is ready into the first edge in AXI reset
       BENCH FAIL [resets] cycle 27180: map_ready is 1 in cycle 27180, before the first edge in core reset
       BENCH FAIL [resets] cycle 30386: an AXI channel is ready into the first edge in AXI reset
   axi        PASS    0.2 s

Each ready register was cleared at the first edge in reset, like the rest
of its domain, so a ready set at the edge at which the synchronizer output
rises stayed 1 in the cycle before. Commit 11b27e4 gates each ready after
its register with the domain's synchronized reset. All twelve runs then
passed in Verilator, ``resets`` in 0.3 s, and so did the four-state reset
check, the map word reuse bench and the clock gating check on the RTL.
The planted fault ``xprop_unreset_map_ready`` follows the register's new
name and still fails the four-state check (``XPROP FAIL: 200 unknown
samples``).

scan_en in shift mode, on release 3.1's layout
----------------------------------------------

Both sign-off modes held ``scan_en`` by case analysis, so no mode timed a
path from it. With the shift SDC of commit 35a8fc1, which leaves it free,
``signoff run ... --only slack,clocks,sdc,constrained,exceptions`` ran on
release 3.1's rebuilt layout, with its own configuration otherwise:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 198 s
   PASS  exceptions   3 of 3 items passed, 569 s
   PASS  constrained  19 of 19 items passed, 569 s
   PASS  clocks       16 of 16 items passed, 569 s
   PASS  sdc          21 of 21 items passed, 569 s

The shift mode's worst setup was +244.5 ps at SS (the ``rst_n`` bound),
and its hold +20.4 ps at SS and +6.4 ps at FF, as in the functional mode.
The paths from ``scan_en`` were timed into the scan flops, with about
3.2 ns to spare at SS. The shift mode's port registers on ``clk`` became
4,514 with the scan flops behind ``scan_en``, and lay within 7.0 ps of the
mean at TT (``port_skew/shift/TT/clk``), under the port skew goal of
8.96 ps. The shift SDC was put back in release 3.1's tree after the trial.

What was not run
----------------

The whole sign-off did not run on release 4.0 here, because no lock of
release 4.0 is kept beside the checkout. The shift-mode trial covered the
timing group only.
