022 Release 2.0
===============

Release 2.0 is commit 782ee69. Its layout is run 021's, and the commits
after the RTL freeze (b5f8a44) change only documents, run records, the
README, its picture and the rebuild script of the older releases. The
release bars and the clean-checkout rebuild ran first on commit 02abe5f,
and again on 782ee69 after ``scripts/release.sh`` was changed to run an
old release's sign-off line by line (run 017). Both gave the same results.

Release bars
------------

``signoff run signoff/margay_pqe.toml -j 8 --release`` on commits 02abe5f
and 782ee69, on the layout of run 021, gave the same lines::

  PASS  frozen       5 of 5 items passed
  PASS  faults       10 of 10 items passed, 182 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS margay_pqe: 31 passed; not applicable: antenna, rebuilt, levels

The report gives ``"release": true`` with nothing open.

Clean checkout
--------------

A fresh clone of commit 02abe5f ran ``make signoff`` and then
``make handoff``. ``make signoff`` first built release 1.1's final DEF from
commit 6f05d28 (``scripts/release.sh 1.1 6f05d28 layout``), then release
2.0's layout, the whole sign-off and the own checks, in 24 min 45 s.
``make handoff`` then found the views up to date. A fresh clone of commit
782ee69 ran ``make release-1.1-layout layout`` (8 min), then ``make
signoff`` (18 min, which found both layouts up to date) and ``make
handoff``, with the same results as the table gives for the first clone.

.. list-table::
   :header-rows: 1

   * - Result
     - Working checkout (run 021)
     - Clean clone
   * - Release 2.0 final DEF, SHA-256
     - d4b0a2a91d933be2...
     - the same
   * - Release 2.0 final netlist, SHA-256
     - ba730c5af95fa271...
     - the same
   * - Release 1.1 final DEF, SHA-256
     - f453c8fa8a2c7d2f... (run 015)
     - the same
   * - Sign-off
     - SIGNOFF PASS, 30 checks, record written
     - SIGNOFF PASS, 31 checks, record 21 of 21
   * - Own checks
     - pass
     - pass (four-state, scan shift of 9 chains and 4,779 flops, clock
       gating on the RTL and the final netlist, floorplan at 54.9% and
       55.6%, SLVT 20.12% and RVT 36.95%, leakage 123.9 to 83.5 uW, hand-off
       views)

The record check compared the clone's figures with those of run 021 and
found all 21 within their bounds, so the README's figures repeat from a
clean checkout.

Continuous integration
----------------------

``.ci/run`` with an empty HOME and ``CI=true`` ran six checks (model,
four-state, function with coverage and mutants, the flow through placement
with equivalence and the floorplan check, the early sign-off and the clock
gating check on the RTL) on fresh clones of commit 150bd50 and of commit
be855dc, whose trees differ from 782ee69 in documents only. Both ended with
``6 passed, 0 failed``, in 5 min 4 s and 5 min 39 s.

Releases 1.0 and 1.1
--------------------

Run 017 rebuilt both from their commits with ``make release-1.0`` and
``make release-1.1``, with their final DEFs bit for bit. Their own
sign-off configurations fail only their ``lock`` check from this checkout,
because the locked files beside it are those of the 800 ps grade. Every
other check of theirs passed.
