Margay-PQE verification plan
============================

The top-level testbench ``margay_pqe_tb`` (``tb/margay_pqe_tb.sv``) drives
``margay_pqe`` through its ports only, as the processor does, and checks
every output in every cycle against the Margay-PQE specification and the
Margay-PQE interface description. It was written from those two documents.
Expected codes come from the reference model, through the vector files in
``tests/cases``, whose format is described in Testbench vectors.
The bench needs no parameter override, DPI call, file write or reference into
the design, so it runs unchanged on the RTL and on netlists.

The bench is locked. From release 2.0 to release 3.1 the locked
``tb/pending`` beside it held one row, ``*``, which let any item stand
open. Release 4.0 drops that file, because the sign-off reads one list of
open items, and ``signoff/pending`` holds them alone. Release 4.0 has
release 3.1's RTL and runs its benches and checks unchanged on a layout in a smaller
outline, with two more items in the floorplan check and failure checks in
the scripts that derive its pins, feed points and spare grid (section
Release 4.0). Release 3.1 has release 3.0's RTL and runs its benches
unchanged, and adds a check of each memory's clock arrival on the final
layout (section Release 3.1). Release 3.0 runs release
2.2's bench unchanged, which is release 2.1's bench with the checks of
MAP_STALE added (section Release 2.2: MAP_STALE), and adds a bench of its
own for the reuse of a held map word (section Release 3.0). Release 2.0
runs release 1.1's bench unchanged, and release 2.1 keeps it. Release 1.1's
bench is release 1.0's with the check of idle pixel outputs added (section
Releases 1.0 and 1.1).

Running the bench
-----------------

You run all runs, or some of them by name, with the quick-run script
``scripts/run_bench.sh``. It builds the bench in Verilator under
``build/tb`` (or ``$BUILD_DIR``) and prints one line per run with its time
and figures. Start it through make, which gives it the kit's location
(``PLATFORM_DIR``), or set that variable yourself.

::

   make bench-runs                        # every run
   make bench-runs RUNS="smoke resets"    # two runs

The same runs are judged by sign-off with
``signoff run signoff/margay_pqe.toml --only lock,design,bench``. You
measure coverage and mutants by adding ``coverage,mutants`` to the list and
``-j 8``. The bench also runs in the four-state simulator (``make
bench-four-state``), whose script is in ``tools/`` (Tools, section Steps).
Each run ends with ``BENCH PASS``, or prints ``BENCH FAIL`` lines and ends
with ``$error``. A watchdog stops a run after two million ``clk`` cycles.

The bench takes ``+period_ns`` for ``clk`` and generates ``axi_clk`` at twice
the period from the same process, so that every other rising edge of ``clk``
coincides with a rising edge of ``axi_clk``. Without it the bench runs at
941 ps, release 1.1's period. The quick-run script and the four-state script
pass 800 ps unless ``PERIOD_NS`` says otherwise, and sign-off passes the
period of the clocks in ``design.json`` (0.800 ns), so the workload run
measures throughput at 800 ps. Inputs change at the falling edge of ``clk``
and outputs are sampled there, so no check depends on the order of events
at a rising edge.

What is checked in every cycle
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Check
   * - ``pix_out_valid``
     - Never unknown after reset. 1 exactly once for every pixel that was
       captured, LATENCY + 1 = 30 cycles after the pixel was at the pins, and
       0 in every other cycle. A pixel with no pixel in flight, a pixel that
       is not there in its cycle and any other latency fail.
   * - ``pix_out_sof``, ``pix_out_eol``
     - Equal to the pixel's input flags whenever ``pix_out_valid`` is 1, and
       exactly 0 (an unknown fails) whenever it is 0.
   * - ``pix_out_data``
     - Bit-exact against the expected codes whenever ``pix_out_valid`` is 1
       and the tables and map hold what the vectors assume, and exactly 0
       whenever it is 0.
   * - ``map_ready``
     - Never unknown after reset and 0 in every cycle in reset. Outside
       reset it follows vertical blanking one cycle late in every cycle.
       Blanking starts in cycle 25 after the last capture, as the interface
       description states (section Cycles of vertical blanking), and ends in
       the cycle after a capture.
   * - AXI channels
     - No channel ready and no response valid in reset; ``bvalid`` and
       ``rvalid`` held with steady response and data until taken; responses
       OKAY or SLVERR only; no response without an open request; refused
       reads return 0; no new request accepted while the response of a core
       access is pending.

The pixel output monitor starts at the first edge in reset, the third rising
edge of ``clk`` after power-up, and so also covers every cycle in core
reset. Each run prints how many idle cycles it checked and fails if there
were none. In cycles without a pixel, the source drives ``pix_in_sof`` and
``pix_in_eol`` from random bits, which the interface allows because
``pix_in_valid`` qualifies them. With the flags held at 0 there, a design
that failed to clear the last flag stage could not be seen.

The bench keeps its own model of the register file, the table contents, the
map banks (from the beats it sent and the map writer's geometry copy) and the
sticky status bits. Every STATUS read is compared with that model. VBLANK of every STATUS read,
polls included, is compared with blanking in the cycle that follows the
second ``clk`` edge after the read's handshake, and a read that arrives
together with a write is compared only across a steady stretch. Every curve
or PQ access in every run must answer OKAY or SLVERR as that rule gives
it. Core accesses must answer within 8
``axi_clk`` cycles, and a full table load of 608 words within 12 ``axi_clk``
cycles per word.

Latency is measured from the pins and reported as cycles from the pixel-in
register. Every run prints ``FIGURE latency_cycles``,
``FIGURE min_latency_cycles`` and ``FIGURE max_latency_cycles``, and the
workload run prints ``FIGURE mpix_per_s``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 48 26

   * - Run (plusargs)
     - Cases
     - What it does
     - Covers
   * - ``+test=smoke``
     - smoke
     - Register reset values, a full table load in one blanking, map, one
       256 x 130 frame with lines followed by 1, 2, 40 and 0 idle cycles,
       3,000 cycles of vertical blanking, the frame again with no blanking,
       FRAME_COUNT.
     - R1, R6 (full load)
   * - ``+test=extremes``
     - extremes
     - Pixels 0, 1 and full scale, La = 0 and 0xFFFF, every band edge,
       weights 0 and 256, saturation, every log2, exp2 and PQ segment, edge
       tables.
     - R5
   * - ``+test=twomaps +seed=2``
     - twomaps
     - Two maps of different geometry and both table sets, idle cycles inside
       lines, gaps in the map stream, frame 1's geometry written during
       frame 0, read-back of the banks and of all 608 table words, a curve
       word and a PQ word rewritten and read back.
     - R1, R3, S3
   * - ``+test=bigmap``
     - bigmap
     - The inverted 31 x 35 map, then the real one with 24 map-bank reads
       during the load, read-back of every word, the two lines as a short
       frame (VBLANK stays 0, tables refused), then as a complete frame.
     - R4, R7 (read-back during a load, short frame)
   * - ``+test=widemap +seed=3``
     - widemap, maplength
     - The 61 x 18 map and its read-back, then maps of 4, 3 and 5 beats with
       gaps, MAP_LENGTH and the read-back of the words that a short map
       leaves and a long map does not write, then a map with two beats past
       its end before ``map_last``.
     - R4
   * - ``+test=adapt_off``
     - adapt_off
     - ADAPT_EN 0 and 1, with CONTROL, band and geometry registers written
       during each frame (FRAME_WIDTH halved, so that a shadow copy taken
       early moves the pixel positions), and the frame again after they are
       written back.
     - settings take effect at the next sof
   * - ``+test=workload``
     - workload
     - Three 160 x 64 frames at one pixel per cycle, each map sent as soon as
       the core opens the blanking window, so blanking is only the pipeline
       drain and the map. Prints ``FIGURE mpix_per_s``.
     - throughput
   * - ``+test=blanking``
     - smoke, shortlong
     - Table write and read during a frame (SLVERR, unchanged, INDEX kept,
       TABLE_BLANK), a table write as soon as STATUS shows blanking, a line
       past the configured frame that closes the window again, a stray pixel
       and a sof after a short frame in both phases of the clock ratio, a
       load cut by a sof, then frames one line short and one line long and
       lines of other widths.
     - R6, R7 (long and short frames), R12, S1
   * - ``+test=mapsync``
     - mapsof
     - 21 trials with the sof placed 3 cycles before to 3 cycles after the
       last beat of a map. The two beats are offered back to back in both
       phases of the clock ratio, and then with the first beat sent 3 cycles
       early. The codes of the frame are checked against the whole map if
       the last beat is transferred by the edge after the sof's capture, else
       against the cut map, and the next frame against the whole map. Then
       one frame of 384 lines whose corner rows 2 and 3 repeat rows 0 and 1.
     - R7 (sof around a beat), MAP_CUT, R12
   * - ``+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5``
     - twomaps
     - Random start state and both resets at their minimum length; no output
       before the first input; core reset alone in mid-frame with AXI busy;
       a pixel and a core access in the first cycle after the core reset;
       core reset in the middle of a map; AXI reset alone in mid-frame
       (pixels go on, registers return to reset values); a write in the
       first cycle after the AXI reset; core, AXI and both resets in each of
       26 cycles of a table write, and a core reset in each of 20 cycles of a
       table read, each followed by a read-back. Beats and AXI requests are
       offered around the resets, so the bench's ready checks (section
       Readings of the documents) fail where a ready is 1 into the first
       edge in reset.
     - R2, R11, S2, S5
   * - ``+test=blankcycles``
     - blankcycles
     - One curve word, one word of each PQ table and a two-beat map, each
       started in every cycle from 0 to 40 after the capture of the last
       line's eol pixel, and from -4 (tables) or 0 (map) to 40 after one
       pixel past the last line. The last capture is moved by one cycle to
       cover both phases of ``axi_clk``, and a STATUS read is placed at each
       offset. Each response, the word read back and every code of the
       ending and the next frame are checked. Then a STATUS clear against
       LONG_FRAME, SHORT_FRAME, MAP_CUT and MAP_LENGTH with the event at d-2
       to d+2 of the clear's decision cycle d. MAP_LENGTH comes from a
       one-beat map with ``map_last`` and from an inverted beat past the end
       of a whole map, and each of these points reads back the first eight
       words of every bank and streams a frame.
     - the cycles of vertical blanking, STATUS write against an event, S1
   * - ``+test=axi +seed=7``
     - adapt_off
     - Field widths, MAP_GEOMETRY for eight geometries, read-only registers,
       unmapped addresses, ignored strobes, a write and a read in one cycle,
       random handshake delays, write data three cycles ahead of its address
       for every writable register, refused tables and indexes, bits above a
       table's width, INDEX increment and wrap, requests that wait for a
       pending core access, a slow response ready, then one frame.
     - AXI rules

Requests that meet
~~~~~~~~~~~~~~~~~~

Each case of the table "Requests that meet" in the interface description
(section Core access path) is covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Run and check
   * - a write and a read in the same cycle
     - ``axi``: BAND_SCALE and STATUS read back the new value
   * - a second request while a core access is pending
     - ``axi``, and the channel check in every run
   * - pixel read, buffered beat and AXI read on a map bank
     - ``bigmap``: reads during the load, codes of the frame
   * - beat and AXI read-back in one cycle
     - ``bigmap``: a read that starts after a beat returns the new word
   * - curve or PQ table: pixel read and AXI access
     - ``blanking``: accesses during a frame are refused
   * - STATUS write in the same cycle as an event
     - ``blankcycles``: LONG_FRAME, SHORT_FRAME, MAP_CUT and MAP_LENGTH
       (from an early ``map_last`` and from a beat past the end) at d-2 and
       d-1 are cleared, at d, d+1 and d+2 they stay set
   * - a sof in each cycle around a map beat
     - ``mapsync``
   * - registers written during a frame
     - ``adapt_off``, ``twomaps``

Readings of the documents
-------------------------

Where the documents leave a cycle open, the bench takes one reading and
accepts only the outcomes listed here.

* A reset acts as the interface description (section Resets) states edge by
  edge. The edge at which the synchronizer output rises is still a normal
  edge, so a pixel due at that edge must come out, and ``pix_out_valid``
  must be 0 from the next edge on. In the cycle after that edge, the last
  before the first edge in reset, ``map_ready`` must be 0 in core reset and
  ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` must be 0 in
  AXI reset. The bench follows each synchronizer with two flip-flops of its
  own and checks this in every run. A pixel at the pins at the normal edge is
  captured and then cleared, so it is not expected.
* A map beat transferred at the same edge as the sof's capture counts as
  transferred before the sof, as the interface's table "Requests that meet"
  treats it for the bank writes. A first beat at that edge therefore leaves
  the map in transfer and sets MAP_CUT, and a beat with ``map_last`` at that
  edge completes the map and does not.
* After a map cut by a sof, the next beat continues the same map, as the
  vectors of the ``mapsof`` case assume.
* TABLE_BLANK cannot meet a STATUS write, since both are core accesses and
  are served one at a time.
* A pixel or access in "the first cycle after a reset ends" is one that the
  design samples at the first normal edge. The bench requires that it is
  served. It allows the AXI ready signals to rise later, and holds
  ``map_ready`` to the blanking rule from the second cycle after the reset.

Checks seen to fail
-------------------

Each check below was run once on a bad input and failed as it should, while
the bench was written on release 1.0's RTL and while release 1.1's idle check
was added. The bad designs were copies of the RTL in a build folder, never
the RTL itself.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Result
   * - no ``tests/cases`` folder
     - ``BENCH FAIL ... missing vector file``, run stops
   * - one expected code changed in ``smoke``
     - ``BENCH FAIL ... frame 0 pixel 4998 codes ...`` in both frames
   * - ``smoke`` pixel file cut after 20,000 lines
     - ``BENCH FAIL ... line 19999 missing or malformed``
   * - ``map_ready`` compared with blanking of its own cycle, on this RTL
     - every run fails, 1 to 29 cycles each
   * - ``map_ready`` one more register late
     - ``map_ready is 1 in cycle 12536 after a cycle outside vertical
       blanking``
   * - ``drained`` stuck at 0 (a mutant)
     - ``map_ready is 0 in cycle 24 after a cycle of vertical blanking``
   * - ``pix_out_valid`` dropped for an eol pixel with a pixel right behind
     - ``frame 0 pixel 1023 did not come out after 29 cycles``
   * - ``mapsync`` before its fix, sof offsets 1 to 3
     - the sof was never driven. The run now fails if a trial captures no
       sof.
   * - ``blankcycles`` with blanking taken to start one cycle late
     - 133 errors, such as ``last line, table write from +23: ... handshake
       at +23 answered OKAY, expected SLVERR`` and ``map from 0: beats at
       +27 and +28, expected +28 and +29``
   * - the same, one cycle early
     - 129 errors, such as ``... from +22 ... answered SLVERR, expected
       OKAY``
   * - the bench made to expect a STATUS clear to win over an event in its
       decision cycle
     - ``STATUS clear against LONG_FRAME at d: STATUS sticky bits 00000400,
       expected 00000000``, and the same for SHORT_FRAME and MAP_CUT
   * - the next frame expecting the old word after OKAY
     - ``frame 0 pixel 0 codes 77e 716 68d, expected 80a 79f 712``
   * - the bench made to expect a STATUS clear to win over MAP_LENGTH in its
       decision cycle
     - ``STATUS clear against MAP_LENGTH from an early map_last at d:
       STATUS sticky bits 00000800, expected 00000000``, and the same for a
       beat past the end
   * - RTL copies with the MAP_LENGTH event one cycle late, or one cycle
       early
     - fail at d-1, or at d
   * - an RTL copy that writes beats past the end of a map
     - ``map bank 0 word 1 reads 00000000ffffffff (00), expected ...``
   * - release 1.0's RTL, which keeps the last codes on the bus in blanking
     - every run fails on the idle check alone, ``resets`` first at the
       first edge in reset (``pix_out_data`` 924ef5000 in core reset)
   * - an RTL copy that clears only ``pix_out_data``
     - every run fails on the flags

Results
-------

Every run passes on the present RTL at 800 ps in the sign-off's bench check
of run 021. Each checks every pixel's codes bit-exact, with a latency of 29
cycles from the pixel-in register, and the workload run measures
1,247.7 Mpix/s (run 021), against the 1,195 Mpix/s that the sign-off
requires. The notes below are those that each run printed when the bench
was written, on release 1.0's RTL, and the idle-cycle counts those of
release 1.1's bench (run 014).

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Run
     - Result
     - Notes
   * - smoke
     - PASS
     - 66,560 pixels
   * - extremes
     - PASS
     -
   * - twomaps, seed 2
     - PASS
     -
   * - bigmap
     - PASS
     -
   * - widemap, seed 3
     - PASS
     - MAP_LENGTH for a map two beats long, nothing written past the end
   * - adapt_off
     - PASS
     -
   * - workload
     - PASS
     - 30,720 pixels, 12,395 idle cycles checked
   * - blanking
     - PASS
     - the cut load wrote 99 of 256 words
   * - mapsync
     - PASS
     - whole map for sof offsets -1 to 3, cut map for -3 and -2
   * - resets, seed 5
     - PASS
     - SLVERR and word unchanged for a core reset 0 to 4 cycles into a table
       write, OKAY and written from 5 on, 1,223 idle cycles in core reset
   * - axi, seed 7
     - PASS
     -
   * - blankcycles
     - PASS
     - 508 sweep points and 25 STATUS clear points, each as the rule gives,
       100,679 idle cycles checked

The sign-off's gate-level check passed every run on the synthesized netlist
and on the final netlist, each from three random start states and from all
ones (24 of 24 items, run 021). ``make bench-four-state`` runs the twelve
runs in the four-state simulator. All of them passed there on release 1.0's
bench, the ``resets`` run from a random start state. No run record gives
that result for the present bench at 800 ps.

Coverage and mutants
--------------------

All runs together cover 100% of the lines and 100% of the branches of the
RTL (run 021). Two branches cannot be reached, and the sign-off
configuration excludes them with these reasons:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Excluded
     - Reason
   * - ``margay_core_ctrl``, ``default: state_next = ENGINE_IDLE``
     - The engine's state register never holds the fourth code of its two
       bits.
   * - ``margay_map_writer``, else arm of ``if (fill != 2'd2)``
     - The beat buffer never fills. Beats arrive only in vertical blanking
       or at the edge after a capture, and each is written in the next cycle.

The mutants check catches 30 of the 30 mutants drawn over all modules (bar
26) and 20 of 20 in control logic (bar 14), and set none aside without
proof (run 021). Three survivors of release 1.0's first measurement got
sharper tests:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Outcome
   * - 19, ``!tail`` stuck at 1 in the map writer's ``in_transfer``
     - Caught by ``mapsync`` once a first beat at the capture edge must set
       MAP_CUT.
   * - 107, the shadow FRAME_WIDTH copied in every cycle
     - Caught by ``adapt_off``, which now halves FRAME_WIDTH during a frame.
   * - 110, ``write_go`` inverted for BAND_SCALE
     - Caught by ``axi``, which now sends write data ahead of its address.

Clock gating check
------------------

The four datapath clock gates must stop their groups whenever no valid pixel
is about to enter them, which the bench above cannot see from the ports.
The clock gating bench ``tests/gating/margay_gating_tb.sv`` therefore probes
each gate's output. ``make gating`` runs it on the RTL and on the final
netlist, and ``make gating-rtl`` on the RTL alone.

The bench models the core reset synchronizer and the valid pipeline from
the ports, and from them computes each gate's exact enable for every edge.
A gate is open in core reset and whenever the stage before one of its
stages holds a valid pixel. Group 1 clocks stages 1 to 9, group 2 stages 10
to 17, group 3 stages 18 to 23 and group 4 stages 24 to 28. From the third
rising edge of ``clk`` in reset on, the bench samples each gate output in
the middle of every high phase of ``clk`` and requires a pulse where the
enable is 1 and none where it is 0, in reset, with pixels in flight and
once drained. The output must be low in every low phase, and the model's
valid pipeline must match ``pix_out_valid``. Frame 1 holds a sparse line
and a gap of 20 cycles, so that every gate closes while pixels are still in
flight. ``tools/gating_check.sh`` then holds the printed counts to the same
rule: no due pulse missed, no pulse with the enable at 0, and each gate due
to close at least once with pixels in the pipeline.

``make gating-rtl`` on the RTL of commit 83951c9 printed ``GATING PASS``
with these counts, over 1,373 rising edges (15 in reset, 491 with the
pipeline drained) and 448 pixels:

.. list-table::
   :header-rows: 1

   * - Gate
     - Stages
     - Edges with the enable at 1, all pulsed
     - Edges with the enable at 0, none pulsed
     - Of these, with pixels in the pipeline
   * - ``g1``
     - 1 to 9
     - 816
     - 557
     - 82
   * - ``g2``
     - 10 to 17
     - 796
     - 577
     - 102
   * - ``g3``
     - 18 to 23
     - 738
     - 635
     - 160
   * - ``g4``
     - 24 to 28
     - 697
     - 676
     - 201

In run 021 the check passed on the RTL and on the final netlist, with the
same counts. A copy with the group 3 enable tied high fails with ``g3
pulsed with the pipeline drained``, in the RTL and in the netlist. An RTL
copy whose group 3 enable is widened by one stage fails with ``g3 pulsed
with no valid pixel entering its stages 18 to 23`` (``make gating-rtl`` at
commit 83951c9, 32 such pulses). Run 021 planted both faults in the RTL
and in the netlist, and the check caught all four.
The earlier rule, no pulse once drained, passed such a widened enable,
because its extra pulses come while pixels are still in the pipeline.

Release 3.0 adds a rule for the memories. The bench also probes the clock
pin of each of the nine macros, and from the edge at which the pipeline
has drained in the vertical blanking after frame 0 until frame 1 starts,
which holds no beat and no table access, it requires every memory's clock
to stay low in every high phase and to have no rising edge. It prints one
count line per memory, and ``tools/gating_check.sh`` fails unless all
nine lines are there, each judged over at least one edge, with no pulse
and no rise. On release 3.0's RTL and final netlist every memory stayed
idle through the 369 rises of that blanking (runs 037 and 040). A copy with the
enable of ``u_map.u_map_ee``'s gate tied high fails with
``u_map.u_map_ee.u_macro pulsed in vertical blanking with no beat or table
access``, in the RTL and in the netlist, and run 037 planted both faults
and the check caught them.

``make gating-power`` estimates the power of full-rate lines against
drained blanking. On run 021's layout with its hand-off parasitics, at
800 ps and TT, it gave 58.6 mW against 34.4 mW, 31.4 mW of it the
memories' clock-pin power in both. Release 1.0 gave 48.4 mW against
29.3 mW at 941 ps (run 010). These are estimates, because the memories
have typical-only views.

Other own checks
----------------

The project's own scripts cover what the sign-off command does not
measure. ``make own-checks`` runs them all on the final layout with its
spares, which up to release 3.0 came from the post-route spare stage and
from release 3.1 is the flow's own (``build/flow``). The checks judge the
function's cells and flops and count the spare cells apart. The results in
the table are release 2.1's, where every one passed in run 024. Release
3.0's follow it, release 3.1 adds the memory arrival check and changes
the spare check (section Release 3.1), and release 4.0 adds two pin items
to the floorplan check and moves its bounds (section Release 4.0).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it does, and its result in run 024
   * - four-state reset (``make xprop``)
     - Simulates the RTL from an unknown state through a reset in the
       four-state simulator and requires that no control output is unknown
       after it. ``XPROP PASS``.
   * - scan shift (``make scan-shift``)
     - Shifts a pattern through every chain of the final netlist at 5 ns
       and reads every flop back, and requires every spare flop to stay out
       of the chains with SE and SI on a tie cell. 9 chains, 4,779 flops,
       1,144 shifts, nothing wrong or unknown, 84 spare flops held out. A
       copy with one spare flop's SE on ``scan_en`` fails.
   * - clock gating (``make gating``)
     - As above, with the spare flops left out of the shares, and a spare
       flop behind a gate counted as a failure (seen on a copy with one
       moved onto a gated leaf). ``GATING PASS`` on the RTL and on the
       final netlist.
   * - floorplan and scan targets (``make floorplan-check``)
     - Holds the placed design and the flow's settings to the outline
       exactly (``die_width`` x ``die_height`` at the origin, rows filling
       the die, 2:1 east-west), starting utilization at most 57.2% and
       placed at most 58.4% (derived from run 016's congestion), keep-outs,
       pin sides, macro orientation, nine chains and routing layers.
       54.9% at the start and 55.6% placed.
   * - Vt mix (``make vt-mix``)
     - SLVT at most 32% and RVT at least 35% of the function's cells in the
       final DEF, and the mix with the spares. SLVT 20.12%, RVT 36.95%;
       with the spares 19.41% and 38.94%.
   * - leakage (``make leakage``)
     - TT cell leakage before and after the Vt recovery, which must fall,
       and the spares' own leakage. 123.9 uW before, 83.8 uW after, of which
       the spares 0.27 uW. From release 3.0 on, the cells after the
       recovery must also stay at or under release 2.2's 83.8 uW.
   * - spare cells (``make spare-check``)
     - Holds the final DEF and netlist to the spare stage's list: every
       group with its planned cells, places and orientations, fixed; every
       input on its own group's tie cell; every flop on an ungated leaf of
       its domain, walked up to the clock pin; no load on any spare output;
       and every function cell within 17 um of a spare of each gate kind
       and 60 um of a spare flop. Draws the distance map. 84 groups, gates
       within 16.2 um, flops within 58.3 um, ``SPARES PASS``. Release 3.1
       adds the committed places and holds the flops to 17 um.
   * - hand-off views (``make handoff-check``)
     - Reads the views back as the integrator does, checks the abstract
       against the layout and the constraints from a folder of their own,
       and compares each timing view with the netlist timed flat on the
       hand-off parasitics and on the sign-off's. The flat runs on the
       sign-off parasitics read the constraints as the sign-off resolved
       them, and must repeat its worst slacks. Passed, with every view
       within 1.32 ps of flat timing on the hand-off parasitics, as in
       release 2.0. In run 020 it passed only once that was in (commit
       ed8d478).

On release 3.0's layout every own check passed (run 040): the four-state
reset check (STATUS reads 00002000 after the first sof pixel), the scan
shift through 9 chains of 4,785 flops, the clock gating check on the RTL
and the final netlist, the floorplan check, the Vt mix (SLVT 17.66%, RVT
38.30%), the leakage (129.4 uW before the recovery, 76.1 uW after, under
the ceiling of 83.8 uW), the spare check (84 groups, gates within 16.0 um
and flops within 43.9 um), the hand-off check, the map word reuse bench
and the memory clock check on the RTL and the final netlist, and the
memory power report. On release 3.0's first layout (run 037) the same
checks passed, but its cells leaked 87.9 uW after the recovery, which the
ceiling, added since, fails (run 039).

Planted faults
~~~~~~~~~~~~~~

The sign-off configuration plants a fault for each own check and requires
the check to fail with a given line. The scripts are in ``tests/faults/``.
Release 3.1's configuration plants 28: the 25 of release 3.0, two more of
the spare check and one of the memory arrival check. Release 3.0's 25 are
the twelve of release 2.1 below, the two of MAP_STALE, the leakage
ceiling's, the three of the map word reuse bench and seven of the memory
clocks (section Release 3.0). Run 037 planted 21 of them and caught all 21.
Three more were added while it ran, and run 038 planted all 24 and caught
them; run 040 planted all 25 with the leakage ceiling's and caught them.
Run 045 planted 27 and caught all 27. It had started before the memory
arrival check's fault was added, so that fault was first planted by a
whole sign-off in run 046. Release 4.0's configuration plants 30, release
3.1's 28 and two of the floorplan check's pin items, and run 050 planted
all 30 and caught them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fault
     - Check
     - Result, in run 024 unless given
   * - every RVT cell of the final DEF made SLVT
     - Vt mix
     - caught
   * - the netlist before the Vt recovery taken as the final one
     - leakage
     - caught
   * - every fourth LVT cell of the final netlist made SLVT (119.3 uW, under
       the leakage before the recovery and over the ceiling; release 3.0)
     - leakage
     - caught in run 040
   * - one scan flop made a falling-edge flop
     - scan shift
     - caught
   * - the reset of ``map_ready`` removed
     - four-state reset
     - caught
   * - one curve bank turned R180
     - floorplan
     - caught
   * - group 3 clock gate enable tied high, RTL and netlist
     - clock gating
     - caught (two faults)
   * - the east edge of the outline moved out by one site
     - floorplan
     - caught
   * - ``map_data[0]`` moved along the north edge to a track about 3 um
       east of ``u_map.u_map_eo``'s west side, in the placed DEF
       (``floorplan_pin_over_memory``, release 4.0)
     - floorplan, pins
     - fails with ``stands where u_map.u_map_eo.u_macro meets the north
       edge``; caught in run 050
   * - ``pix_in_sof`` moved 20.16 um north along the west edge in the
       placed DEF (``floorplan_pixel_control_apart``, release 4.0)
     - floorplan, pins
     - fails with ``the pixel-in controls reach ... um north of
       pix_in_data, over 2.0 um``; caught in run 050
   * - group 3 clock gate enable widened by one stage, RTL and netlist
     - clock gating
     - caught (two faults)
   * - the first spare group taken out of the final DEF and netlist
     - spare cells
     - caught (``is listed but missing from the DEF``), and in run 045
   * - a spare NAND2's output joined to a function net with loads
     - spare cells
     - caught (``is loaded in the netlist``), and in run 045
   * - one spare inverter moved along its row by four sites in the final
       DEF, still fixed (``spares_gate_moved``, release 3.1)
     - spare cells, item 3
     - caught in run 045 (``spare_g000_inv_0 is at (...``)
   * - every cell of a spare group moved by about 5 um in the final DEF
       and in the spare list alike (``spares_group_off_place``, release 3.1)
     - spare cells, item 2
     - caught in run 045 (``group 0 has its middle at (...``)
   * - the buffer on ``u_pq_r``'s memory clock pin turned into a hold
       buffer (``HB1xp67``) in the final netlist
       (``memory_arrival_clock_delayed``, release 3.1)
     - memory arrival
     - fails with ``MEMORY ARRIVAL FAIL: u_pq_r.u_table.u_macro``; not in
       run 045, caught in run 050
   * - the reset of ``map_fresh`` removed (release 2.2 on)
     - four-state reset
     - caught in run 030
   * - the MAP_STALE event tied to 0 in the RTL (release 3.0)
     - testbench
     - caught in run 037
   * - the enable of ``u_map.u_map_ee``'s clock gate tied high, RTL and
       netlist (release 3.0)
     - clock gating
     - caught in run 037 (two faults)

A die one site wider keeps every pin and macro within the other checks'
tolerance and the shape 2:1 within a thousandth, so only the exact outline
check can catch it.

CI and sign-off
---------------

CI runs ``.ci/run``, which calls ``make test`` and so
``scripts/run_checks.sh``. It runs, and counts, the reference model's
tests, the four-state reset check, the sign-off command's ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` groups, the flow
through placement with the placement checks in both modes, the equivalence
check of the placed netlist against the RTL and the floorplan check, the
early sign-off of the placed design, and on the RTL the clock gating check,
the map word reuse bench and the memory clock check. From release 4.0 the
flow runs on the new outline, so the floorplan check holds the placement
to 153.90 x 76.95 um with its pin items, and the early sign-off
(``signoff run --early`` on ``build/flow/placed.def``) judges that
placement.

``make signoff`` first rebuilds release 3.1's layout from commit 4dc377c
and checks that its final DEF is release 3.1's (SHA-256 94ee1259), because
the sign-off's frozen check compares release 4.0's ports and pin order
with it and ``flow/pin_places.py`` takes the pins' edges and order from
it. It then builds release 4.0's layout to GDS with the spares in it, the
clock figures and the hand-off views, runs the whole sign-off (``signoff
run signoff/margay_pqe.toml -j 8``) and ``make own-checks``. For release
3.1 the same target rebuilt release 3.0's layout (SHA-256 5872c5d0) for
the frozen check, and up to release 3.0 it rebuilt release 2.2's layout
(SHA-256 8a4e8b56) for the frozen check and added the spares after
routing. Run 037 ran that sign-off
on release 3.0's first layout, with the record written: SIGNOFF PASS with
30 checks, and all 21 planted faults caught, and run 038 was its release
run and clean-clone rebuild on commit 7eb2d7c (SIGNOFF PASS with
``--release``, 31 checks, 24 of 24 faults). That layout missed the cell
leakage target and was replaced. Run 040 ran the sign-off on the layout
with the new Vt recovery, with the record written: SIGNOFF PASS with 30
checks and all 25 planted faults caught, and the own checks passed on that
layout. Its release run and clean-clone rebuild are run 041 on commit
f631fb5: SIGNOFF PASS with ``--release``, 31 checks, nothing open, 25 of 25
faults caught, and a clean clone that rebuilt the final DEFs bit for bit
and passed every own check. Run 045 ran the whole sign-off on release 3.1's
layout (commit 0295867), with the record written: SIGNOFF PASS with 30
checks, ``goals`` 9 of 9 and 27 of 27 planted faults caught. Its release
run and clean-clone rebuild are run 046 on commit 4dc377c: SIGNOFF PASS
with ``--release``, 31 checks, nothing open, 28 of 28 faults caught, and a
clean clone that rebuilt release 3.0's and release 3.1's final DEFs bit for
bit and passed every own check. Run 050 ran the whole sign-off on release
4.0's layout (commit e69f897), with the record written: SIGNOFF PASS with
30 checks, ``frozen`` 2 of 2 against release 3.1's final DEF, ``goals`` 9 of
9 and 30 of 30 planted faults caught. Run 051 is release 4.0's release
run on commit 3b37d0f: SIGNOFF PASS with ``--release``, 31 checks, the
record repeated, and a clean clone that rebuilt release 3.1's and release
4.0's final DEFs bit for bit and passed every own check; CI passed 8 of 8
checks in 7 min 46 s. Release 2.1's own runs are runs
024 and 026, release 2.2's runs 030 and 031.

Earlier releases are not built from this tree's sources. ``make
release-1.0`` to ``make release-2.2`` extract commit a126cda, 6f05d28,
782ee69, baebb12 or 6cf1367 into ``build/release-R/src``, run the lines of
that commit's own ``make signoff`` recipe one by one, then its ``make
handoff``, and compare the final DEF with the one recorded in run 013, 015,
022, 026 or 031. Each is judged against the lock that was in force at its
release, which the folder beside the checkout keeps for each release, and
each fails plainly, before any sign-off, when its commit or its lock is not
found. A sign-off step counts only with SIGNOFF PASS. Release 2.0's tree is
a clone at its commit, because its own ``make signoff`` rebuilds release 1.1
from git history. In run 025 all three rebuilt their recorded final DEFs
with every sign-off run and own check passing. ``make release-3.0`` does the
same for commit f631fb5 against run 041's final DEF. In run 042 it rebuilt
release 2.2's final DEF inside it and release 3.0's final DEF and netlist
bit for bit, with SIGNOFF PASS (31 checks, 25 of 25 faults) and every own
check passing. ``make release-3.1`` does the same for commit 4dc377c
against the final DEF of runs 045 and 046 (SHA-256 94ee1259). In run 047
it rebuilt release 3.0's final DEF inside it and release 3.1's final DEF
bit for bit, with SIGNOFF PASS (31 checks against release 3.1's lock) and
``make own-checks`` and ``make handoff`` passing.

Releases 1.0 and 1.1
--------------------

Release 1.0's bench (commit a126cda) is this bench without the idle check.
It leaves ``pix_out_data``, ``pix_out_sof`` and ``pix_out_eol`` unchecked
while ``pix_out_valid`` is 0, holds the input flags at 0 in cycles without
a pixel, and runs at 941 ps. On release 1.0's RTL it caught 29 of 30
mutants and 19 of 20 in control logic. Two clock-gate mutants survived it,
because the extra pulses that they cause changed only power and the then
unspecified idle outputs: 8 (SE of the stage group 3 clock gate inverted)
and 105 (the stage group 2 enable stuck at 1). The clock gating check fails
on both. They stand in release 1.0's ``tb/pending``. In release 1.1 they
were proved equivalent by the sign-off command, since their pulses no
longer reach a pin, and its ``tb/pending`` was empty.

At commit 6f05d28, release 1.1's RTL, model, bench and interface
description stood as patches in ``eco/``. That commit's ``make
eco-sources`` applied them to a copy of the sources in ``build/eco/src``,
its ``make eco-layout`` made the ECO on release 1.0's database, and its
configuration ``signoff/margay_pqe_eco.toml`` signed release 1.1 off and
planted a copy of the RTL with the change taken back, on which the bench
had to fail. Those targets and files are release 1.1's and are no longer in
this tree. ``make release-1.1`` rebuilds them from that commit.

Release 2.2: MAP_STALE
----------------------

In release 2.2 the checks of MAP_STALE stood as a patch of the release 2.1
bench (``eco/bench.patch``), beside a patch of the reference model
(``eco/model.patch``), which that commit's ``make eco-sources`` applied to
a copy of the sources. Release 3.0 applies both in place, so
``tb/margay_pqe_tb.sv`` is that patched bench and equals the locked one
(run 033). This section describes it as release 2.2 made it, with the file
names of release 2.2's commit.

The patched bench keeps a model of MAP_STALE to the cycle, written from the
interface description (section Frames without a new map). A pixel captured
at edge c reads the map banks in cycle c + 2. A beat transferred at edge t
is written in cycle t, or waits in the buffer while pixels read the banks.
The model clears the bit and the count of written beats at every edge in
core reset, drops the reads and writes that a core reset cuts, and takes a
STATUS write that names bit 13 in the cycle in which it is decided. It
keeps the bit's value for each of the last 4,096 cycles, and every STATUS
read is compared with the value in its decision cycle, in every run. The
bench fails if a beat ever waits for a pixel read, which the interface's
rules for ``map_ready`` do not allow. Each run prints the model's count of
events and of written beats.

The vector files give the sticky bits only as a cross-check of SHORT_FRAME,
LONG_FRAME and MAP_LENGTH, and the bench computes MAP_STALE itself, so the
vectors do not change in release 2.2. The patched model regenerates them
byte for byte (``test_committed_cases_are_current`` in the copy). The
sign-off runs the bench from the project's root, so the patched bench
reads the vectors beside its own source file (``tests/cases`` next to the
``tb/`` folder that it was compiled from), and ``+cases=DIR`` names another
folder. Each run prints the folder that it read.

Tests of MAP_STALE
~~~~~~~~~~~~~~~~~~

Each test is a frame streamed against the model, with its codes checked
bit-exact, and a STATUS read compared with the model. Where a test is meant
to show a given value of the bit, the bench also requires the model to give
that value before it reads STATUS.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Scenario
     - Run
     - Expected
   * - a frame after a whole map, then a frame after none
     - ``blankcycles``
     - 0, then 1
   * - a frame after a map cut by its sof, and after a map ended early by
       ``map_last``
     - ``blankcycles``
     - MAP_CUT or MAP_LENGTH, and 0
   * - a whole map without ``map_last`` (cut by the sof), then only a beat
       past its end before the next frame
     - ``blankcycles``
     - 0, then MAP_LENGTH and 1, because a beat past the end is not written
   * - one beat transferred at edge c + 1 after the sof's capture, then a
       frame with no beat in its blanking
     - ``blankcycles``
     - 0 for the first frame, 1 for the next
   * - a pixel past the last line 1, 2 or 3 cycles ahead of the sof, and one
       beat at the last edge that ``map_ready`` allows (the edge after that
       pixel's capture) or the edge before it
     - ``blankcycles``
     - 0, and the codes of the frame and of the extra pixel with the beat
   * - a STATUS write of bit 13 decided in cycle d, against the event in
       cycle d - 2 to d + 2
     - ``blankcycles``
     - cleared for d - 2 and d - 1, set for d, d + 1 and d + 2
   * - a STATUS read decided in cycle d, against the event in cycle d - 2
       to d + 2
     - ``blankcycles``
     - 1 for d - 2 and d - 1, 0 for d, d + 1 and d + 2
   * - the first frame after a core reset, no beat after the reset
     - ``resets``
     - 1
   * - the first frame after a core reset, a whole map after the reset
     - ``resets``
     - 0
   * - a whole map, a core reset of minimum length, then a frame
     - ``resets``
     - 1
   * - a frame without a map, with an AXI reset 700 cycles after its sof
     - ``resets``
     - 1 after the AXI reset
   * - a whole map, an AXI reset of minimum length, then a frame
     - ``resets``
     - 0
   * - 21 sof placements around the last beat of a two-beat map, and the
       next frame without a map
     - ``mapsync``
     - 0 for the frame; for the next frame 1 where the whole map came by
       edge c + 1, and 0 where the sof cut it and the last beat followed in
       the next blanking

A beat cannot be held in the buffer across a sof's read. ``map_ready``
falls at the edge after any capture, so a beat is transferred at edge
x + 1 at the latest after a capture at edge x, and that pixel reads the
banks in cycle x + 2. Two tests show this: the bench fails if a beat
transferred at edge t meets a pixel read in cycle t (no run does, over 1,758
written beats), and the test with a pixel past the last line
ahead of the sof places the beat at the last edge allowed, with pixel
reads in the cycles after it.

The AXI reset in mid-frame shows that the bit is kept. After the sof's
read the count of written beats is 0 in every case, so the count is shown
to be kept by an AXI reset between a whole map and its frame.

Changed checks
~~~~~~~~~~~~~~

The patch changes these parts of the release 2.1 bench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - A STATUS read fails on a set reserved bit in bits 31:14, where it
       failed on bits 31:13.
     - Bit 13 is MAP_STALE and reads 1 after every frame without a new map.
   * - The STATUS clear between scenarios (``clear_status``) writes
       0x3F00, where it wrote 0x1F00.
     - So that each scenario starts with MAP_STALE at 0, as it does with
       the other sticky bits. Release 2.1 ignores a write to bit 13.
   * - Every STATUS read also compares bit 13 with the model, and the
       ``blankcycles`` sweep compares it at each of its 164 map points.
     - Added checks, none changed.
   * - Vector files are read from the folder beside the bench's source.
     - The sign-off runs the bench from the project's root. Release 2.2's
       vectors equal release 2.1's.

No other check of the release 2.1 bench is changed. The MAP_STALE tests are
added inside the ``blankcycles``, ``resets`` and ``mapsync`` runs, so the
bench keeps its twelve runs.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each bad design was a copy of the patched RTL, run with the patched bench
in all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bad input
     - Result
   * - the event one cycle late (registered once more)
     - ``blankcycles`` fails on the STATUS clear and the STATUS read
       against the event at d - 1 (``STATUS clear against MAP_STALE at
       d-1: MAP_STALE 1 in a STATUS read decided in cycle 129429, expected
       0``). Every other run passes, because a read long after the event
       cannot tell one cycle.
   * - the count of written beats not cleared by a core reset
     - ``resets`` fails on the frame after a whole map and a core reset
       (``MAP_STALE 0 ..., expected 1``). Every other run passes.
   * - a STATUS write to bit 13 ignored
     - ``twomaps``, ``blanking``, ``mapsync``, ``resets`` and
       ``blankcycles`` fail (``after frame 1 of twomaps: MAP_STALE 1 ...,
       expected 0``).
   * - a written beat counted one cycle late, so that a beat at edge c + 1
       counts for the next frame
     - ``blankcycles`` fails on both frames of the beat at c + 1 (``frame
       with a beat at c + 1: MAP_STALE 1 ..., expected 0`` and ``frame
       after the beat at c + 1: MAP_STALE 0 ..., expected 1``), and
       ``mapsync`` on frame 2 of the three trials whose last beat came at
       edge c + 1.
   * - the model's cycle check with a beat counted late, with a core reset
       that keeps the count, or with a clear that wins over the event in
       its own cycle (``model/test_model.py``)
     - each fails, as the tests ``test_map_stale_cycles_fail_*`` require

Results
~~~~~~~

Run 030, the whole sign-off of release 2.2 (``signoff run
signoff/margay_pqe_eco.toml -j 8 --record``), passed every item of
``bench``, ``coverage``, ``mutants`` and ``gatesim``: all twelve runs ended
with ``BENCH PASS`` on the patched RTL, and each passed on the reference
netlist and on the ECO layout's netlist from three random starts and from
all ones, so every test of the new bit passed on the ECO netlist too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run 030)
     - Release 2.2
     - Bar
   * - lines covered
     - 100% (723 of 723)
     - 90%
   * - branches covered
     - 100% (244 of 244)
     - 90%
   * - mutants caught, all modules
     - 30 of 30 (2 proved equivalent, 1 set aside)
     - 26
   * - mutants caught, control logic
     - 20 of 20 (2 proved equivalent)
     - 14
   * - latency, throughput on the workload
     - 29 cycles, 1,247.7 Mpix/s
     - exactly 29, 1,195

The bench's own counts, from the runs on the patched sources before run
030: 748 MAP_STALE events over all runs (712 in ``blankcycles``) and 1,758
beats written, none held by a pixel read. One mutant fell in the new logic
(``!map_fresh`` inverted in the event), and ``axi`` caught it. The two
coverage exclusions of release 2.1 still match, and no new point needed
one. The model's tests pass in the patched copy (66 of 66), with the
committed vectors regenerated byte for byte. The release 2.1 bench,
unchanged, passes all twelve runs on release 2.1's RTL.

Equivalence and own checks of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets and files named here are those of release 2.2's commit, which
``make release-2.2`` rebuilds.

The sign-off's ``equiv`` compares the ECO layout's netlist with an
incremental reference, release 2.1's synthesis with the patched RTL's cones
of the three registers that the patch adds or changes (implementation
plan, section Metal-only fix): 4,785 of 4,785 registers proved (run 030).
The ``rtl`` check compares the layout with the patched RTL itself: 4,098 of
4,785 registers proved, the rest (687 of 14,920 points, in the curve's
blend as in release 2.1) on 64 random runs of 20,000 cycles with no
difference. Before its detailed route the patched netlist was proved
against the same reference by the equivalence checker (``make
eco-equivalence``), which fails with one input of the sticky bit's AOI22
moved (run 028).

``make eco-own-checks`` runs the own checks on the patched sources and the
ECO layout. The four-state bench of the patched copy (``eco/xprop.patch``)
also sends one sof pixel after reset and reads STATUS, which must be known
with MAP_STALE at 1; with the reset of ``map_fresh`` removed it reads
``0000X000`` and fails. The scan shift takes the patch's chain list and
requires the patch's two spare flops in chains and every other spare flop
out of them; the spare check holds every used spare to the patch list, pin
by pin, and every other spare to release 2.1; the floorplan check reads the
routed DEF. The ECO configuration plants eleven faults, two of them new for
the spares (a used spare's input put back on its tie, an unlisted spare
loaded) and one for the flag (its reset removed), and one taking the RTL
change back out of the patched copy, on which the bench fails (``after the
second frame: MAP_STALE 0 ...``). All were caught in run 030.

Release 3.0
-----------

Release 3.0 runs the locked bench, release 2.2's, unchanged. The sign-off's
``bench`` and ``gatesim`` checks run its twelve runs on the RTL, on the
synthesized netlist and on the final netlist, and ``coverage`` and
``mutants`` judge it. In runs 037 and 040 every item passed: ``bench`` 16 of 16,
``gatesim`` 24 of 24, 100% of lines and branches, and 29 of 30 mutants (19
of 20 in control logic) caught, against bars of 26 and 14. The two survivors
are listed in What is not covered. The bench drives the ports only, so it
cannot see whether a memory is clocked, and none of its cases makes a held
map word stale: a table access in a configured line is refused, and every
beat arrives before a line start, which reads the banks again anyway. The
reuse of a held map word (interface, section Memory clocks) therefore has a
bench of its own, and a check counts every memory's clock pulses.

Map word reuse bench
~~~~~~~~~~~~~~~~~~~~

``tb/margay_reuse_tb.sv`` drives ``margay_pqe`` through its ports from a
program of operations, ``tests/cases/reuse/program.hex``, which
``tests/gen_reuse_cases.py`` writes from fixed seeds with the codes,
register values and table words of the reference model
(``tests/cases/reuse/README.rst`` gives the format). ``make reuse-bench``
runs it in the four-state simulator on the RTL, and ``make
reuse-bench-netlist`` on the final netlist without delays. The bench checks
the codes, flags and latency of every pixel, the idle pixel outputs,
``map_ready`` and every register and table read. It ends with ``REUSE
PASS``, and the script fails without that line, when the program is
missing, or when the simulation does not finish in 300 s.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - What it holds
   * - ``setup``
     - ID read and a full table load
   * - ``gap beat``
     - a 64 x 8 frame, then a ninth line with a gap after x = 20 in which
       blanking opens and the first beat of a new map writes word 0 of banks
       ee and eo; x = 21 to 63 use the new word
   * - ``edge beat``
     - the same beat, transferred at the edge after the capture of x = 21
   * - ``map read ee``, ``map read oe``
     - a table read of word 1 of bank ee or oe in the gap, where word 1
       holds corners of a taller map loaded before the frame's own
   * - ``map read held``
     - a table read in the gap of word 0 of bank ee, the word that the bank
       holds
   * - ``map read cut``
     - the read of ``map read ee`` with the AXI domain reset one
       ``axi_clk`` cycle after its address handshake
   * - ``curve write``, ``pq write``
     - a write in the gap to the curve word or the G PQ word that the ninth
       line reads, undone after the line
   * - ``wide line``
     - a 1,100 x 3 frame whose map words all differ, so that every line
       crosses word boundaries at x = 384, 512, 896 and 1,024
   * - ``core reset``
     - a core reset as line 1 of a 1,100 x 2 frame starts, with its first
       pixel in the map read stage, then a frame at once with no map
       (MAP_STALE set)
   * - ``axi reset``
     - an AXI reset in mid-line, then one in vertical blanking followed at
       once by the register writes and a frame with no map
   * - ``no new map``
     - a frame with no map and no reset (MAP_STALE set)

The generator checks each case that makes a held word stale. It computes
the codes with the stale word in place and stops unless every pixel after
the gap differs, or 90% of the pixels past x = 384 in ``wide line``. On
release 3.0's RTL and final netlist the bench passed all 13 cases (run
037).

An extra bench does not count for the sign-off's mutants, so each condition
that makes a bank read again has a planted fault in ``tests/faults/``,
and the sign-off configuration plants each one:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault
     - Condition dropped
     - Caught by
   * - ``reuse_any_address.patch``
     - the word address comparison: a held word is reused whatever the
       pixel's address
     - reuse bench, ``wide line`` (run 037)
   * - ``reuse_after_beat.patch``
     - a beat into the bank
     - reuse bench, ``gap beat`` (run 037)
   * - ``reuse_unreset.patch``
     - the reset of ``word_held``
     - reuse bench, ``core reset`` (run 037)
   * - ``reuse_after_table_read.patch``
     - a table access to the bank
     - memory clock check, the reuse bench's ``map read held`` (first
       planted by the sign-off in run 038)
   * - ``keep_map_word_across_lines.patch``
     - the end of a line
     - memory clock check (run 037)

The last two change no output. A table read loads the bank's address
register, so the next pixel's address comparison finds another word unless
the table read the held word, which leaves the same word on the output.
A word held across a line end is still the right word whenever its address
matches. Only the count of clock pulses shows them.

Memory clock check
~~~~~~~~~~~~~~~~~~

``tools/memory_clock_check.sh`` runs every run of the locked bench in the
simulator inside ``tests/memclock/margay_memclock_tb.sv``, on the RTL or on
a netlist, whose registers ``tests/memclock/netlist_probes.py`` finds. The
wrapper models, cycle by cycle, the accesses that each memory needs: the
pixel reads from the pixel ports, and the beats, table accesses and frame
geometry from the beat buffer, the table ports and the shadow registers,
never from a memory's own enable. It samples each macro's clock pin in the
middle of every high phase and requires a pulse exactly where an access is
needed and none elsewhere, with the pin low in every low phase.
``tests/memclock/tally.py`` then requires every run to end with its
bench's pass line (``BENCH PASS``, or ``REUSE PASS`` for the reuse bench)
and its own, nine count lines with no missed and no extra
pulse, and the map banks clocked in at most 5% of the workload's cycles,
and writes each memory's share of the workload's cycles. The reuse
bench's program runs as a 13th run, because only its mid-line gap puts a
table access between two pixel reads of one word, and there the check
requires the word to be read again after the access.

``make memory-clocks`` runs the check on the RTL, as CI does, and ``make
memory-clocks-netlist`` on the final netlist, and ``make own-checks`` runs
both. On release 3.0 it passed on both, 13 runs each, in 11 minutes on the
netlist (runs 037 and 040). The sign-off plants its faults in the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fault
     - Check fails with
     - Result
   * - ``open_memory_clock_gate.sh``: the enable of ``u_map.u_map_ee``'s
       gate tied high
     - ``u_map.u_map_ee.u_macro pulsed with no access needed``
     - caught in run 037
   * - ``keep_map_word_across_lines.patch``: a held word kept past a line
       end
     - ``did not pulse for a pixel read, the first since a line end``
     - caught in run 037
   * - ``reuse_after_table_read.patch``: a table access no longer makes the
       held word stale
     - ``did not pulse for a pixel read, the first since a table access in
       case map read held``
     - first planted in run 038
   * - ``keep_map_word_unread.patch``: a pixel read never marks the word as
       held (mutant 10)
     - ``u_map.u_map_ee.u_macro pulsed with no access needed in case gap
       beat``
     - first planted in run 038
   * - ``clear_map_word_off_table.patch``: the held word dropped in every
       cycle without a table access to the bank (mutant 101)
     - ``u_map.u_map_oe.u_macro pulsed with no access needed in case gap
       beat``
     - first planted in run 038

On the workload run (43,118 cycles) the check gave these shares (run 036):

.. list-table:: Memory clocks on the workload (release 3.0)
   :header-rows: 1

   * - Memory
     - Share of cycles clocked
   * - four map banks
     - 0.45% each, 195 edges (limit 5%)
   * - two curve banks
     - 71.84%
   * - three PQ tables
     - 71.32%

The clock gating check holds every memory's clock idle in vertical
blanking with no beat and no table access (section Clock gating check).

Release 3.1
-----------

Release 3.1 is a new layout of release 3.0's RTL, so the locked bench, the
map word reuse bench, the memory clock check and the clock gating check
run as in release 3.0. In run 045 the sign-off's bench, coverage and
mutants checks passed on release 3.1: a latency of 29 cycles and
1,247.7 Mpix/s on the workload, 100% of lines and branches, and 29 of 30
mutants (19 of 20 in control logic) caught, with mutants 10 and 101 as
the survivors, as in release 3.0. The new layout brings a check of each
memory's clock arrival, a stricter spare check and the sign-off's skew
goals.

Memory arrival check
~~~~~~~~~~~~~~~~~~~~

In release 3.1 each memory is clocked from a branch of its own at the root
of the ``clk`` tree (implementation plan, section Release 3.1), so its
clock no longer follows the registers that drive it. The memory arrival
check (``make memory-arrival``, ``scripts/memory_arrival.sh``) measures it
on the final layout, and ``make own-checks`` runs it. It reads the final
netlist and the parasitics of the last whole sign-off run
(``build/signoff/margay_pqe/parasitics``, a file for each corner), and
times SS, TT and FF in a session each, with the committed functional
constraints and propagated clocks. For each of the nine memories it finds
the registers at the start of every path into the address, enable and
data pins, takes each clock arrival midway between early and late, and
applies these rules:

.. list-table::
   :header-rows: 1

   * - Corner
     - Rule
   * - FF
     - the memory's clock pin no later than the earliest of those
       registers, which sets the hold at the memory's inputs
   * - SS
     - the memory's clock pin at most 10 ps after the mean of those
       registers
   * - SS, TT and FF
     - the slew at the memory's clock pin within 60 ps

The check also reports the worst hold at each memory's input pins. It
prints a line for each memory and corner, names every memory that breaks a
rule, and ends with ``MEMORY ARRIVAL PASS`` or ``MEMORY ARRIVAL FAIL``. It
also fails when the netlist or a corner's parasitics are missing, when a
driven net has no parasitics, when a timing session stops with an error
or does not write its table, and when it finds other than nine memories
at a corner.

On release 3.1's layout, timed on the parasitics of run 045, every
memory arrives 11.6 to 19.7 ps ahead of its earliest driver at FF and 31.9
to 36.6 ps ahead of its drivers' mean at SS, with at most 27.8 ps of slew
at SS and 26.4 to 36.0 ps of hold at its inputs at FF, and the check
passes. Release 3.0's final netlist on the parasitics of its sign-off run 040
fails it: ``u_pq_b`` arrives 1.18 ps after its earliest driver
(``u_pq_b.ram_addr[1]``) at FF.

The planted fault ``tests/faults/delay_memory_clock.py`` turns the buffer
on ``u_pq_r``'s memory clock pin into a hold buffer (``HB1xp67``), which
keeps every net of the parasitics, and the check then fails with
``MEMORY ARRIVAL FAIL: u_pq_r.u_table.u_macro``. A fault's copy of the
project does not hold the sign-off run's own parasitics, so in the
sign-off's ``faults`` check this fault is timed on the hand-off
parasitics of the same layout (``build/handoff/margay_pqe.spef``).

Spare check
~~~~~~~~~~~

From release 3.1 the spare groups go into the layout right after global
placement, at committed places and domains (implementation plan, section
Release 3.1). ``make spare-check`` (``scripts/check_spares.py``) holds the
final DEF and netlist to the spare list, which the flow writes when the
groups are placed and completes with the flops' leaves after the tree, and
holds the list to the committed places of ``flow/spare_places.txt``. It
reports on seven items:

.. list-table::
   :header-rows: 1

   * - Item
     - What it requires
   * - 1 list
     - every group with its planned cells and masters, one domain, its own
       tie cells, and a clock net for each flop alone
   * - 2 places
     - every group of the list committed and every committed group in the
       list, each group on its committed domain, the middle of its gates
       and ties within ``spare_place_tolerance`` (2.0 um) of its committed
       place, and its flop within ``spare_flop_group_distance`` (6.0 um) of
       that place
   * - 3 placement
     - every spare in the final DEF with its listed master, place and
       orientation, and fixed
   * - 4 ties
     - every input of a spare on its own group's tie cell in the netlist
   * - 5 flops
     - every flop's clock pin on its listed leaf net, which reaches the
       port of the flop's domain through buffers alone. The leaf must clock
       function registers or be the last level of the tree, so that a leaf
       that holds only spare flops passes, and a walk that reaches no port
       fails.
   * - 6 outputs
     - no load on any spare output
   * - 7 distance
     - every function cell within 17 um of a spare of each gate kind and
       within 17 um of a spare flop (``spare_flop_distance``, 60 um up to
       release 3.0), with the distance map

Distances are Manhattan distances. The leaf rule of item 5 is new, because
the tree builder clusters sinks by place, and on release 3.1 five leaves
hold only spare flops and a sixth only spare flops and the core reset
synchronizer's first stage. On release 3.1's final layout (run 045) the
check passes: group middles lie within 0.93 um and flops within 0.94 um of
their places, every function cell within 16.39 um of a spare gate and
14.53 um of a spare flop, and the 84 spare flops sit on 35 ungated leaves.
Release 3.0's layout fails item 2, because its spare flops sat up to
185.5 um from their groups.

The spare faults now take the flow's final layout. Two are new, so that
items 2 and 3 are seen to fail. ``tests/faults/move_spare.py`` moves one
spare inverter along its row by four sites in the final DEF and leaves the
list as it is, which item 3 fails (``spare_g000_inv_0 is at (...``).
``tests/faults/move_spare_group.py`` moves a whole group by about 5 um in
the final DEF and in the spare list alike, so that the layout and the list
agree and only the committed place shows the move, which item 2 fails
(``group 0 has its middle at (...``). It moves the group towards the
nearest edge of the die on which it stays, so that the distance item does
not fail as well. Both were caught in run 045, with the removed group and
the loaded output of release 2.1.

Clock figures and skew goals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-figures``, part of ``make layout``, times the final layout on
the flow's extraction at SS, TT and FF and writes each clock's mean
arrival, spread and port skew to ``build/flow/clock_figures.txt``, with
every register's arrival in ``clock_figures.txt.registers``. It fails when
a register has no clock arrival. Its figures are a report for the
designers and judge nothing. The judgement is the sign-off's: the
configuration's goals hold ``clock_skew_ns`` at 0.01395 ns and
``port_skew_ns`` at 0.00896 ns, release 2.2's figures. In run 045 the
sign-off read 11.57 ps of clock skew and 5.77 ps of port skew, and the
flow's figures on the same layout were a ``clk`` spread of 10.39, 11.58 and
11.35 ps and a port skew of 5.16, 6.02 and 5.39 ps at SS, TT and FF.

Run 047 ran the whole of ``make own-checks`` on release 3.1's layout,
rebuilt from commit 4dc377c with the same final DEF, and every check
passed. The spare check and the memory arrival check above were run on
the layout of run 045 itself.

Release 4.0
-----------

Release 4.0 is release 3.1's RTL in an outline of 153.90 x 76.95 um, so
the locked bench and every check of release 3.1 run on it unchanged, on
the RTL and on the new layout's netlists. What is new is checked by two
more items of the floorplan check and by the scripts that derive the pins,
the feed points and the spare grid, each of which fails on its own output
where that breaks the rule it implements. These checks are run on release
4.0:

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Check
     - Design
     - Result
   * - locked bench, coverage and mutants (sign-off ``bench``,
       ``coverage``, ``mutants``)
     - RTL
     - 12 runs passed, 29 cycles of latency and 1,247.7 Mpix/s, 100% of
       737 lines and 250 branches, 29 of 30 mutants and 19 of 20 in
       control logic caught (run 050)
   * - locked bench (sign-off ``gatesim``)
     - synthesized and final netlist
     - 12 runs on each netlist, 24 items, passed (run 050)
   * - map word reuse bench (``make reuse-bench``, ``make
       reuse-bench-netlist``)
     - RTL and final netlist
     - passed (run 049)
   * - memory clock check (``make memory-clocks``, ``make
       memory-clocks-netlist``)
     - RTL and final netlist
     - passed (run 049)
   * - clock gating check (``make gating``)
     - RTL and final netlist
     - passed (run 049)
   * - equivalence (sign-off ``equiv`` and ``rtl``, and the equivalence
       check of the placed netlist against the RTL in the flow and CI)
     - synthesized, placed and final netlist
     - ``equiv`` passed with 4,798 of 4,798 registers, and ``rtl`` with
       4,103 of 4,798 registers' next states proved and 695 of 14,941
       compare points on 20,000 random cycles of the curve blend (run
       050). The flow's check proved the placed netlist equivalent to the
       RTL (run 049).
   * - scan shift (``make scan-shift``)
     - every chain of the final netlist
     - 9 chains, 4,785 flops, passed (run 049)
   * - four-state reset (``make xprop``)
     - RTL
     - passed (run 049)
   * - floorplan check (``make floorplan-check``), below
     - placed design
     - passed (run 049)
   * - Vt mix and leakage (``make vt-mix``, ``make leakage``)
     - final layout
     - SLVT 15.92%, RVT 38.62%, cells 133.4 uW before the recovery and
       72.0 uW after, passed (run 049)
   * - spare check (``make spare-check``), below
     - final layout
     - passed (run 049)
   * - memory arrival check (``make memory-arrival``), below
     - final netlist on the sign-off's parasitics
     - passed (run 050)
   * - hand-off check (``make handoff-check``)
     - hand-off views
     - passed on the hand-off parasitics and those of run 050, every
       view within 2.0 ps of flat timing (run 050)
   * - planted faults (sign-off ``faults``)
     - 30 faults
     - 30 of 30 caught (run 050)

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` holds release 4.0's placed design to its
own outline and floorplan:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - What it requires
   * - outline
     - exactly 153.900 x 76.950 um at the origin, 2:1 east-west, with
       rows filling the die
   * - utilization
     - at most 65.5% at the start and 67.2% placed, the chosen floorplan's
       64.9% and 66.6% (run 048) plus 0.6 points for a netlist that gains
       a few dozen cells. The start is reported against requirement 9's
       53%. With ``--routed`` a routed DEF is held to 70.3%, run 049's
       routed layout (69.7% with its spares) plus the same 0.6 points.
   * - macros and keep-outs
     - every memory flush with an edge, in R0 or MY, and no cell in a halo.
       Two memories side by side either abut or leave a channel of at
       least 18 um, or 15.47 um between two map banks.
   * - pins, new
     - no signal pin where a memory and its 2 um halo meet the pin's edge
   * - pins, new
     - ``pix_in_valid``, ``pix_in_eol`` and ``pix_in_sof``, in that order,
       the next three pins north of the top ``pix_in_data`` pin on the
       west edge, all within 2 um of it
   * - pins, layers, chains
     - as in release 3.1: every pin on its interface's edge and on M1 to
       M7, signals routed on M1 to M7, nine scan chains

On release 4.0's placement (run 049) the check passes and reports the start
11.9 points over 53%, a miss that ``signoff/pending`` lists by design.
The two pin items have planted faults of their own:
``tests/faults/move_pin_over_memory.py`` (``floorplan_pin_over_memory``)
moves ``map_data[0]`` along the north edge to a track about 3 um east of
``u_map.u_map_eo``'s west side, and ``tests/faults/move_pixel_control.py``
(``floorplan_pixel_control_apart``) moves ``pix_in_sof`` 20.16 um north,
which keeps the order and breaks the 2 um reach (section Planted faults).

Generators
~~~~~~~~~~

The pins, the feed points and the spare places are derived by committed
scripts, and each fails on its own output rather than writing a file that
breaks its rule:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Fails when
   * - ``flow/pin_places.py`` (``flow/pins.tcl``)
     - a pin stands within 2 um of where a memory meets the north edge, a
       pin stands on the supply at its edge, an edge loses release 3.1's
       order or two pins share a track, the pins of a stretch do not fit
       beside the supply, the pixel-in controls do not follow
       ``pix_in_data`` in the reference, or the pins written are not as
       many as the reference holds
   * - ``flow/feed_points.tcl`` (``flow/power_sources.toml``)
     - a rail has no bump in one of the four quarters of the block, no
       shift of the pattern puts three straps of each rail under every
       pad, or a rail has no M9 strap under any bump
   * - ``scripts/spare_grid.py`` (``flow/spare_places.txt``)
     - a free point of the core lies over 14 um from the nearest group's
       middle, the placement has other than nine memories, or a clock
       domain has no flops
   * - ``scripts/pin_table.py`` (``doc/pins.rst``)
     - a pin lies more than 0.5 um off every edge of the die or within
       0.5 um of two, the DEF holds other than 306 signal pins, or a pin
       has other than one shape and one placement

Spare check
~~~~~~~~~~~

``make spare-check`` judges release 4.0's spares by the seven items of
release 3.1 (section Release 3.1, Spare check), against the committed
places and domains of ``flow/spare_places.txt``, now 60 groups on the grid
of the outline. On the final layout (run 049) the check passes: the 60
groups stand at their committed places, every flop lies within 0.92 um of
its group, and every function cell lies within 15.20 um of each spare gate
kind and within 13.28 um of a spare flop, against the bound of 17 um. The
60 spare flops sit on 26 ungated leaves.

Memory arrival check
~~~~~~~~~~~~~~~~~~~~

The memory arrival check applies release 3.1's rules (section Release 3.1,
Memory arrival check) to release 4.0's final netlist on the parasitics of
the whole sign-off run 050. On the flow's extraction the memories lead
their earliest driving register at FF by 5.8 to 15.2 ps and their drivers'
mean at SS by 20.1 to 29.7 ps, and their input hold before repair reads
down to -21.9 ps (run 049). On the sign-off's parasitics every memory
arrives 6.6 to 17.6 ps ahead of its earliest driver at FF and 20.4 to
30.3 ps ahead of its drivers' mean at SS, with at most 27.6 ps of slew and
32.8 to 46.3 ps of hold at its inputs at FF after repair, and the check
ends with ``MEMORY ARRIVAL PASS`` (run 050).

Release 4.1
-----------

Release 4.1 runs the locked bench of release 4.1, which is release 4.0's
with two more checks (section Readings of the documents): ``map_ready``
is 0 in the cycle before the first edge in core reset, and no AXI channel
is ready into the first edge in AXI reset. Its run ``resets`` failed on
release 4.0's RTL at three core resets and two AXI resets, and the run
``axi`` passed there (run 052). On release 4.1 the sign-off's ``bench``
and ``gatesim`` checks passed all twelve runs on the RTL, on the
synthesized netlist and on the final netlist, ``coverage`` gave 100% of
lines and branches, and ``mutants`` caught 29 of 30 (19 of 20 in control
logic), with the survivors 10 and 99 listed below (run 053). Every other
check of release 4.0 ran on release 4.1 unchanged and passed (run 053).
The four-state reset check's planted fault, an unreset ready register,
still fails that check.

What is not covered
-------------------

* No committed test offers the other half of a write that an AXI reset
  dropped after only AW or only W was taken. The interface states that the
  block pairs it with the next write, from a reading of the RTL and a
  simulation made outside the project for the review of release 4.1
  (design review, finding V1). The locked bench drops every valid when
  ``axi_rst_n`` falls.
* No run record shows the failure checks of ``flow/pin_places.py``,
  ``flow/feed_points.tcl``, ``scripts/spare_grid.py`` and
  ``scripts/pin_table.py`` failing on a bad input. Run 048 ran the
  generators on good inputs only.
* The floorplan check's routed bound (70.3%) runs only with ``--routed``,
  which no ``make`` target passes. It was set 0.6 points above run 049's
  routed layout, which fills 69.7% with its spares, and no run record holds
  the check with ``--routed`` at that bound.
* Two mutants of the map word reuse logic survived the locked bench in runs
  037, 040 and 053: 10, ``read_s2`` stuck at 0 as the condition that sets
  ``word_held``, and the table access condition that clears it inverted,
  numbered 101 in runs 037 to 050 and 99 in run 053, whose RTL changed
  elsewhere. Both only make the map banks read more often, so no output
  changes. The mutants check passed with them. The memory clock check
  fails on each, and both stand as planted faults (section Memory clock
  check).
* The map word reuse bench and the memory clock check run on the final
  netlist without cell delays, and the sign-off plants the memory clock
  check's faults in the RTL only.
* The memory arrival check's planted fault is timed on the hand-off
  parasitics, so the sign-off's ``faults`` check shows that the rules
  catch a late memory, not that the check reads the sign-off run's own
  files. Run 045 did not plant it. Release 3.1's arrival figures come from
  the flow's extraction, and no run record gives the check on run 045's
  sign-off parasitics.

* Release 1.0's bench does not check the idle pixel outputs, so a fault
  that shows only there is not caught on release 1.0. A clock gate that
  never closes is caught by the clock gating check.
* The present bench fails on release 1.0's netlists by design, so those are
  run only with release 1.0's own bench, from its commit.
* A STATUS clear is placed against MAP_LENGTH only for beats in vertical
  blanking, where the interface description gives the event's cycle. A beat
  transferred at the edge after a capture is not tested against a clear.
* TABLE_BLANK is raised by AXI accesses, whose phase against ``clk`` is
  fixed, so it is seen in one phase only.
* A beat cannot be held in the buffer across a sof pixel's read under the
  interface's rules, so that case of the release 2.2 plan is shown by an
  assertion and a directed attempt, not by making it happen. After a sof
  read the count of written beats is 0, so an AXI reset in mid-frame shows
  only that the bit is kept; the count is shown kept by an AXI reset
  between a whole map and its frame.
* The equivalence checker left release 2.2's patched netlist against the
  patched RTL itself INCONCLUSIVE in four job variants (run 028); the
  proof goes through the incremental reference instead, and the ``rtl``
  check compares with the patched RTL. ``make release-2.2-proof`` proves
  the patched RTL EQUIVALENT to that reference (run 032), which, with the
  sign-off's ``equiv`` of the ECO netlist against it (run 030), closes
  release 2.2's chain from RTL to layout. The direct proof of the patched
  RTL against the ECO netlist stays INCONCLUSIVE on one point
  (``core_rdata[13]``) and is not needed.
* Scan shift mode, ``scan_in`` and ``scan_out`` are not exercised by this
  bench, because the chains exist only in the layout. The scan shift check
  (``make scan-shift``, runs 006 and 021) shifts a pattern through every
  chain of the final netlist. The frame counter is not run past 2\ :sup:`16`
  frames.
* Frames larger than 256 x 130 are streamed only as their first lines. Rows
  of map corners beyond 3 are checked only through the bank read-back of
  the ``bigmap`` and ``widemap`` maps.
