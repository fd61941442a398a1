028 Release 2.2's patch: spare choice, trial timing, routing and equivalence
============================================================================

Layout of commit 68d9f14 and later (``eco/patch.csv`` as committed there),
on release 2.1's routed database, whose DEF ``make`` checked against
ae6f5675 first.

Spare choice
------------

The patch needs two flops of ``clk`` and eleven gates (plan, section
Metal-only fix). The gates sit in the groups nearest the nets they tap:
g079 beside ``read_s2`` and the beat buffer (the flag), g070 beside the
STATUS answer decode ``_06001_`` and the write decode ``_06485_`` (the
sticky bit and its read term), g050 5 um from the AO221 of
``core_rdata[13]``, and g082's buffer 5 um from ``sof_pipe[2]``, whose
85 um wire to g079 it carries. The flag's flop is spare_g079_flop_0 on
``clknet_leaf_56_clk``, 1.5 um from ``read_s2``.

The first choice of the sticky bit's flop, spare_g022_flop_0 beside
``sticky[4]``, took the nearest scan link, in chain 5: chains 4 and 5 grew
to 564 and 565 flops, and the floorplan check's balance target (the
``clk`` chains within one flop) failed. spare_g008_flop_0
(``clknet_leaf_28_clk``, 3 um from the decode) went in its place, between
``u_curve.ram_wdata[63]`` (same leaf) and ``[47]`` in chain 6, a detour of
2.6 um, and chains 4 and 6 now hold 564 flops each.

The read bit joins the AO221 of ``core_rdata[13]`` at its C input, the
data term that needs no load enable. Timed on release 2.1's sign-off
parasitics without derates, the paths through the AO221 had 94.6 ps at
B1 (the table read data, the register's worst path), 182.1 ps at C and
277.8 ps at A1. An OR2 at the D pin would have put its delay and detour on
the 94.6 ps path.

Trial timing
------------

``flow/eco_patch.tcl`` rewired the 45 pins of the list, routed globally,
estimated parasitics from the global route and timed each net that the
patch touches, at SS late and FF early with derates of 1.05 and 0.95,
before and after the change (``build/eco/trial_timing.txt``, copied to
``eco/patch_timing.txt``). Lowest figures:

.. list-table::
   :header-rows: 1

   * - Net
     - Setup at SS after (before)
     - Hold at FF after (before)
   * - ``net405`` (reset, now also the sticky bit's NOR2)
     - 57.2 (59.0) ps, to ``pix_out_data[20]``
     - 50.9 (64.5) ps
   * - ``_04748_`` (``read_s2``)
     - 103.1 (111.4) ps
     - 45.9 (44.2) ps
   * - ``_06670_`` (pop and not reset)
     - 111.2 (116.5) ps
     - 96.3 (92.7) ps
   * - ``_06125_`` / ``core_rdata_13_data`` (read data into C)
     - 122.7 (168.5) ps
     - 74.3 ps
   * - ``_06001_`` (STATUS answer decode)
     - 168.3 (168.8) ps
     - 74.0 (72.7) ps
   * - ``_04266_``, ``_00586_`` (scan links into the new flops)
     - 179.1, 390.3 ps
     - 21.9 (21.9), 25.9 (23.6) ps
   * - ``u_map.map_fresh_next`` (flag D)
     - 305.0 ps
     - 31.3 ps
   * - ``u_core_ctrl.sticky_5_next`` (bit D)
     - 261.6 ps
     - 31.9 ps

The design's worst setup and hold on these estimates were -4.6 ps at SS
and 5.7 ps at FF, before and after the change alike; the global-route
estimate is pessimistic against the sign-off's extraction, which gave
release 2.1 +21.7 ps.

Routing
-------

13 new nets and 21 existing ones whose pins the patch changed (tie nets
and the nets that the new flops and gates tap), 34 in all. The
router removed the detailed wires of the 8 nets whose pins changed, routed
them and the 13 new nets in detail on the routed database, and ended with
no violation (``DRT-0199 Number of violations = 0``). ``make eco-layout``
took 36 s from release 2.1's database with four threads for the patch and
eight for routing. The floorplan check on the routed DEF passed (58.8%
with spares against 60%, chains 563 and 564), the spare check passed
(13 spares of five groups used as listed, no other spare loaded), and the
scan shift passed on all 4,781 flops.

Equivalence
-----------

The sign-off's ``equiv`` compares the final netlist with ``files.synth``
register by register. Four references were tried with ``--only equiv``:

.. list-table::
   :header-rows: 1

   * - ``files.synth``
     - Result
   * - synthesis of the patched RTL
     - ERROR: 97 registers' next states undecided, ``u_curve.blend_s16``
       (25) and ``u_gain.scaled_s22`` (72), 679 s
   * - the same with release 2.1's record of operator choices followed (58
       of 62 operators)
     - ERROR: 141 undecided, ``blend_s16`` and the curve's four products
       ``c1t_*_s14``, ``c2sq_*_s14``, 691 s
   * - the same with the four remaining records carried over (62 of 62)
     - ERROR: 25 undecided, ``blend_s16``, 645 s; the blend cone still
       differs from release 2.1's synthesis (926 against 942 cells, 204
       full adders in both), and three other seeds gave three other forms
   * - release 2.1's synthesis with the patched synthesis's cones of the
       three registers that the patch adds or changes
       (``scripts/eco_reference.py``, 60 cells)
     - PASS, 6 of 6 items, 42 s

A full resynthesis of the patched RTL therefore maps unchanged arithmetic
anew, and the solver cannot tie the new products to the routed ones; the
incremental reference became ``files.synth`` (commit 470baa4), and the
``rtl`` check still compares the layout with the patched RTL.

The equivalence checker on the patched netlist before its detailed route:

.. list-table::
   :header-rows: 1

   * - Golden, job
     - Result
   * - patched RTL, hints of the patched synthesis
     - INCONCLUSIVE after 1,200 s: no relation found between the
       registers; it suspects ``u_map.bank_we[0]`` and ``bank_ce[0]``
   * - patched RTL, hints of release 2.1's synthesis
     - INCONCLUSIVE, the same diagnosis
   * - patched RTL, mode ``reset`` with both resets named
     - INCONCLUSIVE, wall budget spent
   * - patched RTL, no hints
     - INCONCLUSIVE, 8,818 points undecided
   * - (for comparison) release 2.1's final netlist, release 2.1's RTL,
       release 2.1's hints
     - EQUIVALENT in about a minute
   * - the incremental reference without its tied scan outputs (``make
       eco-equivalence``)
     - EQUIVALENT in seconds
   * - the same, with the sticky bit's AOI22 input B1 moved from the bit
       to its inverse
     - NOT-EQUIVALENT (exit 1)

Why the checker finds no relation against the patched RTL, when it does
for release 2.1, was not found; it is listed as open.
