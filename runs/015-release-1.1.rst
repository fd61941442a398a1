015 Release 1.1
===============

Release 1.1 is commit 6f05d28: release 1.0's RTL, layout and scripts, the
change of run 014 as patches in ``eco/``, its ECO stage and sign-off
configuration, and a fix to ``make layout`` that this run's first clean
checkout found.

First clean checkout
--------------------

A fresh clone of commit 9b2883d, rebuilt with ``make signoff``, rebuilt
both layouts bit for bit (release 1.0's final DEF SHA-256 364a01a1, release
1.1's f453c8fa, its netlist 4ed03a75), and then failed release 1.0's
sign-off run on two checks::

  ERROR drc          0 of 1 items passed, 41 s
          error run: files.gds: there is no file build/flow/final.gds
  ERROR lvs          0 of 1 items passed, 41 s
          error run: files.gds: there is no file build/flow/final.gds
  SIGNOFF FAIL margay_pqe (not signed off): 28 passed; failed: drc, lvs

The hand-off target, which had pulled in release 1.0's GDS, now builds
release 1.1's views, so ``make layout`` no longer asked for release 1.0's
GDS. The working checkout still held it from earlier builds, so its runs had
passed. Commit 6f05d28 adds the GDS to ``make layout``. In the same clone,
with the fix, ``make gds``, ``make handoff-1.0`` and ``make own-checks``
then passed.

Clean checkout
--------------

A fresh clone of commit 6f05d28, with an empty build folder, was rebuilt
with ``make signoff`` and then ``make handoff``:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff``
     - 62 minutes
     - both layouts bit for bit as in run 014 (release 1.0's final DEF
       364a01a1, release 1.1's f453c8fa, netlist 4ed03a75); SIGNOFF PASS
       for ``margay_pqe`` (30 passed, faults 7 of 7, record 21 of 21) and
       for ``margay_pqe_eco`` (31 passed, faults 8 of 8, record within
       2%); every own check of both releases passed
   * - ``make handoff``
     - 1 second
     - nothing to redo, release 1.1's views of ``make signoff`` stand

The own checks printed, for release 1.0 and then for release 1.1::

  XPROP PASS: no control output unknown after reset
  SCAN PASS: 9 chains, 4779 flops, 1144 shifts
  GATING PASS   (RTL and final netlist)
  floorplan check: passed
  vt_mix: SLVT 7.26% (at most 32.0), RVT 39.24% (at least 35.0): pass
  leakage: cell leakage 84.6 uW before the recovery, 41.7 uW after: pass
  lef check: pass
  view compare: pass
  handoff check: pass

  XPROP PASS: no control output unknown after reset
  SCAN PASS: 9 chains, 4779 flops, 1144 shifts
  GATING PASS   (patched RTL and ECO netlist)
  floorplan check: passed
  vt_mix: SLVT 7.27% (at most 32.0), RVT 39.00% (at least 35.0): pass
  leakage: cell leakage 84.6 uW before the recovery, 41.7 uW after: pass
  lef check: pass
  view compare: pass
  handoff check: pass

Every figure of the README's targets table that ``make signoff`` measures
was read again off this run and agrees with run 014 for release 1.1 and
with run 011 for release 1.0: setup at SS +21.2 ps (``func``, 21.166 and
21.185 ps) and +212.6 ps (``shift``), hold +21.1 ps at SS and +6.6 ps at
FF, drop 2.22% on VDD and 1.66% on VSS, power 57.6 mW, 1,060.8 Mpix/s,
latency 29 with no spread, 27,538 and 27,385 cells synthesized, 31,363 and
31,407 placed, 55.6% and 55.7% utilization routed, coverage 100% and 100%,
mutants 30 of 30 and 20 of 20 (release 1.0: 29 of 30, 19 of 20), and the
ECO's 47 cells added, 91 removed, none moved or resized and 188 nets
rerouted. ``make gating-power`` and ``make eco-gating-power``
in the clone gave the blanking estimates of run 014 again (48.374 and 29.314
mW for release 1.0, 48.362 and 29.315 mW for release 1.1), and
``make eco-timing`` its timing table to the last digit.

Three more draws of the DRC deck's windows (``--only drc --seed 1``, 2 and
3, 36 windows each) on release 1.1's GDS in the working checkout all
passed.

Release run
-----------

``signoff run signoff/margay_pqe_eco.toml --release -j 8`` on commit
6f05d28, in the working checkout, took 19 minutes and passed with nothing
open. The report carries ``"release": true`` and no check left out::

  PASS  frozen       7 of 7 items passed, 97 s
  PASS  slack        36 of 36 items passed, 130 s
  PASS  drc          3 of 3 items passed, 692 s
  PASS  ir           2 of 2 items passed, 812 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       8 of 8 items passed, 312 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS margay_pqe_eco: 31 passed; not applicable: antenna, rebuilt, levels

An earlier release run on commit 9b2883d, whose sign-off inputs are the
same, had passed alike. Release 1.0's configuration is not run with
``--release`` again: its sources are unchanged, and the clean checkout above
signed it off on this commit.

CI
--

``.ci/run`` with an empty HOME passed on a clean clone of commit 9b2883d,
15 checks in 17 minutes, among them release 1.1's model, four-state,
testbench, coverage and mutants, floorplan and clock gating checks::

  == eco-function: pass (184 s)
  == eco-floorplan: pass (4 s)
  == eco-gating-netlist: pass (6 s)
  15 passed, 0 failed

It passed again on a clean clone of commit 6f05d28, 15 checks in 19
minutes (1,119 s), now with release 1.0's GDS built inside ``make
layout`` (482 s).
