006 Scan shift simulation
=========================

The scan shift check was run on the placed netlist of the current flow
(``build/flow/placed.v``, POLY_ARG_WIDTH 18) and on the routed design of
run 005. You run it as ``tools/scan_shift.sh [NETLIST]``. Without an
argument it takes the newer of ``build/flow/final.v`` and
``build/flow/placed.v``. The flow does not write ``final.v`` yet, so the
routed netlist was written from ``build/flow/final.def`` into
``build/scan/routed/final.v`` by OpenROAD (``read_lef``, ``read_def`` and
``write_verilog``).

``scripts/scan_chains.py`` traces each chain from ``scan_in[i]`` through
buffers, inverters and scan inputs to ``scan_out[i]``, and follows every
flop's clock pin back through clock buffers and ICG cells to its port. It
also checks that every scan flop and clock gate has ``scan_en`` on its SE
pin, and that no scan flop is left off a chain. The trace then writes the
expected length and inversion of each chain and the position of each flop
for the testbench ``tests/scan/margay_scan_tb.sv``. The simulator runs the
netlist with the kit's cell models and the project's SRAM models, with
``scan_en`` high, both resets released and both clocks at 5 ns. It shifts
1,144 random bits into all nine chains at once, compares every
``scan_out`` bit once its chain is full, and then reads back every scan
flop.

Results
-------

Both netlists gave the same chains, and both passed. The order of every
chain matches the flow's own list in ``build/flow/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Behind a clock gate
     - ``scan_out``
     - Link cells, placed
     - Link cells, routed
     - Result
   * - 0
     - ``clk``
     - 563
     - 503
     - inverted
     - 2
     - 80
     - pass
   * - 1
     - ``clk``
     - 564
     - 540
     - true
     - 2
     - 92
     - pass
   * - 2
     - ``clk``
     - 563
     - 416
     - inverted
     - 2
     - 119 (6 inverters)
     - pass
   * - 3
     - ``clk``
     - 564
     - 476
     - true
     - 2
     - 66 (8 inverters)
     - pass
   * - 4
     - ``clk``
     - 563
     - 412
     - inverted
     - 3
     - 72 (8 inverters)
     - pass
   * - 5
     - ``clk``
     - 564
     - 437
     - true
     - 3
     - 128 (18 inverters)
     - pass
   * - 6
     - ``clk``
     - 563
     - 451
     - inverted
     - 4
     - 81 (20 inverters)
     - pass
   * - 7
     - ``clk``
     - 564
     - 330
     - true
     - 2
     - 57 (2 inverters)
     - pass
   * - 8
     - ``axi_clk``
     - 271
     - 0
     - inverted
     - 2
     - 2
     - pass

The hold repair of the routed design adds buffers and inverter pairs to the
links, and every chain has an even number of inverters, so the inversion
of each chain is still set by its length alone. The whole run takes about
4 s for either netlist.

::

   scan: 4779 flops read back, 0 wrong, 0 unknown
   scan: chain 8, 271 flops on axi_clk, scan_out inverted, 874 bits compared, 0 wrong, 0 unknown: pass
   SCAN PASS: 9 chains, 4779 flops, 1144 shifts

Bad inputs
----------

Each bad input was made from a copy of the placed netlist in
``build/scan/bad`` and failed with exit 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What it printed
   * - SI of flop 300 of chains 2 and 5 exchanged
     - ``FAIL chain 2: ends on scan_out[5]``
   * - SI of flops 100 and 200 of chain 3 exchanged
     - ``FAIL 100 scan flops on no chain``
   * - SI of flop 250 of chain 6 tied low
     - ``FAIL chain 6: breaks after u_pq_g.v_s24[16]$_DFF_P_``
   * - CLK of flop 10 of chain 0 moved to ``axi_clk``
     - ``FAIL chain 0: mixes clocks (1 on axi_clk rising, 562 on clk rising)``
   * - the first bad netlist simulated against the expectation traced from
       the good one
     - ``chain 2 ... 315 wrong``, ``chain 5 ... 314 wrong``, ``SCAN FAIL``
   * - a time limit of 1 s
     - ``FAIL the simulation did not finish in 1 s``
   * - a netlist path that does not exist
     - ``FAIL no netlist``
   * - the netlist cut off after 2 MB
     - ``FAIL cannot read ... (IndexError ...)``

The fifth case was run with the simulator command of the runner by hand,
because the runner always traces the netlist that it simulates.

Not checked
-----------

The simulation has no delays, so shift timing at 200 MHz is left to the
timing sign-off in the shift mode. The cell models get a 20 ps delay on
every flop output, to avoid a race between flops whose clock edges arrive
in different delta cycles. Without it both netlists passed as well. Only
seed 1 was run. Capture cycles (``scan_en`` low) are not simulated. The
routed netlist was not written by the flow, so the check must be run again
once the flow writes its own final netlist.
