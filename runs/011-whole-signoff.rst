011 Whole sign-off under the outline goal
==========================================

The locked limits now hold the outline fixed at RTL freeze as a goal, a
die of at most 14,012 um2. The whole sign-off command was run on commit
0113a27, on the layout of runs 007 and 008 (RTL of commit ac31f07,
``POLY_ARG_WIDTH`` 18), with ``signoff run signoff/margay_pqe.toml -j 8
--record``. A clean checkout rebuilds that layout bit for bit in five
minutes (the final DEF and netlist have the same SHA-256 as the build that
was judged). The run took 18 minutes, gave a pass, and wrote the same 19
figures into ``runs/signoff.csv`` as run 009::

  PASS  slack        36 of 36 items passed, 122 s
  PASS  bench        16 of 16 items passed, 390 s
  PASS  gatesim      24 of 24 items passed, 520 s
  PASS  ir           2 of 2 items passed, 539 s
  PASS  mutants      2 of 2 items passed, 563 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       7 of 7 items passed, 252 s
  SIGNOFF PASS margay_pqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals check read ``die_area_um2 14011 (at most 14012)``. The bench now
has 12 runs (``blankcycles`` added), so the gate-level check ran 24 items.
An earlier whole run on commit eb764f5, with the new goal and before the
faults were listed, had passed with the same figures.

Planted faults
--------------

Each own check is planted with a fault in a copy of the project in every
whole run (``[[fault]]`` in the sign-off configuration, scripts in
``tests/faults``). All seven were caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Printed
   * - ``vt_mix_all_slvt``, every RVT cell of the final DEF made SLVT
     - Vt mix
     - ``(at least 35.0): FAIL``
   * - ``leakage_no_recovery``, the netlist before the recovery as final
     - leakage report
     - ``the recovery did not lower the cell leakage``
   * - ``scan_falling_edge_flop``, one scan flop made falling-edge
     - scan shift
     - ``mixes clocks``
   * - ``xprop_unreset_map_ready``, ``map_ready`` without reset
     - four-state reset check
     - ``XPROP FAIL``
   * - ``floorplan_turned_macro``, the odd curve bank turned R180
     - floorplan and scan targets
     - ``is in R180, not R0 or MY``
   * - ``gating_rtl_gate_open``, ``gating_netlist_gate_open``, the stage
       group 3 enable tied high in the RTL and in the final netlist
     - clock gating
     - ``g3 pulsed with the pipeline drained``

The own checks then passed on the same layout (``make own-checks``, 1
minute 49 seconds): four-state reset check, scan shift through all nine
chains (4,779 flops), clock gating on the RTL and the final netlist,
floorplan and scan targets, Vt mix (SLVT 7.26%, RVT 39.24%) and leakage
(84.6 uW before the recovery, 41.7 uW after).

Worst paths of the final layout
-------------------------------

From the sign-off timing reports of this run (``func``, extracted, 5% OCV,
setup uncertainty 28 ps, and 48 ps between ``clk`` and ``axi_clk``). Times
are in ps.

.. list-table:: Setup at SS, ``clk``
   :header-rows: 1

   * - Slack
     - Start, end
     - Data, stages
     - Launch, capture clock
     - Limited by
   * - +21.2
     - ``u_pq_r.word_s26[6]`` to ``u_pq_r.c2sq_s27[29]`` (PQ R)
     - 853, 23
     - 201, 167 (reconvergence credit 22)
     - logic depth: the c2 x t^2 product of the PQ polynomial
   * - +21.6
     - ``u_curve.g_s17[3]`` to ``u_exp2.sq_s18[17]`` (curve to exp2)
     - 840, 23
     - 203, 166 (credit 4.5)
     - logic depth of the squarer, plus skew between the gated trees of
       groups 2 and 3, which share only the root buffer
   * - +22.1
     - ``u_exp2.c2_s18[4]`` to ``u_exp2.c2sq_s19[18]`` (exp2)
     - 860, 23
     - 198, 170 (credit 23)
     - logic depth: the c2 x t^2 product of exp2
   * - +22.4
     - ``u_pq_r.t_s26[2]`` to ``u_pq_r.c1t_s27[32]`` (PQ R)
     - 860, 25
     - 201, 167 (credit 22)
     - logic depth: the c1 x t product
   * - +22.4
     - ``rgb_s0[0]`` to ``u_luma.y_s1[5]`` (pixel-in register to luma)
     - 846, 25
     - 199, 167 (credit 4.5)
     - logic depth of the weighted sum, plus skew from the ungated tree
       into group 1

A few lines of the worst path::

  0.2013 ^ u_pq_r.word_s26[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  0.2716 v u_pq_r.word_s26[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  0.3265 ^ rebuffer155/Y (INVx2_ASAP7_75t_L)
  0.4856 ^ _52370_/CON (FAx1_ASAP7_75t_L)
  ...
  1.0545 ^ u_pq_r.c2sq_s27[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1.0757   data required time
  0.0212   slack (MET)

No memory output and no long wire is among the five. Every one is a
carry-save product of 23 to 25 stages of full adders, about 850 ps, inside
one pipeline stage. The clock costs 5 to 33 ps after the reconvergence
credit: with the 5% derates the launch leaf arrives 28 to 37 ps later
than the capture leaf at SS, and only paths inside one gated tree get most
of that back.

.. list-table:: Setup at SS, ``axi_clk``
   :header-rows: 1

   * - Slack
     - Start, end
     - Data, stages
     - Limited by
   * - +219.3
     - ``u_core_ctrl.core_done`` to ``u_axi.s_axi_rdata[21]``
     - 634, 11
     - the ``clk`` to ``axi_clk`` half period (941 ps) less 48 ps
       uncertainty; ``core_done`` (115 ps) drives the read-data select,
       which fans out to 35 and then 20 loads
   * - +219.5
     - ``core_done`` to ``u_axi.readback[24]``
     - 620, 11
     - the same select
   * - +229.6
     - ``core_done`` to ``u_axi.readback[30]``
     - 611, 11
     - the same select
   * - +239.5
     - ``core_done`` to ``u_axi.s_axi_rdata[25]``
     - 614, 10
     - the same select
   * - +241.9
     - ``core_done`` to ``u_axi.s_axi_rdata[28]``
     - 611, 10
     - the same select

.. list-table:: Hold at FF
   :header-rows: 1

   * - Slack
     - Start, end
     - Limited by
   * - +6.6
     - ``rgb_g3[21][30]`` to ``rgb_g3[19][34]``, pin SI (``clk``)
     - a scan link with no cell between the flops: QN in 27 ps against a
       capture leaf 17 ps later, 8 ps uncertainty
   * - +7.6
     - ``u_curve.position_s10[2]`` to ``u_curve.position_s10[3]``, SI
     - the same kind of scan link, capture 18 ps later
   * - +7.6
     - ``u_curve.position_s10[1]`` to ``u_curve.word_odd_s13[49]``, SI
     - the same
   * - +8.0
     - ``u_map.u_interp.weight_odd_s5[2]`` to ``prod_oo_s6[7]``, SI
     - the same, capture 18 ps later
   * - +8.2
     - ``u_map.u_interp.weight_odd_s5[3]`` to ``weight_odd_s5[2]``, SI
     - the same

In ``axi_clk`` the five worst hold paths are the AXI inputs
(``s_axi_araddr[9]``, ``s_axi_wdata[11]``, ``s_axi_araddr[8]``,
``s_axi_wdata[4]``, +16.1 to +16.5 ps) through the hold buffers that the
flow added, and one scan link (``u_axi.frame_height[4]`` to ``[5]``,
+16.8 ps).

If the margin were needed
-------------------------

* Setup in ``clk``: split the c2 x t^2 and c1 x t products of the PQ and
  exp2 units over two stages, which the latency can absorb (29 of the
  allowed 40 cycles), or reduce their partial products with a Booth
  recoding. The two paths between gated groups would gain about 18 ps
  more from a tree in which the groups' gates sit one level deeper and
  share more buffers. SLVT on these paths is a third option, since the mix
  is at 7.26% of the allowed 32%.
* Setup in ``axi_clk``: register the read-data select beside ``u_axi``, or
  duplicate ``core_done`` for the select, which takes the 35-load net out
  of the crossing.
* Hold at FF: stitch each chain within a clock leaf, or give the scan links
  a hold margin of their own in the ECO. Every one of the five is a scan
  link, so no functional path would change.

Rebuild from a clean checkout
-----------------------------

A fresh clone of commit b17680d, which adds the STATUS clear against
MAP_LENGTH to the bench, was rebuilt with ``make signoff``: the layout
from synthesis to the hand-off views, the whole sign-off run and the own
checks, in 19 minutes. The final DEF came out with the same SHA-256 as the
layout judged above. The run gave ``SIGNOFF PASS margay_pqe: 30 passed``,
with the seven faults caught and ``record`` finding 21 of 21 figures within
2% of ``runs/signoff.csv``, and every own check passed with the figures
above.

Not run
-------

The DRC deck again ran on 36 of the die's 153 windows, and the memories
have no layout in the kit. The power and IR figures rest on the memories'
typical-only views and stated power, so they are estimates.
