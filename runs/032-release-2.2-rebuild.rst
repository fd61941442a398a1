032 Release 2.2 rebuilt against its own lock, and its proof
===========================================================

Rebuild
-------

``make release-2.2`` (``scripts/release.sh`` with release 2.2's case,
commit 511e74f and later) extracted commit 6cf1367 (384 files) into
``build/release-2.2/src``, linked the folder of release 2.2's locked files
beside it under the name that the sign-off command looks for, ran the six
lines of that commit's ``make signoff`` recipe one by one, then its
``make handoff``, with four threads a stage and eight for routing and the
sign-off. Release 2.2's lock holds the same files as release 2.1's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make layout``
     - release 2.0's layout from synthesis (equivalence EQUIVALENT),
       release 2.0's and 2.1's final DEFs checked against d4b0a2a9... and
       ae6f5675..., spare stage, the metal-only patch, GDS, hand-off views
       of both; exit 0
   * - ``make eco-reference``
     - exit 0
   * - ``signoff run signoff/margay_pqe.toml -j 8``
     - SIGNOFF PASS, 31 checks (release 2.1's configuration); not
       applicable: antenna, rebuilt, levels
   * - ``make own-checks``
     - exit 0 (Vt mix SLVT 20.12%, RVT 36.95%; leakage of the cells
       123.9 uW before the recovery and 83.8 uW after)
   * - ``signoff run signoff/margay_pqe_eco.toml -j 8``
     - SIGNOFF PASS, 31 checks (release 2.2's configuration)
   * - ``make eco-own-checks``
     - exit 0
   * - ``make handoff``
     - up to date, exit 0
   * - final DEF
     - build/eco/final.def 8a4e8b56baa870d8b6f18e198b12cd6cdf885d487edc2c3376a9125550fb7f9b,
       the same as run 031

The recipe's lines took 64 minutes, on a machine shared with release
3.0's own runs. The result line was ``RELEASE 2.2 PASS: make signoff, make
handoff and the final DEF of run 031``. This rebuilt tree also gives
release 3.0 the final DEF of its drop-in check, which ``make`` checks by
its SHA-256 before the sign-off (``build/release-2.2/final_def.checked``).

Proof of the incremental reference
----------------------------------

Release 2.2's sign-off proved its ECO netlist against an incremental
reference (release 2.1's synthesis with the cones of the three registers
that the patch adds or changes taken from a synthesis of the patched RTL),
and the reference was never proved against the patched RTL. ``make
release-2.2-proof`` (``tools/eqcheck_release22.sh``) now does that on the
rebuilt tree: it patches the tree's RTL (21 files, the same SHA-256 sums
as run 028's copy), builds the reference again with the release's own
``scripts/eco_reference.py``, synthesizes the patched RTL without its scan
outputs as the golden, and runs the equivalence checker with the
reference as revised.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
   * - patched RTL against the incremental reference
     - EQUIVALENT (exit 0), 577 compare points, 49 s on four threads
   * - the same with the AND3 of the MAP_STALE event in the reference
       turned into an OR3
     - NOT-EQUIVALENT (exit 1), 51 s
   * - (trial) an XNOR2 of unchanged arithmetic, the D input of
       ``u_curve.blend_s16[10]``, turned into an XOR2
     - NOT-EQUIVALENT (exit 1), 49 s
   * - (trial) release 2.2's own ECO job, the patched netlist before
       detailed route against the same reference
     - EQUIVALENT, 13 s

The two proofs together close release 2.2's chain from RTL to layout.

The earlier attempts stayed undecided for want of hints that fit this
pair, not through the register matching, the memories or the scan ports:
every compare point was common to both sides and the nine memories were
compared at their pins. Without hints the checker cannot relate the luma
stage's word-level products to their mapped adders (20 points undecided
after 1,193 s); release 2.1's own synthesis stages start from the
unpatched RTL and left 19,727 points open; the patched synthesis's stages
end at arithmetic mapped differently from the reference. The job now
hints with release 2.1's 22 stage netlists with the patched cones
spliced in (60 gates and 3 flops a stage, written by
``tools/release22_hint_stages.py``). The checker trusts nothing in the
hints, so a wrong splice could only leave the proof undecided.

The patched RTL taken directly against the ECO netlist, with these hints,
was still INCONCLUSIVE after 522 s, on one point: the next state of
``core_rdata[13]``, which the patch feeds through the AO221's C input.
That direct proof is not needed once the two above hold, and was not
pursued.
