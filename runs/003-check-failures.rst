003 Checks on bad inputs
========================

Each check that the flow adds was run once on an input that it must refuse,
made from the placed design of run 002. Every one failed, with exit 1.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - placement checks, constraints
     - a false path from ``pix_in_date*``
     - ``FAIL constraints of func gave 2 warnings``
   * - placement checks, endpoints
     - the pixel input delays left out
     - ``Warning: There are 60 unconstrained endpoints.``
   * - placement checks, macros and supplies
     - ``u_curve_odd`` turned to R180 and one cell's VDD pin opened
     - ``FAIL macro u_curve.u_curve_odd.u_macro is in R180``,
       ``FAIL 1 supply pins unconnected``
   * - floorplan check, orientation
     - the same macro in R180 in the DEF
     - ``FAIL macro u_curve.u_curve_odd.u_macro is in R180, not R0 or MY``
   * - floorplan check, pin side
     - ``pix_in_data[0]`` moved to the east edge
     - ``FAIL pin pix_in_data[0] at (165.74, 2.84) is not on the west edge``
   * - equivalence check
     - one AND2 of the placed netlist turned into an OR2
     - ``Verdict: NOT-EQUIVALENT (exit 1)``

The scan chain part of the floorplan check was not run on a bad input.
