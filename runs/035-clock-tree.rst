035 Release 3.0: clock tree with the memory gates
=================================================

``flow/cts.tcl`` takes the nine memory gates off ``clk``, builds the trees,
then feeds each gate from the tree, places it beside its memory's clock
pin and drives the pin through a buffer of the nearest leaf buffer's size.
The script writes each memory's clock arrival and slew, on placement
parasitics, beside the mean arrival of the registers that drive its
address, enable and data pins (``build/flow/cts_memory_clocks.txt``).
Release 2.2's figures come from the same report on its clock tree
database, rebuilt by run 032, where each memory has a buffer of its own
beside the nearest leaf buffer.

First, each gate took the net just above the nearest ungated leaf net
(commits 65a5247 and 5aefcae). The memories then arrived 40 to 47 ps
after their registers at SS and 19 to 23 ps at FF, 25 to 29 ps and 11 to
15 ps later than in release 2.2: the gate's own delay. Hold repair at the
tree put in 2,766 buffers (release 2.2: 2,572), setup before the Vt
recovery was 28.2 ps (release 2.2: 33.3 ps), the recovery ended at 24.0%
SLVT, and the cells leaked 93.8 uW after it (release 2.2: 83.8 uW). That
layout passed a whole sign-off (30 checks) and the spare check, but kept
the memories well behind the registers that drive them.

Commit 403446c feeds each gate one net higher (``memory_gate_levels 2`` in
``flow/settings.tcl``). The gate and its buffer then take the place of two
tree buffers, and each memory arrives with its registers.

.. list-table:: Memory clock arrival minus its driving registers' mean, in ps, and slew
   :header-rows: 1

   * - Memory
     - Gate at (um)
     - SS, 2.2
     - SS, one net up
     - SS, two nets up
     - FF, 2.2
     - FF, two nets up
     - Slew (ps)
   * - u_map.u_map_ee
     - (26.51, 82.62)
     - +14.1
     - +43.3
     - -5.8
     - +6.5
     - -6.8
     - 44.9
   * - u_map.u_map_eo
     - (39.26, 82.62)
     - +16.2
     - +42.0
     - -5.2
     - +8.1
     - -6.6
     - 44.4
   * - u_map.u_map_oe
     - (61.24, 83.16)
     - +15.5
     - +40.8
     - -4.3
     - +6.8
     - -4.4
     - 43.7
   * - u_map.u_map_oo
     - (73.98, 83.16)
     - +15.1
     - +43.8
     - -7.1
     - +7.0
     - -10.6
     - 43.5
   * - u_curve.u_curve_even
     - (104.27, 83.43)
     - +15.0
     - +44.3
     - -6.9
     - +6.9
     - -6.4
     - 44.1
   * - u_curve.u_curve_odd
     - (117.07, 83.16)
     - +18.8
     - +44.5
     - -9.1
     - +10.1
     - -7.4
     - 43.7
   * - u_pq_r.u_table
     - (145.10, 60.75)
     - +37.6
     - +40.0
     - +0.9
     - +18.9
     - -2.2
     - 43.9
   * - u_pq_g.u_table
     - (145.10, 72.36)
     - +18.4
     - +47.4
     - -0.6
     - +9.0
     - -3.9
     - 44.2
   * - u_pq_b.u_table
     - (145.10, 83.43)
     - +15.6
     - +39.9
     - -0.4
     - +7.2
     - -4.0
     - 43.8

Every memory clock pin stays within 44.9 ps of slew (release 2.2's
``u_pq_r`` table had 64.3 ps on this estimate). With the gates two nets
up, hold repair at the tree puts in 2,038 buffers, setup before the Vt
recovery is 29.9 ps, the recovery ends at 21.3% SLVT, and the cells leak
87.9 uW after it. After the tree the worst setup is +34.4 ps at SS and the
worst hold +5.1 ps at FF (release 2.2: +15.0 and +5.4 ps on the same
estimate). The mean arrival of ``clk`` registers at SS is 202.6 ps, and
one delay buffer on ``axi_clk`` brings its mean to 197.2 ps.
