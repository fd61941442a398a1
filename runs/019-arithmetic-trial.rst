019 Hand-written Booth products against synthesis's own at 800 ps
=================================================================

Run 016 showed that synthesis builds the products of the 800 ps grade
with positive placed slack by itself. This trial measured whether
hand-written arithmetic does better on two chains. Two parameterized
modules were written, ``rtl/margay_booth_mult.sv`` (unsigned A x B with
radix-4 Booth digits of B, a Dadda tree of full and half adders written as
gates, a constant addend placed in the tree, and the result as a
carry-save pair or summed) and ``rtl/margay_prefix_adder.sv`` (a
Kogge-Stone adder). They replaced, in a copy of the RTL in
``build/h-arith/src/rtl``:

- ``u_gain``: each 20 x 20 product of ``scaled_s22``, with the rounding
  constant 32768 in the tree and the sum formed by the prefix adder inside
  stage 22;
- ``u_map.u_interp``: the four corner products and their row sums. Stage 6
  now registers each row as a carry-save pair (``row_even_sum_s6``,
  ``row_even_carry_s6`` and the odd pair), built from two Booth trees and
  one 4:2 compression, with the rounding constant 64 in the even tree.
  Stage 7 adds the pair with a 23-bit prefix adder. Stages 8 and 9 do the
  same for La (``la_sum_s8``, ``la_carry_s8``). Every stage keeps its
  cycle, the register count is unchanged (92 and 46 bits), and all sums
  are taken modulo 2^23 as before.

The copy and the unchanged RTL were each synthesized and placed with
``make place`` at commit 0047061, with the same flow scripts and four
threads (``build/h-arith/flow`` and ``build/h-arith/base``), and the
endpoint slack was read with ``flow/endpoints.tcl`` on the placed
databases, with ideal clocks and placement parasitics.

Results
-------

Worst setup slack of each register group at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Register group
     - Synthesis's products
     - Hand-written
     - Change
   * - ``u_gain.scaled_s22``
     - +39.6
     - +40.3
     - +0.7
   * - ``u_interp`` stage 6 (``prod_*_s6``, then the row pairs)
     - +48.7
     - +81.4
     - +32.7
   * - ``u_interp.row_*_s7``
     - +75.1
     - +145.6
     - +70.5
   * - ``u_interp`` stage 8 (``prod_*_s8``, then the La pair)
     - +47.4
     - +104.4
     - +57.0
   * - ``u_interp.la_s9``
     - +71.3
     - +130.5
     - +59.2
   * - ``clk``, whole block (``u_curve`` in both)
     - +38.5
     - +35.1
     - -3.4

Size of the whole block:

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis's products
     - Hand-written
   * - Cells after synthesis
     - 29,898
     - 30,835 (+937)
   * - Area after synthesis (um2)
     - 7,146.4
     - 7,278.9 (+1.9%)
   * - Cells placed, without taps
     - 30,625
     - 31,578 (+953)
   * - Cell area placed (um2)
     - 4,656.9
     - 4,794.5 (+3.0%)

The units that did not change moved by up to 14 ps between the two
placements (``u_curve`` -3.4, ``u_pq_r`` -7.9, ``u_exp2`` +14.4), so that
is the noise of one placement against another.

The gain chain gains nothing. Both netlists build the same structure
there: Booth recoding of ``gain_s21`` with a buffered digit select of 18 to
40 loads, an AO22 or AO222 partial-product mux, four to five full-adder
levels (FAx1) and a parallel-prefix final adder. The worst paths reach the
tree at 202 ps (hand-written) and 255 ps (synthesis), leave it at 465 and
482 ps, and arrive at 708 and 703 ps. The hand-written tree has a faster
select but one more full-adder level, and its Kogge-Stone adder, which
synthesis remapped into AO331 and AO221 cells, is 20 ps slower than
synthesis's own final adder.

The map chain gains 33 to 71 ps in every group, far above the noise. The
gain comes from where the carry-propagate adds happen, not from a faster
tree: stages 6 and 8 end at the carry-save pair and no longer hold a final
adder, and stages 7 and 9 hold one two-input prefix adder in place of a
three-input add. Synthesis's ``*`` can't hand a carry-save pair across a
register, so this form needs the hand-written tree. The chain was not the
block's limit in either placement (``u_map`` +47.4 against the block's
+38.5), so the block's WNS does not improve.

Proofs and tests
----------------

``tests/unit/run_arith.sh`` runs both modules in Verilator: every pair for
products from 1 x 1 to 9 x 6 bits (truncated widths, addends and both
output forms among them) and adders from 1 to 8 bits, then corner values
and 1,000,000 random pairs at 16 x 8 (widths 23 and 24), 20 x 20 and
adders of 23 and 40 bits. All 25 cases pass. On a copy of the multiplier
whose full-adder carry had its OR gate changed to an AND, the cases with
full adders fail (3 x 3: 48 errors in 64 pairs).

``tests/unit/prove_arith.sh`` proves the prefix adder equal to ``+`` at
23 and 40 bits with SBY on smtbmc z3, and the Booth multiplier equal to
``*`` at 16 x 8 bits, width 23, with the addends 64 and 0 (the map's
forms). The multiplier proof runs Yosys's SAT solver once for each of the
256 values of B with A free, because a product by a constant is linear and
solves at once, while smtbmc z3 had not finished the whole 16 x 8
product after 10 minutes. Both pass. The copy with the changed carry gate
fails the multiplier proof, and a copy of the adder with one propagate AND
changed to an OR fails both adder tasks. An earlier adder mutant, which
changed the generate OR to an XOR, passed the proof: the two terms of
that OR are never both true, so the mutant is equivalent.

Top-level testbench
-------------------

The sign-off command took a copy of the configuration
(``build/h-arith/margay_pqe_trial.toml``) whose ``design`` names a copy of
``design.json`` with the trial's files, the two new modules read before
``margay_luma.sv``::

  signoff run build/h-arith/margay_pqe_trial.toml --only design,bench --out build/h-arith/bench
  PASS  design       14 of 14 items passed, 79 s
  PASS  bench        16 of 16 items passed, 198 s
  figures: bench_latency_cycles=29 ... bench_mpix_per_s=1247.7

Not checked
-----------

- The 20 x 20 product of ``u_gain`` is not proved. A split by B needs
  2^20 runs, and z3 did not finish a smaller product. It rests on the
  random pairs and the top-level testbench.
- The trial's netlists were not checked for equivalence with their RTL,
  and coverage and mutants of the top-level testbench were not run on the
  copy.
- Timing is placed timing with ideal clocks, from one placement of each
  RTL. Clock tree, routing, the Vt recovery and the fast corner were not
  run.
- The cell count was measured for the whole block only, not split between
  the two chains.

Outcome
-------

The modules, their testbenches and proofs are kept in ``rtl/`` and
``tests/unit/``, and the map interpolator's carry-save form went into the
RTL at commit b5f8a44. Through the whole layout it gave the routed block
33.3 ps of setup slack before the Vt recovery, against 28.9 ps with
synthesis's own products (run 020), and the bench, coverage and mutants
passed on it. The gain stage's hand-written form gains no slack, costs
cells, and was not taken. Its patch stays in the build folder
(``build/h-arith``, not committed) with the rest of the trial.
