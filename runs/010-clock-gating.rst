010 Clock gating check
======================

Requirement 6 asks that clock gates idle the datapath during blanking, and
the top-level testbench can't see a gate that stays open, because it only
changes power and the unspecified ``pix_out_data``. Two mutants of the
sign-off draw (8, SE of the stage group 3 gate inverted, and 105, the stage
group 2 enable stuck at 1) survived for that reason. This run adds a check
of its own, ``tests/gating/margay_gating_tb.sv``, run by ``make gating``
(``tools/gating_check.sh rtl`` and ``tools/gating_check.sh netlist``), on
the RTL of commit ac31f07 and the final netlist of the layout of runs 007
and 008 (``build/flow/final.v``, rebuilt identically from a clean checkout
of commit eb764f5).

The bench writes a 64 x 4 frame size over AXI, streams one frame with 3, 0
and 7 idle cycles after its first three lines, holds 400 cycles of
vertical blanking and streams two lines of the next frame. From the stage
schedule, a pixel captured at edge E must clock group 1 at edges E+1 to
E+9, group 2 at E+10 to E+17, group 3 at E+18 to E+23 and group 4 at E+24
to E+28, and no group may pulse once every pixel has come out. Each gate
output is sampled in the middle of the high phase of ``clk``.

Results
-------

The RTL and the final netlist gave the same counts, with every due pulse
seen and none while the pipeline was drained (927 edges judged, 475 of them
drained)::

  gating: g1 due 412 pulsed_at_due 412 drained_pulses 0 pulses 412 extra 0
  gating: g2 due 410 pulsed_at_due 410 drained_pulses 0 pulses 410 extra 0
  gating: g3 due 404 pulsed_at_due 404 drained_pulses 0 pulses 404 extra 0
  gating: g4 due 401 pulsed_at_due 401 drained_pulses 0 pulses 401 extra 0
  GATING PASS

``scripts/gating_flops.py`` follows the clock pins of the final netlist back
through the tree:

.. list-table::
   :header-rows: 1

   * - Gate
     - Stages
     - Flops behind it
   * - ``u_clock_gate_g1``
     - 1 to 9
     - 1,195 of 4,783 (25.0%)
   * - ``u_clock_gate_g2``
     - 10 to 17
     - 1,113 (23.3%)
   * - ``u_clock_gate_g3``
     - 18 to 23
     - 591 (12.4%)
   * - ``u_clock_gate_g4``
     - 24 to 28
     - 666 (13.9%)
   * - any gate
     -
     - 3,565 (74.5%)

No memory sits behind a gate. The memories' chip enables are driven only
on a read or a table access, but their clock pins run on ``clk``.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the check printed (exit 1)
   * - RTL copy, ``u_clock_gate_g3`` enable tied to 1
     - ``GATING FAIL: g3 pulsed with the pipeline drained (1 errors)``
   * - final netlist copy, the same gate's ENA tied to 1
     - the same line
   * - RTL copy with the SE of ``u_clock_gate_g3`` inverted (mutant 8)
     - ``g3 pulsed with the pipeline drained``
   * - RTL copy with the ``u_clock_gate_g2`` enable tied to 1 (mutant 105)
     - ``g2 pulsed with the pipeline drained``
   * - RTL and netlist copies with the ``u_clock_gate_g2`` enable tied to 0
     - ``GATING FAIL: g2 did not pulse, a valid pixel entered its stages``
   * - bench copies without a count line, without the pass line; a time
       limit of 1 s
     - ``no count line for g1``, ``no pass line``, ``did not finish in 1 s``

The first two are planted in every whole sign-off as the faults
``gating_rtl_gate_open`` and ``gating_netlist_gate_open``.

Power of blanking against active lines
--------------------------------------

``make gating-power`` runs the same bench on the final netlist at 256 x 4,
with the tables and map of the ``workload`` case and random pixels, and
dumps 400 cycles of full-rate lines and 400 cycles of drained blanking.
OpenSTA reads both dumps (every one of the 130,067 pins annotated) with the
SPEF of the hand-off and the TT libraries:

.. list-table::
   :header-rows: 1

   * - Window (mW, TT)
     - Clock tree
     - Sequential
     - Combinational
     - Memories
     - Total
   * - full-rate lines
     - 3.134
     - 9.443
     - 8.908
     - 26.888
     - 48.374
   * - drained blanking
     - 0.944
     - 1.430
     - 0.053
     - 26.888
     - 29.314

The standard cells draw 2.4 mW in blanking against 21.5 mW on active
lines. These are estimates: the memories' views are typical only and
their 26.9 mW is clock-pin power that does not change with accesses, the
stated memory power that the sign-off command adds is not included, and
one seed and one SPEF were used. The same windows with the gates held open
could not be measured with this script, whose bench refuses a drained pulse
in either window, so the saving is not given as a difference.

Not covered
-----------

* A pulse while other pixels are still in flight is counted as extra but
  not failed, so an enable one stage too wide would pass.
* The models run at zero delay, so glitches and the gates' own timing are
  left to static timing. Shift mode is not run.
* The check run loads no table and sends no map in blanking. The power runs
  do both, with no drained pulse reported, but print no count lines.
* One seed and the 64 x 4 and 256 x 4 frame sizes were run.
