Margay-PQE release notes
========================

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

``make signoff`` rebuilds the layout from a clean checkout and writes the
views into ``build/handoff/``. ``make handoff`` writes them again from a
built layout.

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
     - the routed and recovered design after the ECO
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
that made it. The views were read back in run 012: the Liberty views lie
within 1.3 ps of the netlist timed flat on the hand-off parasitics, except
three AXI hold arcs that are up to 6.3 ps pessimistic, and within 4.6 ps
(FF) to 11.3 ps (SS) of the netlist on the sign-off parasitics, which is the
difference between the two extractions.

Known limits
------------

- The testbench does not check ``pix_out_data``, ``pix_out_sof`` and
  ``pix_out_eol`` while ``pix_out_valid`` is 0, and two clock-gate mutants
  survive it. The clock gating check catches both. These are the three rows
  of ``tb/pending``.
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
