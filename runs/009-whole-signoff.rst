009 Whole sign-off
==================

The whole sign-off command was run on commit cc7ee2b, on the layout of
runs 007 and 008 (RTL of commit ac31f07, ``POLY_ARG_WIDTH`` 18, after the Vt
recovery and the ECO), with ``signoff run signoff/margay_pqe.toml -j 12
--record``. It took 9 minutes. The verdict was a pass, and its figures went
into ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 131 s
  PASS  clocks       16 of 16 items passed, 346 s
  PASS  gatesim      22 of 22 items passed, 374 s
  PASS  drc          3 of 3 items passed, 390 s
  PASS  mutants      2 of 2 items passed, 411 s
  PASS  ir           2 of 2 items passed, 461 s
  PASS  rtl          7 of 7 items passed, 524 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS margay_pqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier run of the layout, timing and deck groups (on the layout of
run 005, before the Vt recovery and the grid of run 008) had failed three
items, and each was fixed before this run:

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - Cause and fix
     - This run
   * - ``structure:unread_input``
     - 8 unread inputs
     - The byte strobes and the two low address bits are unused by the
       specification, so they are listed under ``[[allow]]`` with that reason.
     - pass
   * - ``ir:drop/VSS``
     - 6.38% (44.7 mV)
     - Two VSS bump columns only, and one thin M5 strap per PQ table (run
       008).
     - 1.66% (11.6 mV)
   * - ``ir:drop/VDD``
     - 2.55%
     - as above
     - 2.22% (15.5 mV)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (``func``, ``shift``)
     - +21.2 ps, +212.6 ps
   * - Hold slack, SS and FF
     - +21.1 ps, +6.6 ps
   * - Clock skew, port skew, clock slew at TT
     - 17.9 ps, 8.3 ps, 24.4 ps
   * - Power at TT on the workload
     - 57.6 mW (leakage 1.21 mW)
   * - Placed cells, utilization
     - 31,407, 55.7%
   * - Coverage (lines, branches)
     - 100%, 100%, with two unreachable branches excluded
   * - Mutants (overall, control)
     - 29 of 30, 19 of 20
   * - Latency, throughput
     - 29 cycles (spread 0), 1,060.8 Mpix/s

The power and drop figures rest on the memories' typical-only views and
the stated memory power, so they are estimates. The deck ran on 36 of the
die's 153 windows. The project's own checks were run on the same layout:
the Vt mix (SLVT 7.26%, RVT 39.24%), the scan shift through all nine
chains, and the four-state reset check all passed.

Rebuild from a clean checkout
-----------------------------

A fresh clone of commit f3577ae was rebuilt with ``make signoff``: the
layout from synthesis to the hand-off views, the whole sign-off run, then
the project's own checks. The run gave ``SIGNOFF PASS margay_pqe: 29
passed``, with the ``record`` check now comparing every main figure with
``runs/signoff.csv`` (21 of 21 within 2%). The own checks repeated the same
figures: SLVT 7.26%, RVT 39.24%, cell leakage 84.6 uW before and 41.7 uW
after the recovery, all nine scan chains passing, and no control output
unknown after reset.
