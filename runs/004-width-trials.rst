004 Polynomial argument width
=============================

Synthesis of the RTL of commit 27e2386 was run at each end of the allowed
range of ``POLY_ARG_WIDTH`` (``make synth POLY_ARG_WIDTH=N``), to find the
width that brings the placed cell count nearest 50,000.

.. list-table::
   :header-rows: 1

   * - Width
     - Synthesized cells
     - Registers
     - Area with macros (um²)
   * - 14
     - 24,949
     - 4,651
     - 6,561.4
   * - 16
     - 26,299
     - 4,717
     - 6,734.8
   * - 18
     - 27,394
     - 4,783
     - 6,899.4

Placement added about 1,000 cells at width 16 (run 002), and the clock tree
and hold repair will add more, but no width comes near 50,000. The width
moves the count by about 600 cells a bit, so 18 is the width nearest the
target. Only synthesis was run at 14 and 18.
