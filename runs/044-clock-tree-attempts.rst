044 Release 3.1: clock tree attempts
====================================

Each attempt ran ``flow/cts.tcl`` with ``CTS_TRIAL`` set, which stops the
script once the trees are built and reported, before timing repair, on the
placed database of run 043 (spares in, commit d9e2160's placement). The
figures are on the placement's estimate: every sink's clock arrival,
midway between early and late, by group (``cts_leaves.txt`` lists every
leaf net), and each memory's clock pin against the registers that drive
its address, enable and data pins (``cts_memory_clocks_built.txt``).
Release 3.0's row comes from the same reports on its own placed database,
with release 3.0's scripts, at the same point of its tree script.

.. list-table:: Spread of the ``clk`` sinks at SS and FF, in ps
   :header-rows: 1

   * - Tree
     - Ungated registers
     - Gated registers
     - Spare flops
     - All ``clk`` sinks
     - ``axi_clk``
   * - release 3.0 (gates fed two nets up)
     - 22.1, 15.0
     - 8.8, 7.9
     - (after routing)
     - 27.0, 19.6
     - 0.7, 0.9
   * - A: gates left on ``clk``, the builder balances them; skew bound 30 ps
     - 6.7, 7.3
     - 7.6, 7.0
     - 8.3, 7.8
     - 8.6, 9.4
     - 0.9, 1.6
   * - B: as A with a skew bound of 15 ps
     - 3.6, 6.2
     - 7.7, 8.0
     - 4.7, 7.1
     - 8.5, 11.4
     - 0.8, 1.1
   * - C: gates on a branch of their own at the root; skew bound 30 ps
     - 7.0, 6.2
     - 6.6, 8.6
     - 6.9, 8.1
     - 9.8, 13.1
     - 0.9, 1.6
   * - D: as C with a skew bound of 15 ps (the layout of release 3.1)
     - 3.8, 5.7
     - 4.0, 7.6
     - 4.1, 5.8
     - 7.5, 10.6
     - 0.8, 1.1

.. list-table:: Memories: clock pin minus the drivers' mean at SS, minus the earliest driver at FF, largest pin slew (ps)
   :header-rows: 1

   * - Tree
     - SS against the mean
     - FF against the earliest
     - Slew
   * - release 3.0
     - -0.5 to -11.4
     - (mean only: -3.2 to -11.4)
     - 41.8
   * - A
     - +2.9 to +10.3
     - +1.8 to +7.9
     - 26.8
   * - B
     - -1.0 to +9.2
     - -1.6 to +5.6
     - 26.9
   * - C, memory buffer BUFx4
     - -19.0 to -23.5
     - -11.2 to -16.7
     - 65.0
   * - D, memory buffer BUFx4, one BUFx2 of delay
     - -9.4 to -19.3
     - -3.3 to -12.1
     - 65.0
   * - D, memory buffer BUFx8, one BUFx2 of delay
     - -17.0 to -23.7
     - -4.0 to -12.2
     - 37.3
   * - D, memory buffer BUFx12f, no delay fits (taken)
     - -30.5 to -38.1
     - -11.6 to -19.9
     - 27.8

Why the spread. In release 3.0 the gated registers already spread over
8.8 ps at SS; the ungated ones spread over 22.1 ps because each memory
gate hangs on a third-level net, which then runs to the memory's edge.
Release 3.0's tap trial (run 039) took the feed off those nets but still
joined the tree at a tree buffer, and its ungated leaves spread over
12.8 ps. With the gates off the register tree altogether (C and D), the
ungated leaves spread over 3.8 ps at SS, within release 3.0's 4.4 ps
before the gates were fed, so what the taps left came from the feeds
still loading the tree that the builder had balanced without them. What
remains at FF is the gated branches: the builder balances at SS, and the
branches behind the RTL's clock gates come out up to 5 ps earlier at FF
than the buffered ungated branches. A skew bound of 15 ps takes the
whole ``clk`` spread from 13.1 to 10.6 ps at FF (C to D).

Why not A or B. Left on ``clk``, the memory branches are balanced by the
builder, and the register tree is as tight as D's, but every memory lands
after its earliest driver at FF (A: all nine, B: seven), which the memory
arrival rule forbids, and a weaker memory buffer at the tree (BUFx2, so
that the builder feeds the gate earlier) took the register spread to
13.7 and 14.0 ps. The builder's result also moved by several ps with the
placement of the gate and its buffer.

The branch of D. A buffer beside the register tree's root buffer, on the
port's net, drives a net that the tree builder builds as a tree of its
own (``clock_tree_synthesis -clk_nets``) to the nine gates; its buffers
are sized up to BUFx12f, because the builder left about 87 ps of slew at
the gates' clock pins, which a BUFx4 behind the gate passed on to the
memory (65 ps). The script then adds delay buffers at the branch's root
while every memory stays ``memory_clock_margin`` (5 ps) ahead of its
earliest driver at FF; with BUFx12f behind each gate the first buffer of
the list would already break that, so none is added. The memories come
out 30 to 38 ps ahead of their drivers' mean at SS. Their read paths and
input paths have over 300 ps of setup slack at SS (release 3.0, run 040),
so the lead costs no timing, and it gives hold at the memory inputs.

.. code-block:: text

   Clock tree: memory branch built, 8 buffers sized to BUFx12f_ASAP7_75t_L, latest memory -11.6 ps
     from its earliest driver at FF, -30.5 ps from their mean at SS
   Clock tree: mean arrival at SS, clk 223.7 ps, axi_clk 198.2 ps
   Clock tree: 1 delay buffers on axi_clk, mean arrival 224.5 ps
   Clock tree: 84 spare flops on 35 ungated leaves

Hold at the memory input pins before repair, worst and pins under the
5 ps margin (``cts_memory_hold.txt``): release 3.1 -4.0 to -14.2 ps with
5 to 52 pins a memory, release 3.0 -4.6 to -15.1 ps with 9 to 50 pins. The
memory's clock pin still sees the later of its early and late arrivals
against the earliest launch, and the macro's 50 ps hold time dominates,
so the lead of 10 to 16 ps at FF moves these figures little.

On the final layout (run 045), on the flow's extraction
(``clock_figures.txt``), the ``clk`` sinks spread over 10.39, 11.58 and
11.35 ps at SS, TT and FF and the port skew is 5.16, 6.02 and 5.39 ps
(release 3.0 as built: 28.2 and 19.0 ps, port skew 13.5 and 12.8 ps at SS
and FF). The spare flops sit on 35 ungated leaves. Five of these hold only spare
flops and a sixth only spare flops and the core reset synchronizer's
first stage, which the spare check takes as leaves because they are the
last level of the tree.
