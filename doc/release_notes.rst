Margay-PQE release notes
========================

Release 1.1
-----------

Release 1.1 changes the pixel outputs between pixels. ``pix_out_data``,
``pix_out_sof`` and ``pix_out_eol`` are 0 in every cycle in which
``pix_out_valid`` is 0, from the first edge in reset on, which is the third
rising edge of ``clk`` after ``rst_n`` falls. Release 1.0 left them
unspecified there and, in fact, kept the last pixel's codes on the bus
through blanking. The outputs still leave from registers on the ungated
``clk``, every valid pixel leaves in the same cycle with the same codes, and
the latency stays 29 cycles. A compressor that registers the bus in every
cycle then sees a steady bus in blanking, and a comparison at the top level
can judge every output cycle.

Release 1.1 is an ECO on release 1.0's routed database, not a new layout
(run 014). Release 1.0 has no spare cells, so this is an all-layer ECO: its
new cells are placed in free sites of the base layers and their nets are
routed on any signal layer, so every mask can change. No cell of release 1.0
moved, and the ports, pins, outline and clock tree are unchanged. Release
1.0's RTL and scripts are unchanged as well, so ``make`` still rebuilds its
database bit for bit.

.. list-table::
   :header-rows: 1

   * - Figure of the ECO
     - Value
   * - Registers whose next state changes
     - 38: ``pix_out_data[35:0]``, ``sof_pipe[29]``, ``eol_pipe[29]``
   * - Cells added
     - 47, the new fan-in cones of those registers, taken from the
       synthesized netlist of the patched RTL
   * - Cells removed
     - 91, the release's old cones: 44 gates and the 47 hold buffers
       that only those cones used
   * - Cells moved or resized
     - 0
   * - Nets rerouted
     - 188 as the sign-off command counts them: 97 routed again (47 new,
       50 whose loads changed) and 91 removed

The change stands in ``eco/`` as patches to the RTL, the reference model,
the testbench and the interface description, which ``make`` applies to a
copy of the sources in ``build/eco/src``. ``signoff/margay_pqe_eco.toml``
signs off release 1.1 with the same limits as release 1.0, a ``[frozen]``
table that starts from release 1.0's final layout, and goals that bound the
ECO. ``make handoff`` writes release 1.1's views into ``build/handoff/``,
and ``make handoff-1.0`` writes release 1.0's into ``build/handoff-1.0/``.

Release 1.0
-----------

Release 1.0 is ``margay_pqe`` as the processor's top level receives it: the
RTL frozen at commit ac31f07 with ``POLY_ARG_WIDTH`` 18, hardened as one flat
ASAP7 block of 167.40 x 83.70 um with nine SRAM macros at 1.0625 GHz. The
README's Releases section names the commit of the release and the run that
rebuilt it from a clean checkout. The integration notes tell you how to
place, power, clock and time the two copies.

Views
-----

``make signoff`` rebuilds both releases' layouts from a clean checkout and
writes release 1.1's views into ``build/handoff/`` and release 1.0's into
``build/handoff-1.0/``. ``make handoff`` and ``make handoff-1.0`` write them
again from a built layout. Every view is made the same way for both
releases.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Checked by
   * - Layout
     - ``margay_pqe.gds``
     - the GDS merge of the routed DEF with the kit's cell layouts
     - sign-off ``drc`` and ``lvs``
   * - Abstract
     - ``margay_pqe.lef``
     - the router's abstract writer, supply pins kept on M9
       (``flow/timing_view.tcl``, ``flow/abstract_supply.py``)
     - ``scripts/check_lef.py`` in ``make handoff-check``
   * - Timing, per corner
     - ``margay_pqe_SS.lib``, ``margay_pqe_TT.lib``, ``margay_pqe_FF.lib``
     - the router's timing model writer, one session a corner, with the
       extracted wires (``flow/timing_view.tcl``)
     - OpenSTA in a wrapper against the flat netlist, in
       ``make handoff-check``
   * - Netlist
     - ``margay_pqe.v``
     - the routed and recovered design after the timing ECO, and in
       release 1.1 after the functional ECO
     - sign-off ``equiv``, ``gatesim`` and ``lvs``, ``make scan-shift``,
       ``make gating-netlist``
   * - Parasitics
     - ``margay_pqe.spef``
     - the router's extraction with the kit's rules, one file for every
       corner
     - OpenSTA with the netlist, in ``make handoff-check``
   * - Constraints, per mode
     - ``margay_pqe_func.sdc``, ``margay_pqe_shift.sdc``
     - the timer, from the project's constraints with SS, TT and FF loaded
       (``flow/handoff_sdc.tcl``)
     - read from a folder of their own, reference registers against the
       mean clock arrival, in ``make handoff-check``
   * - Timing reports
     - ``reports/timing_MODE_CORNER_{setup,hold,clocks}.txt``, SS and FF,
       both modes
     - OpenSTA on the hand-off netlist and parasitics
       (``flow/timing_reports.tcl``)
     - sign-off ``slack`` judges the same layout
   * - Vt mix and leakage
     - ``reports/vt_mix_{before,after}.txt``,
       ``reports/leakage_{before,after}.txt``
     - ``scripts/vt_mix.py`` and ``scripts/leakage.py`` on the design
       before and after the Vt recovery
     - the same scripts in the own checks

Figures
-------

The block's figures are in the README's targets table, each with the run
that made it. Release 1.1's views, read back in run 014, lie within 0.15 ps
of release 1.0's at every port. Release 1.0's were read back in run 012: the Liberty views lie
within 1.3 ps of the netlist timed flat on the hand-off parasitics, except
three AXI hold arcs that are up to 6.3 ps pessimistic, and within 4.6 ps
(FF) to 11.3 ps (SS) of the netlist on the sign-off parasitics, which is the
difference between the two extractions.

Known limits
------------

- Release 1.0's testbench does not check ``pix_out_data``, ``pix_out_sof``
  and ``pix_out_eol`` while ``pix_out_valid`` is 0, and two clock-gate
  mutants survive it. The clock gating check catches both. These are the
  three rows of release 1.0's ``tb/pending``. Release 1.1's bench checks
  every such cycle, the two mutants are proved equivalent there, and its
  ``tb/pending`` is empty.
- In release 1.1 the changed registers' hold slack at FF is 15.0 ps,
  against 31.2 ps in release 1.0, because the release's hold buffers on
  those paths went with the old cones. The block's worst hold slack, 6.6 ps
  at FF, lies elsewhere and is unchanged.
- The DRC deck samples 36 of the die's 153 windows.
- The memories have only typical views. Their timing carries a 10% derate
  at every corner, their power is an estimate, and the kit gives them no
  layout, so the GDS holds them as empty cells.
- Power and drop count the memories twice: the kit's views carry clock-pin
  power (26.9 mW for the nine at TT), and sign-off adds the specification's
  estimates (17.0 mW) on top.
- The design places 31,407 cells against the estimate of about 50,000, at
  the largest allowed argument width. Nothing was added to reach the
  estimate.
- The Liberty views hold the functional mode, with nominal clock-to-output
  arcs. Derate the instance as the integration notes say.
- In shift mode, OpenSTA with the kit's ICG view leaves gated registers
  without a clock, so time shift mode with the ICG view's ``when``
  condition removed, as the integration notes say.
