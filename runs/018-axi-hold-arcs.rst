018 AXI valid hold arcs of the timing views
===========================================

Releases 1.0 and 1.1 hand over Liberty views whose hold arcs on
``s_axi_arvalid``, ``s_axi_awvalid`` and ``s_axi_wvalid`` are 2.4 to 6.3 ps
more demanding than the netlist timed flat on the same parasitics, while
every other port agrees within 1.3 ps (runs 012 and 014). This run traced
the three arcs on release 1.1's layout (final DEF SHA-256 f453c8fa). The
views were written again in a build folder from that database, with the
view script of this commit and release 1.1's functional constraints
(941 ps), and came out byte for byte equal to the released ones.

Paths
-----

Each of the three inputs passes its input buffer and an AND gate, whose
output enables the capture of the address or data word. Every bit of the
word has a multiplexer built from one AO32: B1 takes the port's bit, B2 the
enable, A1 the inverted enable, and A2 and A3 both take the held bit.
``s_axi_arvalid`` and ``s_axi_awvalid`` enter the AO32s at B2,
``s_axi_wvalid`` enters at A1 through an inverter with 34 loads. The
earliest path of ``s_axi_arvalid`` at SS on the hand-off parasitics, in
OpenSTA::

  187.19 v s_axi_arvalid (in)
  215.17 v input1272/Y (BUFx2_ASAP7_75t_R)
  260.45 v _53864_/Y (AND2x2_ASAP7_75t_R)
  299.91 v _53873_/Y (AO32x1_ASAP7_75t_R)       37.75 from B2
  335.49 v u_axi.ar_word[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
  215.83 ^ u_axi.ar_word[7]$_DFFE_PP_/CLK, library hold time 6.59
  105.07   slack (MET)

``s_axi_arvalid`` and ``s_axi_awvalid`` reach 18 registers each and
``s_axi_wvalid`` 36. Their clock arrivals lie within 2 ps of each other, and
the view session picks the same worst register as OpenSTA, so neither the
fanout nor the clock tree explains the gap. The view's arc is that path's
clock latency plus hold time less data delay, from the pins, and the two
timers differ in the AO32 alone.

The router's timer, which writes the view, by default times two inputs of a
gate that carry one signal as switching together (joint inputs), and
shortens the early delay of such a gate. At these multiplexers the enable
on B2 and its inverse on A1 count as one signal, so the router gives the
falling B2 arc 6.0 ps less delay (5.7 ps after the 5% early derate) and the
A1 arc 5.5 ps less. OpenSTA, whose flat timing repeats the sign-off
command's slacks to 0.01 ps (run 012), times each input alone. The stages
before and after the AO32 agree within 0.6 ps, and the hold buffer's part
of that comes from the AO32's output slew.

.. list-table:: Early delay of the AO32 and hold margin at the pins, SS, in ps
   :header-rows: 1

   * - Port
     - AO32, OpenSTA
     - AO32, router
     - Margin flat
     - Release 1.1 view
     - View without joint inputs
   * - ``s_axi_arvalid``
     - 37.75
     - 32.07
     - 73.56
     - 79.86
     - 73.58
   * - ``s_axi_awvalid``
     - 37.47
     - 31.80
     - 114.20
     - 120.45
     - 114.24
   * - ``s_axi_wvalid``
     - 47.52
     - 42.31
     - 82.37
     - 88.08
     - 82.41

The view's margins are read from its arcs at the slews that the wrapper of
``make handoff-check`` gives (10.2 ps on ``axi_clk``, 12.6 ps on the data
pin). The address and data inputs enter the same AO32s at B1, which the
router times alone, and so showed no such gap.

The same timing also moves setup. With ``scan_en`` held at 0, the router
adds 8 to 10 ps to each of six full-adder carry stages on the path to
``u_curve.c1t_odd_s14[28]``, 53 ps in all, which is the gap that run 012
put down to the case analysis. In the view session at SS the worst setup
slack is -37.20 ps with joint inputs and +15.93 ps without, against
+15.98 ps in OpenSTA. With ``scan_en`` free the router gives +15.18 ps
with joint inputs and +15.93 ps without. Both releases' SS views therefore
give ``clk`` a minimum period of 978.20 ps, above the 941 ps clock, and
OpenSTA's minimum period check on the view in its wrapper reports
-37.20 ps of slack on ``u_block/clk``.

Fix
---

The views were written again with the router's joint-input timing turned
off ahead of ``flow/timing_view.tcl``. The SPEF and abstract came out byte
for byte as before. The views were then timed in the wrapper of release
1.1's ``make handoff-check`` and compared by ``scripts/compare_views.py``
with that check's flat tables. The differences from the flat netlist on
the hand-off parasitics, view minus flat, where a positive earliest figure
is pessimistic:

.. list-table:: View against flat timing on the hand-off parasitics, in ps
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - ``s_axi_arvalid`` earliest
     - +6.29
     - +0.01
     - +3.98
     - -0.03
     - +2.91
     - +0.06
   * - ``s_axi_awvalid`` earliest
     - +6.25
     - +0.04
     - +4.16
     - -0.04
     - +2.79
     - +0.03
   * - ``s_axi_wvalid`` earliest
     - +5.70
     - +0.02
     - +3.68
     - -0.02
     - +2.41
     - -0.01
   * - Largest of every other port
     - 1.02
     - 0.83
     - 1.32
     - 0.67
     - 1.04
     - 0.45
   * - ``clk`` minimum period
     - 978.20
     - 925.08
     - 697.47
     - 670.04
     - 552.39
     - 539.98

The earliest figures of the map and AXI address and data inputs also moved
0.2 to 1.0 ps closer to flat timing. Against the sign-off parasitics the
largest gaps stay as run 014 gives them (11.3 ps at SS on
``s_axi_rdata[28]``), since they come from the extraction. The comparison
passed before and after, because it counts a pessimistic difference under
10 ps as a note, and it does not compare the view's minimum period.

The setting is the router's own command, so it belongs in ``tools/``, as a
view session script that sets it and then runs ``flow/timing_view.tcl``,
named by the hand-off target and among its inputs. This commit does not
change the view step, and the views in ``build/handoff`` and
``build/handoff-1.0`` are still the released ones.

Not checked
-----------

The flat runs on the sign-off parasitics and the runs on the hand-off
constraints were not repeated. Their tables were taken from release 1.1's
``make handoff-check``, whose netlist and hand-off SPEF are the same files,
and the flat SS run on the hand-off parasitics was repeated and gave the
same table byte for byte. Release 1.0's views were not written again, but
its SS view carries the same 978.20 ps minimum period on ``clk``. The
views' power groups were not compared. No circuit simulation was run to
tell whether the AO32 is faster when its enable and inverted enable switch
together. The flat minimum periods at TT and FF were not computed.
