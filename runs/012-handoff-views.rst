012 Hand-off views as the integrator reads them
===============================================

The hand-off views of the final layout (runs 007 and 008, final DEF
SHA-256 364a01a1, unchanged by this work) were read back the way the top
level will read them, and compared with the netlist timed flat on the
hand-off parasitics and on the parasitics of the whole sign-off run 011.
``make handoff-check`` (``scripts/check_handoff.sh``) now does this on every
``make signoff``. The first reading found four faults in the views, which
were fixed in the flow's hand-off steps before the figures below were taken
(views and reports of commit 144f8ea, checked by the scripts of commit
e75c1eb, on a layout that commit dbf4718 rebuilt bit for bit).

Faults found
------------

The timing views held no wire delay. The view step extracted the layout
but did not pass the result to the timer, which the router's log says in
so many words::

  [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef
  bring them this extraction; -for_timing brings it at once.

So the SS view gave ``clk`` a clock tree path of 133 to 165 ps, where the
registers' mean arrival is 185 ps, and its port arcs were up to 150 ps off
the flat layout. The view step now extracts with ``-for_timing``.

The abstract carried VDD and VSS as pins on M1, M2, M6, M8 and M9, with the
rail and strap ends at the outline as pin shapes. A top-level router could
take those as places to join the grid. ``flow/abstract_supply.py`` now keeps
the supply pins on M9 and drops the other shapes, each of which lies under
the abstract's obstructions (622 on M1, 622 on M2, 64 on M6, 54 on M8).

The hand-off constraints counted the ``clk`` budgets from a memory's clock
pin (``u_pq_b.u_table.u_macro/clk``), chosen before the wires were
extracted. With wires, that pin sees the clock 18.3 ps after the mean
register arrival at SS and 13.3 ps at FF, so every ``clk`` port budget in
the hand-off moved by that much. The constraints are now written in a
session of their own with SS, TT and FF loaded, after the extraction, and
count from registers within 0.11 ps of the mean at every corner. The
timing reports also read their constraints after the extraction now.

The hand-off timing reports gave a worst setup slack of -37.2 ps at SS
(TNS -529 ps), on the full-adder chains of the curve stage, where sign-off
gives +21.2 ps. The router's timer, which wrote them, puts about 53 ps more
on those chains once ``scan_en`` is held at 0 by case analysis, as the
mode's constraints do::

  u_curve.c1t_odd_s14[28]$_DFF_P_/D   data arrival 1124.80 (router), 1070.66 (OpenSTA)
  worst slack max -37.20   (router, scan_en at 0)
  worst slack max 15.18    (router, scan_en free, as the flow times)
  worst slack max 15.98    (OpenSTA, same netlist and parasitics)

The reports now come from OpenSTA, on the hand-off netlist and parasitics.
In shift mode, OpenSTA passes no rising edge through the kit's ICG view
when ``SE`` is 1, so the shift reports read run-time copies of the
sequential views without the ``when`` condition on the gate's clock arc.
Without them the shift hold report at FF left out every gated register and
read +8.60 ps. With them it reads +6.75 ps, the same as the functional
mode's, as sign-off's shift and functional figures are the same (+6.58 ps
on its own parasitics).

Liberty views against the layout
--------------------------------

Each corner's view was read into OpenSTA with a wrapper around one
instance, the specification's clocks, uncertainty and port budgets, and
the budgets moved by the mean register arrival that they count from. The
view's clock-to-output arcs are nominal, while its setup and hold arcs
already hold the block's derates, so the wrapper derates cell delays by 5%
as a top level would. The figures compared are each input's latest and
earliest arrival that the registers accept and each output's latest and
earliest arrival, all from the clock edge at the pin, so that they do not
depend on how a budget is referenced.

.. list-table:: Largest difference of the view from the flat netlist, in ps
   :header-rows: 1

   * - Corner
     - On the hand-off parasitics
     - On the sign-off parasitics
     - Figures over 5 ps from sign-off
   * - SS
     - 6.3 (``s_axi_arvalid`` earliest, pessimistic), else 1.0
     - 11.3 (``s_axi_rdata[28]`` late)
     - 85
   * - TT
     - 4.2 (``s_axi_awvalid`` earliest, pessimistic), else 1.3
     - 6.9 (``s_axi_rdata[28]`` late)
     - 11
   * - FF
     - 2.9 (``s_axi_arvalid`` earliest, pessimistic), else 1.0
     - 4.6 (``s_axi_rdata[28]`` late)
     - 0

On the same parasitics the view agrees to 1.3 ps on every port but the
three AXI valid inputs, whose hold arcs are 2.4 to 6.3 ps more demanding
than the flat paths. Those inputs fan out through one AND gate to about 40
address and data registers. The cause inside the view writer was not
traced further. The difference is on the safe side and is listed in the
integration notes.

The gaps to the sign-off parasitics are the difference between the two
extractions. The flat netlist shows the same gap on its own, for example
for ``s_axi_rdata[28]`` at SS::

  bus            figure     view - sign-off  view - hand-off  port
  s_axi_rdata    early                +8.50            -0.24  s_axi_rdata[28]
  s_axi_rdata    late                +11.33            +0.27  s_axi_rdata[28]

The hand-off extraction gives these outputs later clock-to-output times,
which is pessimistic for setup at the next register and optimistic for its
hold, by at most 3.8 ps at FF. It also lets ``scan_in`` change up to 8.4 ps
earlier at SS and 3.6 ps at FF than the sign-off parasitics do. Both extractions use the kit's rules and the
same via resistances (the SS view step was also run with the sign-off's
cut resistances set by hand, and its view and SPEF came out byte for byte
the same), so the gap lies in the extractors themselves. The resets are not
compared, because the block bounds them by a maximum delay that ignores the
clock latency (254.7 ps of slack on ``rst_n`` against the 300 ps bound),
which the view can only express as a setup arc on the clock pin.

Netlist and parasitics
----------------------

.. list-table:: Worst slack of the hand-off netlist in OpenSTA, in ps
   :header-rows: 1

   * - Corner
     - Hand-off SPEF, setup
     - Sign-off run, setup
     - Hand-off SPEF, hold
     - Sign-off run, hold
   * - SS
     - 15.98
     - 21.18
     - 21.05
     - 21.06
   * - TT
     - 240.06
     - 241.15
     - 11.68
     - 11.58
   * - FF
     - 253.75
     - 254.68
     - 6.75
     - 6.58

The same netlist on the sign-off run's parasitics gives the run's figures
to 0.01 ps. The 5.2 ps gap in setup at SS is the known difference between
the flow's extraction and the sign-off's, which the flow has shown since
routing (run 007).

Constraints
-----------

Both modes' constraints are plain SDC. They source no file, and were read
with the netlist and SPEF from a folder that holds only those three files,
without an error or a warning about the constraints. Their reference
registers, against the mean register arrival on the hand-off parasitics::

  hand-off constraints of func at SS: clk counts from u_map.u_position.offset_odd_s2[1]$_DFF_P_/CLK,
    186.76 ps against a mean of 186.65 ps (+0.11)
  hand-off constraints of func at FF: clk counts from u_map.u_position.offset_odd_s2[1]$_DFF_P_/CLK,
    107.11 ps against a mean of 107.18 ps (-0.07)
  hand-off constraints of func at SS: axi_clk counts from u_axi.w_data[18]$_DFFE_PP_/CLK,
    200.76 ps against a mean of 200.75 ps (+0.01)

In shift mode the ``clk`` reference register sits behind a clock gate, and
OpenSTA with the kit's ICG view passes no rising edge through a gate whose
``SE`` is 1, so that reference was not compared. The sign-off command times
shift mode with its own copy of the view.

Abstract
--------

``scripts/check_lef.py`` found the abstract 167.400 x 83.700 um, equal to
the outline, with every signal pin on its planned edge and layer and at the
layout's place (west 63 on M4, east 39 on M4, north 183 on M5, south 21 on
M5), VDD and VSS with 28 shapes each on M9 alone, and obstructions over the
whole outline on M1 to M9. The obstructions reach 23 nm past the outline,
and the supply rails and straps 9 nm, which the integration notes turn into
a keep-out.

Checks seen to fail
-------------------

The views written before the fixes, with the same netlist and parasitics,
fail the check with 1,628 findings: the supply pins on five layers, port
figures 60 to 150 ps off, and the reference pin 18.29 ps off the mean at SS
and 13.26 ps at FF. A copy of the abstract with ``pix_in_data[0]`` moved to
the north edge and a VDD shape added on M1 fails with three findings::

  FAIL pix_in_data[0] lies on ['north'], not the west edge
  FAIL pix_in_data[0] at (50.012, 83.658) is not at the layout's (0.042, 19.836)
  FAIL VDD is on ['M1', 'M9'], not M9 alone

Not checked
-----------

The views' power and leakage groups were not compared. The Liberty views
hold the functional mode only. The GDS is judged by the sign-off command's
DRC and LVS, not by this check. The check needs the parasitics of a whole
sign-off run of the same layout, so it runs in ``make signoff`` and not in
CI.
