008 Static IR drop
==================

The whole sign-off run before this one (``build/signoff/pass1``) measured
57.9 mW at TT on the workload and failed the static drop on VSS:

.. code-block:: text

   drop/VDD pass 2.545 % (at most 3), 17.8 mV at u_pq_r.u_table.u_macro (139.92, 55.056)
   drop/VSS fail 6.3817 % (at most 3), 44.7 mV at u_pq_b.u_table.u_macro (139.92, 77.904)

Cause
-----

The bump pattern of the plan (VDD at x = 23 + 60 i, VSS at x = 53 + 60 i)
gave VSS only two columns on this 167.4 um block, at 53 and 113 um. The
east 46 um, with the three PQ tables and the output logic, had no VSS bump.
The largest currents in ``ir/VSS.current.csv`` were on the M9 strap under
the bump at x = 110 um (7.8 mA) and on the M8 straps that run east from it
towards the tables (5.3 mA each). Standard cells east of the tables read
28 to 35 mV, so about 30 mV of the drop lay in the M8 and M9 mesh.

The remaining 10 to 14 mV lay between the mesh and the tables. A 32x46 table
is 6.08 um wide and draws about 4 mW, and the 5.4 um pitch of the M5 straps
lets exactly one strap of each rail cross it. That strap's V4 cuts and its
M5 to M6 vias (four cuts each) carried the whole table.

Fix
---

The bump pattern is now centered on the block in both directions: VDD at
x = 8.7 + 60 i, VSS at x = 38.7 + 60 i, both at y = 11.85 + 60 j. Each rail
has three columns and two rows, and the VSS pattern is the mirror image of
the VDD pattern. The grid changed as follows:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M5
     - 0.216 um every 5.4 um
     - 0.504 um every 5.4 um, M5 to M6 vias of nine cuts
   * - M7
     - 0.544 um every 12 um
     - 0.544 um every 6 um
   * - M8
     - 1.6 um every 12 um
     - 1.8 um every 6 um
   * - M9
     - 1.6 um every 12 um
     - 1.8 um every 6 um, three straps of a rail under every bump pad

OpenROAD's analyzer (``analyze_power_grid``, with the kit's sheet
resistances and the power of the run before) ranked the candidates on the
routed layout. It read 7.1% on VSS for the old grid, where the sign-off
command read 6.4%. The new bumps with the dense M7 to M9 mesh alone gave an
estimated 2.7% (VDD) and 2.3% (VSS). Wider M5 straps then gave 2.3% and
1.8%. M5 straps every 2.7 um gave 1.5% and 1.7%, but routing lost 12 ps of
setup slack at SS and the Vt recovery stopped on it, so that grid was
dropped. M5 straps of a macro grid over the memories ended short of the
tables' edges, met fewer M6 straps and read worse than none.

The layout was built in ``build/pdn/f_v3p`` from the floorplan of
``build/flow``, with the flow scripts of commit e4dd2cb. The sign-off command judged it with a private
copy of the configuration that pointed ``[files]`` at that DEF and GDS and
included the new feed points (``--only power,ir,grid,drc``, output in
``build/pdn/so_v3p``).

Results
-------

.. code-block:: text

   power total pass 57.61 mW on the run test=workload, mode func, corner TT
   drop/VDD pass 2.2194 % (at most 3), 15.5 mV at u_pq_g.u_table.u_macro (139.92, 66.48)
   drop/VSS pass 1.6556 % (at most 3), 11.6 mV at u_pq_g.u_table.u_macro (139.92, 66.48)
   PASS  drc          3 of 3 items passed, 446 s
   PASS  grid         7 of 7 items passed, 34 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (pass1)
     - After (run 008)
   * - Power at TT
     - 57.9 mW
     - 57.6 mW
   * - VDD drop
     - 2.55% (17.8 mV)
     - 2.22% (15.5 mV)
   * - VSS drop
     - 6.38% (44.7 mV)
     - 1.66% (11.6 mV)
   * - Worst standard cell, VDD and VSS
     - 11.5 mV, 34.6 mV
     - 7.6 mV, 5.9 mV
   * - VDD and VSS feed points
     - 30, 20
     - 90, 90
   * - Sign-off DRC and grid check
     - pass
     - pass
   * - Setup and hold slack after the ECO, flow's own view
     - not compared
     - +15.2 ps, +6.7 ps
   * - Router violations
     - 0
     - 0

Both rails meet 3% at the measured power, which includes the memories'
Liberty clock-pin power, so the drop at the 17 mW that the requirement
gives the memories was not measured separately.

Open items
----------

The deck ran on 36 of the die's 153 windows, as the sign-off command
samples them. A second draw (``--seed 7``, output in
``build/pdn/so_v3p_drc7``) passed on another 36 windows, and so did the
routing group in the same run (0 opens, 0 shorts, 0 violations). The other
117 windows were not checked. Timing, LVS and the other sign-off groups
were not run on this layout. The flow's main build takes the new grid at its next run, and
the next whole sign-off run there gives the figures that count.
