Design review record
====================

The plan was reviewed against the requirements before any design work, by
readers who had no part in it and worked concrete cases through it. A second
reading of the plan added the cases S1 to S5, and a review of the changed
floorplan added F1 and F2. Each finding below was fixed in
the specification or the plan, and each names the bench run or flow run that
covers it. The bench runs are described in the Margay-PQE verification
plan, section Runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A gate shared by stages 8 to 19 and enabled by one valid bit reloads a
       stale pixel in blanking, so duplicate pixels leave and latency varies.
     - critical
     - Valid, sof and eol flip-flops are never gated. A group's gate is
       enabled by the OR of the valid bits that feed its stages.
     - bench ``smoke`` (lines followed by 1, 2 and 40 idle cycles, output
       count and latency of every pixel), ``extremes``, ``adapt_off``,
       ``twomaps``
   * - R2
     - Valid bits behind closed gates get no reset edge, so pixels leave with
       no input after reset or scan.
     - critical
     - Valid bits ungated and reset; the synchronized reset is ORed into every
       gate enable; minimum reset lengths specified.
     - bench ``resets`` from a random start state; gate-level runs from
       random and all-ones starts; the four-state reset check
   * - R3
     - The kit's memory models OR a write into the word, so a second map
       reads as the OR of both.
     - high
     - Own memory models with a plain write, used in every simulation.
     - bench ``twomaps`` (two maps, table rewrite and read-back) and
       ``bigmap``
   * - R4
     - Packed beats split a 31-corner row, so one beat needs two words of one
       bank.
     - high
     - Every corner row starts a new beat; beats per row from the geometry;
       MAP_LENGTH for a wrong count.
     - bench ``bigmap`` (31 x 35) and ``widemap`` (61 x 18) with read-back of
       every bank; short map sets MAP_LENGTH
   * - R5
     - Band 31 has no partner, so an odd bank address wraps to band 0.
     - high
     - Band clamped to 0 to 30 with a weight of 0 to 256 inclusive.
     - bench ``extremes``: La = 0, 0xFFFF and every band edge
   * - R6
     - Table writes in horizontal blanking tear a frame.
     - high
     - Curve and PQ tables open to AXI only in vertical blanking; SLVERR and
       TABLE_BLANK outside it.
     - bench ``blanking`` (write in active video refused and unchanged, load
       cut by sof) and ``smoke`` (full load in one blanking)
   * - R7
     - Three users of the map banks collide (beat at sof, long frame, AXI
       read-back).
     - high
     - Two-entry beat buffer, fixed priority pixel, beat, AXI; pixel address
       register at stage 3; sticky MAP_CUT, SHORT_FRAME, LONG_FRAME.
     - bench ``mapsync`` (sof in each cycle around a beat), ``blanking``
       (frames one line longer and shorter), ``bigmap`` (read-back during a
       load)
   * - R8
     - Map and curve macros overlap in x and leave no room for the datapath.
     - high
     - The first synthesis gave about 31,000 cells, so the 53% outline is only
       84 um tall, twice a macro's height, and banks on both edges would block
       the west-east band. All nine macros therefore stand on the north edge
       in data-flow order, facing pairs share 18 um pin channels, and the
       south half is left to the datapath. This change was reviewed again
       (F1 and F2).
     - flow run 001 (the macros of the first plan do not fit) and the first
       placement and route (picture, congestion, density)
   * - R9
     - The outline was sized before scan flops and taps.
     - medium
     - Core sized with scan flops, taps and macros at 53%.
     - floorplan check in CI (utilization with scan flops)
   * - R10
     - Static IR drop depends on the bump pitch.
     - medium
     - Bumps assumed 60 um apart, 16 um pads on the M9 straps; drop budget
       per grid level.
     - sign-off ``ir`` with the stated feed points
   * - R11
     - A core reset just before a table write's memory edge answers SLVERR
       although the word changed.
     - high
     - The response flag is set at the edge that writes the memory and is
       outside the core reset.
     - bench ``resets``: core reset in each cycle of a table write, read-back
   * - R12
     - A one-cycle core event is missed by the half-rate AXI clock.
     - low
     - Sticky bits in the core domain; every core-to-AXI signal is a level
       held for two cycles or more.
     - bench ``blanking`` and ``mapsync``: events in both phases of the clock
       ratio
   * - S1
     - Curve and PQ tables open while the last pixels of a frame still read
       them, so a retried PQ write corrupts a pixel or is lost.
     - high
     - Vertical blanking starts only when no valid pixel is left up to the
       last PQ read, and any valid pixel ends it.
     - bench ``blanking``: write right after blanking starts, and in lines
       past the configured last one; ``blankcycles``: a curve and each PQ
       write in every cycle from the last capture to 40 after it
   * - S2
     - Asynchronous reset assertion reaches synchronous logic at any time,
       so state bits in the live domain disagree.
     - high
     - Both assertion and release pass a two-stage synchronizer; every
       flip-flop uses the synchronized reset.
     - bench ``resets``: each reset alone in mid-traffic
   * - S3
     - A map for the next frame is stored with the shadow geometry of the
       current one.
     - high
     - The map writer copies the geometry at the first beat of each map.
     - bench ``twomaps`` with a geometry change written during a frame
   * - S4
     - No allowance for skew between the ``clk`` and ``axi_clk`` pins.
     - medium
     - An inter-clock skew allowance is added to the uncertainty in both
       directions and stated as an integration limit.
     - sign-off ``slack`` at every corner with the allowance in the SDC
   * - S5
     - A core reset returns SLVERR for a table write that took place.
     - high
     - Same fix as R11: flag and done outside the core reset, cleared when
       the request falls.
     - bench ``resets``: core reset in each cycle of a table write
   * - F1
     - The kit's memory views carry clock-pin power (about 2.9 mW a macro),
       and sign-off adds the stated memory power on top, so it counts about
       60 mW where the plan counted 33 mW, and VSS drops 7.2%.
     - high
     - The grid is made stronger for the measured power. The difference
       between the requirement's statement that the memory models carry no
       power and the kit's views is listed as an open item.
     - sign-off ``power`` and ``ir``
   * - F2
     - The smaller outline leaves VSS with two bump columns, so the east
       46 um (the PQ tables and the output logic) has no VSS feed.
     - medium
     - The bump pattern is placed so that each rail has three columns, and the
       integration notes state it.
     - sign-off ``ir`` with the stated feed points

Release 2.0 at 800 ps
---------------------

The speed-grade plan of release 2.0 was reviewed against the requirements
and the landed design by a reader with no part in it, who found G1 to G5.
The stage schedule of release 2.0 and its budgets at 800 ps (Margay-PQE
implementation plan, section Stage budget at 800 ps) then went to another
reader, who had only the requirements and the plan, and found V1 to V8.
No target was eased. The runs are described in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Paths from ``axi_clk`` to ``clk`` start at registers that software
       writes, so lookahead cannot help. Timed over one ``clk`` period with
       48 ps between the clocks, ``frame_width`` to ``reg_row_beats`` would
       go from +73 to -68 ps at 800 ps, ``core_req`` to ``core_rdata`` to
       -25 ps.
     - critical
     - Every endpoint is listed by clock pair at the first 800 ps placement.
       Synthesized against 800 ps, these paths are shallower and met with
       105 ps or more at placement (run 016) and 47 ps or more routed
       (run 021), so no exception was needed and no interface cycle moved.
     - run 016 (endpoints by clock pair), run 021 (routed table and
       sign-off ``slack``), the locked bench's ``axi``, ``mapsync`` and
       ``resets`` runs
   * - G2
     - The old budget of 690 ps of logic assumed 45 ps clock-to-output and
       10 ps setup. The scan flops as placed take 70 to 115 ps and 19 to
       35 ps, which leaves about 600 ps.
     - high
     - The budget is about 600 ps of logic a stage, and the flow repairs
       setup to 25 ps on its own extraction.
     - plan, section Stage budget at 800 ps; run 021 (placed and routed
       slack per unit)
   * - G3
     - The floorplan check demanded 53% plus or minus 1.5% starting
       utilization under a fixed outline.
     - high
     - The outline is fixed at 167.40 x 83.70 um and checked exactly.
       Utilization is reported against the 53% that set it and bounded by
       figures taken from the first 800 ps placement's congestion.
     - floorplan check in CI, with the planted fault ``floorplan_changed_outline``;
       run 016 (congestion map)
   * - G4
     - ``[frozen]`` pins leave out the supply pins, and pins placed after a
       first global placement move with a new netlist.
     - high
     - Every signal pin is placed from ``flow/pins.tcl``, which
       ``flow/pin_file.py`` generates from release 1.1's final DEF, and
       ``[frozen]`` keeps ports, pins, pin order, outline and the M9 layer.
     - sign-off ``frozen`` against release 1.1's final DEF (run 021)
   * - G5
     - The map interpolator has five long stages in a row, and retiming
       alone could not serve them at 800 ps.
     - high
     - At 800 ps synthesis builds each product and square as a compressor
       tree with a parallel-prefix adder, and every stage met at placement
       (run 016). Hand-written Booth and Dadda products with carry-save
       registers then went into the map interpolator (commit b5f8a44),
       which moved the carry-propagate adds of stages 6 and 8 into
       Kogge-Stone adders in stages 7 and 9 and gained 33 to 71 ps at
       placement on those stages (run 019). The same form in the gain
       stage gained nothing and was not taken.
     - run 016, run 019, run 021 (routed ``u_map`` at 17.0 ps), the
       arithmetic modules' own benches and proofs, equivalence of the
       placed netlist in CI, the locked bench
   * - V1
     - The stage slacks of the first placement were taken with ideal clocks,
       and ten stages were under the 25 ps aim, so skew and the sign-off
       extraction could make them fail.
     - critical
     - Synthesis builds against a late derate 5% above the layout's, and
       repair aims at 25 ps after the clock tree and at global routing.
       Routed and extracted with propagated clocks, the worst stage kept
       33.3 ps before and 15.2 ps after the Vt recovery (run 021).
     - run 021 (routed table per unit, sign-off ``slack``)
   * - V2
     - A stage launched by a loaded or RVT flop has about 561 ps of logic,
       not 600, and ``gain_s21`` drives three 20 x 20 products.
     - medium
     - The placed and routed repair sizes and buffers such launches, and the
       Vt recovery keeps every cell that it moves 30 ps inside the slack.
     - run 021 (``u_gain.scaled_s22`` routed at 16.5 ps)
   * - V3
     - The plan's clock and port tables still gave 941 and 1,882 ps, and
       the time left inside the block at those periods.
     - high
     - The tables give 800 and 1,600 ps and the time left at those periods.
     - sign-off ``sdc`` and ``slack`` in both modes
   * - V4
     - The plan still sized the outline from the netlist, which a 0.44%
       larger netlist would have grown.
     - high
     - Same fix as G3.
     - sign-off ``frozen`` (outline), floorplan check
   * - V5
     - Pins placed after the first global placement move with the netlist.
     - high
     - Same fix as G4.
     - sign-off ``frozen`` (pins, pin order)
   * - V6
     - A clock gate's clock pin comes before its registers' clock pins, so
       its enable loses that time after the clock tree.
     - high
     - Each enable is the OR of the valid bits of its stages' inputs, one
       register level from the gate. Routed with propagated clocks the
       four enables kept 114 ps or more (run 021), so no lookahead was
       needed and no cycle moved.
     - run 021 (routed table), clock gating check on the RTL and the final
       netlist
   * - V7
     - The plan's power grid figures were still at 1.0625 GHz.
     - medium
     - The plan gives the power and drop at 1.25 GHz with the memories at
       3.53, 2.36 and 1.18 mW.
     - sign-off ``power`` and ``ir`` (run 021)
   * - V8
     - The plan said that clocking the memories late helps their input
       hold. A late capture clock makes hold worse.
     - low
     - The plan's text is corrected. Hold repair buffers the memory inputs,
       and their setup is timed after it.
     - sign-off ``slack`` (hold at FF, setup at SS on the memory pins)

Release 2.1 spare cells
-----------------------

The plan of release 2.1's spare cells was reviewed against the requirements
and release 2.0's layout, flow scripts and the kit's Liberty, by a reader
with no part in it, across ordinary use of the spares, their limits and the
budgets. The findings SP1 to SP5 were fixed in the plan (Margay-PQE
implementation plan, section Spare cells) before the stage was written. No
target was eased. The runs are described in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - A spare flop with its clock tied low is an unclocked register, which
       the flow's ``check_setup`` and the sign-off's constraint check fail.
       Before the scan stitch it stops the stitch, made dont_touch before
       the tree it stops the tree builder, and a spare on a ``clk`` leaf
       next to the AXI logic cannot replace an ``axi_clk`` register.
     - major
     - Each spare flop hangs on an ungated leaf of its own group's clock,
       beside one of the leaf's registers, with SE, SI and D tied low, out
       of the chains. The spares are added after the tree and the routing,
       and made dont_touch once connected. A leaf takes only as many spare
       flops as keep the block's clock skew and port skew.
     - sign-off ``constrained`` and ``crossings`` (run 024); spare check
       item 5 (each flop's leaf walked to its clock port with no gate on the
       way); scan shift, which counts the 84 spare flops apart and fails on
       one whose SE is on ``scan_en``; clock gating check, which fails on a
       spare flop behind a gate (run 023)
   * - SP2
     - Spares inserted before detailed placement redo placement, the tree,
       the hold buffers, routing and the Vt recovery, so the mean clock
       arrival that the top balances against moves, and release 2.0's thin
       margins reopen.
     - major
     - A stage on release 2.0's routed database adds the spares, with every
       placed cell locked while they are legalized, and routes only what
       changed. ``[frozen]`` keeps placement and the clock tree with the
       spare flops under ``except``.
     - sign-off ``frozen`` against release 2.0's final DEF (no cell moved or
       removed, clock tree unchanged but for the spare flops) and
       ``clocks`` (mean arrival within 0.4 ps, clock skew and port skew
       within release 2.0's, run 024); clock figures before and after on
       the flow's extraction (run 023)
   * - SP3
     - At a 20 um pitch a path's detour to a spare costs far more than the
       47 ps that the tightest register writes have.
     - major
     - The reach of each kind is timed with the kit's SS tables
       (``scripts/spare_reach.tcl``). It shows that no pitch meets 47 ps
       for every kind: the two-stage RVT cells exceed it with no wire. The
       groups keep a pitch of 12 um, the check holds every function cell
       within 17 um of a spare gate, and the plan gives the slack that each
       kind needs there. This finding stays open against its own rule.
     - plan, section Spare cells (table of added delay); spare check item 7
       on the final DEF (run 023)
   * - SP4
     - The kit's RVT XOR2 has an arc in its FF view that its SS view lacks,
       and a spare's cell cannot be swapped later without changing the base
       layers.
     - minor
     - The XOR2 spares are LVT, the others RVT.
     - spare check items 1 and 3 (each spare's planned cell); timing of the
       spare kinds in the integration notes
   * - SP5
     - The plan's count of groups, cells and area did not add up.
     - minor
     - The figures are restated from the final DEF: 84 groups, 1,092 spare
       gates and flops and 168 tie cells, 137.2 um2.
     - spare check figures (run 023)

Release 2.2 metal-only fix
--------------------------

The plan of release 2.2, STATUS bit 13 made from release 2.1's spare cells
by metal and vias alone, was reviewed against the requirements and the
landed design by a reader with no part in it, working cases through the
interface's cycle rules, the RTL, the spare records and the sign-off's
frozen rules. The findings ME1 to ME5 were fixed in the plan (Margay-PQE
implementation plan, section Metal-only fix) before the patch was made. No
target was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ME1
     - Spares chosen from the spare kinds' delays alone, with no wire: an
       INVx2 16 um away costs 68.5 ps at SS and a NAND2 78.2 ps, more than
       the slack of the read paths into ``core_rdata[13]``.
     - major
     - Each spare is chosen by a timed trial with its real driver, detour
       and load at SS and FF; the read bit joins the read register's data
       input that needs no load enable and taps the existing STATUS answer
       decode; the patch list records each path's slack.
     - ``eco/patch_timing.txt`` from the ECO stage's trial (run 028: no
       changed net below 57 ps of setup at SS or 21 ps of hold at FF, the
       read path into ``core_rdata[13]`` at 122.7 ps); sign-off ``slack`` at
       SS and FF on the ECO layout (run 030)
   * - ME2
     - An event that must see a beat at edge c + 1 reads ``map_valid``
       itself: a long path from a port and a later arrival at that port's
       view; a registered term instead counts that beat for the wrong frame.
     - major
     - The event is the sof pixel's map read in cycle c + 2, and the flag
       counts beats written into the banks, which never share a cycle with
       a pixel read; all from registers, no path from a map pin.
     - bench ``blankcycles`` (beat at edge c + 1, a beat at the last edge
       that ``map_ready`` allows) and the bench's check that no beat ever
       waits for a pixel read; the timing views against release 2.1's
       (run 030)
   * - ME3
     - One beat at edge c + 1 and none in the next blanking: "since the
       previous sof" counts the beat for two frames, and a model and RTL
       written from the two sentences disagree.
     - medium
     - Each written beat counts for exactly one frame, the first whose sof
       pixel reads the banks after it.
     - bench ``blankcycles``, the c + 1 case (first frame 0, next 1), and
       the model's tests; a copy of the RTL that counts that beat for the
       next frame fails ``blankcycles`` and ``mapsync``
   * - ME4
     - A whole map, then a minimum core reset before the sof: the cleared
       flag sets MAP_STALE though the banks hold the new map.
     - minor
     - Kept and stated in the interface: a core reset counts as no map.
     - bench ``resets`` (a whole map, a core reset, then a frame: 1)
   * - ME5
     - The two spare flops keep their spare names and drive only QN; if the
       equivalence check does not pair them with the RTL's registers,
       ``core_rdata[13]`` and the bit stay undecided.
     - minor
     - New nets are named after the RTL signals; the reference of the
       equivalence check holds the RTL's registers ``u_map.map_fresh`` and
       ``u_core_ctrl.sticky[5]`` as synthesized from the patched RTL, and
       the patched netlist is proved against it before its detailed route.
     - ``make eco-equivalence`` (EQUIVALENT, and NOT-EQUIVALENT with one
       input moved, run 028); sign-off ``equiv`` and ``rtl`` on the ECO
       layout (run 030)

The spare cell finding SP3 stays open as release 2.1 left it. Release 2.2
chose its spares by timed trials rather than by the reach rule, and the
tightest path through the patch kept 57 ps of setup at SS (run 028).

Release 3.0 power review
------------------------

The plan of release 3.0, memory clock gates and the reuse of a held map
word (Margay-PQE implementation plan, section Release 3.0), was reviewed
against the requirements and the landed design by a reader with no part in
it, working cases through the interface's cycle rules, the RTL, the clock
tree script, the kit's memory and clock gate views and the sign-off's rules
for benches and frozen checks. The findings PR1 to PR4 were fixed in the
plan. The rule for reading a map bank again and the power arithmetic
(3.36 mW a memory while its clock runs, about 13 mW from the map banks)
were worked through and not faulted. No target was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR1
     - The bench in the tree and in the lock masked STATUS with bits 12:8
       and never checked bit 13, because release 2.2's checks of MAP_STALE
       stood only in its bench patch. An RTL with the event tied to 0
       passed every bench that release 3.0 would run, and folding the patch
       into the tree would fail the lock check.
     - major
     - The lock holds release 2.2's bench, the bench with its patch
       applied. Folding release 2.2 into the sources, with the four-state
       reset bench and the planted faults of MAP_STALE, is the first change
       that lands.
     - the fold (run 033: lock, bench, coverage and mutants pass, the
       tree's bench equal to the locked one); the planted fault
       ``bench_map_stale_tied`` (``tests/faults/tie_map_stale.patch``), on
       which the bench must fail in sign-off ``faults``, caught (runs 037 and
       040)
   * - PR2
     - A 64 x 8 frame and a ninth line from the source with a gap after
       x = 20, in which blanking opens. A beat writes word 0 of the
       even-row banks, or the table port reads a map bank. Pixel x = 21 is
       not a line start and must use the new word. No case of the locked
       bench reaches this, a table access in mid-line is refused in a
       configured line, and an extra bench does not count for mutants, so
       a dropped condition for reading a bank again would go unseen.
     - major
     - A bench of its own holds the ninth line with a beat, a map bank read
       by the table port and a curve or PQ write in the gap, and a line
       wider than 512 pixels. Each condition has a planted fault that drops
       it. A project check beside the clock gating check counts each
       memory's clock pulses against the accesses that the model needs.
     - map word reuse bench on the RTL and the final netlist (``make
       reuse-bench``, ``make reuse-bench-netlist``), 13 cases, passed (runs
       037 and 040); its faults ``reuse_any_address``, ``reuse_after_beat``
       and ``reuse_unreset`` in sign-off ``faults``, all caught (runs 037
       and 040); the memory clock check (``make memory-clocks``,
       ``make memory-clocks-netlist``), passed on the RTL and the final
       netlist (runs 037 and 040), with the faults that change no output:
       the line end (``keep_map_word_across_lines``) caught in run 037, the
       table access (``reuse_after_table_read``) first planted in run 038,
       both caught in run 040
   * - PR3
     - A clock gate placed beside the macro's clock pin and driving it: the
       kit's smallest gate on the 25 fF pin gives about 200 ps of slew at
       TT against the sign-off's 60 ps clock slew limit, and puts the macro
       about 70 ps behind the registers that drive its address, enable and
       data pins at FF, where hold has +5.8 ps on about 470 pins with a
       50 ps hold check.
     - major
     - The gate is fed from the tree above the leaf, and a buffer sized for
       the pin stays between the gate and the macro, to keep the macro's
       clock near its registers'. Fed one net above the leaf net, the gate's
       delay still left the memories 40 to 47 ps behind their registers at
       SS (run 035), so the gate is fed two nets above it
       (``memory_gate_levels 2``, commit 403446c).
     - the clock tree (run 035: every memory clock pin within 44.9 ps of
       slew, the memories -11 to +1 ps from their registers' mean at SS
       and FF, against +6.5 to +37.6 ps in release 2.2); sign-off
       ``clocks`` and ``slack``, which passed with the worst hold at FF
       +7.6 ps over every endpoint, the memory input pins included (run
       040)
   * - PR4
     - The drop-in check names release 2.2's final DEF, which a clean
       checkout of release 3.0 no longer builds once the metal-only
       configuration leaves the tree, so the frozen check cannot run and
       fails.
     - medium
     - ``make`` rebuilds release 2.2's layout from its commit and checks
       its final DEF by SHA-256 before the frozen check
       (``RELEASE_2_2_CHECKED`` in the Makefile), as release 2.0 did with
       release 1.1's.
     - the rebuild of release 2.2 against its own lock (run 032: RELEASE
       2.2 PASS, final DEF 8a4e8b56); sign-off ``frozen`` against it, 5 of
       5 items passed (runs 037 and 040)

Two minor points were fixed as well. Every line starts at the first word of
its corner row, so the case of a word boundary is a crossing in mid-line,
which takes a line wider than 512 pixels. The leakage bound allows for every
cell that the change adds, not only the gates.

Release 3.1 clock review
------------------------

The plan of release 3.1, with the spares placed before the clock tree, the
memory gates fed anew and release 2.2's skew as goals (Margay-PQE
implementation plan, section Release 3.1), was reviewed against the
requirements and the landed design of release 3.0. Cases were worked
through the tree and spare scripts, the spare check, the run records of
releases 2.2 and 3.0 and the sign-off's definitions of its clock figures.
The findings CR1 to CR4 were fixed in the plan, and the table gives each
fix as it was built. The drop-in reference (release 3.0's final DEF,
rebuilt from its commit), the placed utilization with the spares in it,
the memory clock slew and the spares' Vt were worked through and not
faulted. No target was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR1
     - Spare flops made fixed and dont_touch before global placement: the
       scan stitch is refused on a dont_touch flop (or, without
       dont_touch, stitches the spares and loads their outputs, which the
       spare check fails), and the tree builder stops on a dont_touch flop
       because it must reconnect the clock pin.
     - major
     - The spare stage runs after global placement. Gates, ties and tie
       nets are fixed and dont_touch at once. Each flop is fixed beside its
       group, clocked from its domain's port net and free of dont_touch
       until the tree stage has made it a sink of an ungated leaf. The scan
       stitch leaves every ``spare_g*`` flop out by name.
     - the tree stage's log, with a line for every spare flop on its leaf
       and 84 spare flops on 35 ungated leaves (runs 044 and 045), where
       the stage stops on a spare flop anywhere else; the scan chain list
       (``build/flow/scan_chains.txt``) with no spare flop, 4,785 flops in
       9 chains (run 043); the spare check on the final layout (run 045)
   * - CR2
     - The tap trial without spares read 18.1 ps of spread at SS and
       8.9 ps of port skew at FF on the flow's extraction, which with the
       flow-to-sign-off offsets of releases 2.2 and 3.0 gives 15.7 to
       18.7 ps of clock skew and 9.1 to 11.5 ps of port skew, over both
       goals, while the plan quoted only the kinder SS figure and allowed
       no other tree change.
     - major
     - The memory gates are fed from a branch of their own at the root,
       which the tree builder builds, and the register tree is built with
       a skew bound of 15 ps, chosen from four attempts by their per-leaf
       arrivals (run 044). The goals stay at release 2.2's 13.95 and
       8.96 ps with the three-attempt rule, which was not needed.
     - sign-off ``clocks`` and ``goals``, ``clock_skew_ns`` 11.57 ps and
       ``port_skew_ns`` 5.77 ps against the configuration's goals (run
       045);
       the tree run record with the per-leaf arrivals of each attempt
       beside release 3.0's tree (run 044, ``cts_leaves.txt``)
   * - CR3
     - A window of plus or minus 10 ps around the drivers' mean at FF lets
       ``u_pq_r.u_table`` move from 2.2 ps early to 9.9 ps late, which
       takes 12 ps of hold off each of its input pins before repair,
       because hold is set by the earliest driver, several ps ahead of the
       mean.
     - medium
     - At FF no memory clock pin later than its earliest driving register,
       at SS at most 10 ps after the drivers' mean, and every memory clock
       pin within 60 ps of slew. The tree stage delays the memory branch
       only while every memory stays 5 ps ahead of its earliest driver at
       FF and reports the hold at the memory inputs before repair. The
       memory arrival check measures the rules on the final netlist with
       the sign-off run's parasitics.
     - the memory arrival check at SS, TT and FF on the final layout,
       every memory 11.4 ps or more ahead of its earliest driver at FF,
       which release 3.0's layout fails; its planted fault
       ``delay_memory_clock``, caught by the sign-off's faults check (run
       046);
       sign-off ``slack``, hold at FF +6.4 ps (run 045)
   * - CR4
     - The spare check demands each flop's clock pin on its listed net and
       each spare fixed at its listed place, so a list written at placement
       names the root ``clk`` and fails 84 times after the tree, a list
       written from the final layout checks the layout against itself, and
       the committed places gave no domain, which can no longer be chosen
       from a finished placement when the groups go in.
     - medium
     - Each group's domain is committed beside its place in
       ``flow/spare_places.txt``. The spare list is written when the groups
       are placed, and the tree stage fills in only the flops' leaf nets.
       Item 2 of the spare check holds each group's middle within 2.0 um
       of its committed place, its flop within 6.0 um and its domain to
       the committed one.
     - the spare check on the final layout with the committed places, group
       middles within 0.93 um and flops within 0.94 um, which release
       3.0's layout fails; its four planted faults (a removed group, a
       loaded output, a moved spare, a group moved off its place), all
       caught (run 045)

Release 3.1 replaces the fixes of SP1 and SP2: the spares go in before the
clock tree, and the spare flops are sinks of the tree rather than hung on
its leaves after routing. The memory branch of CR2 also replaces the feed
of PR3 two nets above the leaf. The spare cell finding SP3 stays open.

Release 4.0 area review
-----------------------

The plan of release 4.0, release 3.1 in an outline 15% smaller
(Margay-PQE implementation plan, section Release 4.0), was reviewed
against the requirements and the landed design of release 3.1 by a reader
with no part in it. Cases were worked through the outline, the memory row,
the kit's memory views, the floorplan, pin and feed point scripts and the
placement record of release 3.1. The findings AR1 to AR5 were fixed in the
plan, and the table gives each fix as it was built. The outline (285 rows,
11,842.6 um2, the largest 2:1 outline on whole rows under the goal), the
memory row's length at release 3.1's rules (158.96 um), the pins on each
edge (183 north, 21 south, 63 west and 39 east), the memories' y on the M4
pitch, the curve channel's tracks for its 278 pins, a spare grid within
the 17 um reach and the independence of the clock, port, latency, power
and leakage goals from the outline were worked through and not faulted.
No target was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR1
     - The feed point generator placed its bumps from fixed origins (VDD
       at x = 8.7 + 60 i, VSS at 38.7 + 60 i), which centre the pattern
       only on a 167.40 um die. On 153.90 um the third VSS column (x
       158.7 um) falls off the block and leaves the east 55.2 um, with the
       PQ tables, without a VSS bump. That is the pattern of run 008, which
       measured 6.38% on VSS at the PQ tables.
     - major
     - ``flow/feed_points.tcl`` derives the pattern from the outline.
       Columns stand 30 um apart with the rails in turn and rows 60 um
       apart, each starting with the other rail, as many as the outline
       holds, centred and then moved east by the least step that puts
       three straps of the bump's rail under every pad. The generator
       fails unless each rail has a bump in every quarter. Static IR drop
       is estimated in every floorplan trial (``make ir-trial``).
     - the IR estimate of each trial (run 048: 2.57% on VDD and 1.35% on
       VSS in trials A, B and C, 2.86% on VDD for the centred pattern
       before the shift, release 3.1's placement 2.16% and 1.66% on the
       same estimate); sign-off ``ir`` on release 4.0, 2.50% (17.5 mV) on
       VDD at the PQ tables and 1.04% (7.27 mV) on VSS (run 050)
   * - AR2
     - The plan offered to move the PQ tables to the north end of the east
       edge. Their pins would then face west into a channel of their own
       (14 um of rows and two halos), so the memory row grows to 160.96 um
       instead of shrinking, and the stack (y 42.9 to 76.9 um) covers the
       M4 pins ``pix_out_data[23:12]``, ``pix_out_valid``, ``pix_out_sof``
       and ``pix_out_eol``, which a proportional spread puts at y 51.9 to
       61.4 um.
     - major
     - The option is dropped. The PQ tables stay stacked against the odd
       curve bank's back with their pins east, and the 5.06 um come from
       the two map channels (18 to 15.47 um each), which serve about 150
       pins each, about 9.2 um of M5 tracks. The curve channel keeps
       18 um.
     - the global route of the trials beside release 3.1's placement (run
       048: no overflow, 28 tiles over 60% in the chosen floorplan against
       release 3.1's 20); the floorplan check's pin-side and macro items
       (channels, margins, orientation, halos), passed on the final layout
       (run 049)
   * - AR3
     - Release 3.1 has ``pix_in_valid``, ``pix_in_eol`` and ``pix_in_sof``
       at y 70.6 to 81.9 um, above the map banks' lower edge. A
       proportional spread puts them at y 64.9 to 75.3 um, where a map
       bank moved into the west margin would stand at the edge.
     - minor
     - No pin stands where a memory and its halo meet an edge. The three
       controls keep release 3.1's order as the next pins north of
       ``pix_in_data``, within 2 um of its top pin (``flow/pin_places.py``
       places them 4 tracks apart, all three within 0.58 um in run 048).
       The floorplan check holds both rules.
     - the floorplan check on the final layout (run 049) and its planted
       faults ``floorplan_pin_over_memory`` and
       ``floorplan_pixel_control_apart`` in sign-off ``faults``,
       both caught (run 050); sign-off ``frozen`` with ports and pin_order
       against release 3.1's final DEF (94ee1259), passed with 2 of 2 items
       (run 050)
   * - AR4
     - The plan's south band (34.95 um) left out the halos. With the
       memories at y 34.944 um and 2 um halos the band holds 122 rows
       (32.94 um) against release 3.1's 146. Free row area falls by a
       factor of about 1.28 and horizontal demand in the band rises by
       about 1.2, so the worst tiles were to be expected near 90%, not 85%,
       with roughly 80 to 150 tiles over 60% against release 3.1's 21.
     - minor
     - The band and the forecast are corrected. The curve channel stays at
       18 um, because its mouth was expected to be the hottest area, and
       each floorplan trial is judged by its global route before the tree
       is built.
     - the global route of each trial (run 048): no overflow, 32, 35 and
       28 tiles over 60% in trials A, B and C against release 3.1's 20,
       the busiest at 77, 84 and 86% against 72%, so the forecast was not
       reached
   * - AR5
     - The plan called the 53% starting utilization a result that release
       4.0 gives up. The netlist with scan flops, taps and memories
       (7,681.7 um2) starts near 65% of 11,842.6 um2, so the target is
       missed, and calling it a result relaxes it.
     - minor
     - The target stands. The floorplan check reports the starting
       utilization against 53%, and ``signoff/pending`` (a row of the
       project's own key) and the README list it as missed, with its
       figure and its cause, the smaller outline.
     - the floorplan check's output in run 048 (start 64.9%, +11.9 points
       against 53%); the row ``floorplan:start_utilization`` of
       ``signoff/pending``; the README's pending list

The spare cell finding SP3 stays open. Release 4.0's grid keeps every
function cell within 15.20 um of a spare gate of each kind (run 049),
inside the 17 um that release 2.1 set, and the reach on the tightest
control paths is still not met by any grid.

Release 4.1 reset and scan review
---------------------------------

The changes of release 4.1, a gate after each ready register and a shift
mode that leaves ``scan_en`` free (Margay-PQE implementation plan, sections
Clocks and Port budgets, and the interface description, section Resets),
were reviewed against the requirements by a reader with no part in them.
Cases were worked through both resets alone and together in each phase of
the 2:1 clock ratio, their release, a map beat held through a core reset,
the map writer's room count around the reset, the four-state power-up,
scan shift, the output budgets of the gated readys, the crossing rules and
the shift mode with ``scan_en`` free. The readys differed from release
4.0's only in cycles with a synchronizer output high, where they were 0,
and rose in the same cycle after a reset. The findings V1 and V2 were fixed
in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``axi_rst_n`` falls and the master is not reset with it. A write's
       AW is taken at the edge at which the synchronizer output rises, and
       its W is offered from the next cycle. ``s_axi_wready`` is 0 from
       then on, the first edge in reset drops the AW, and after the reset
       the W is taken alone and no response comes. The master's next AW
       then pairs with the old W, so BAND_SCALE receives the data meant
       for BAND_OFFSET with an OKAY. Release 4.0 took such a W at the
       first edge in reset and lost it, and paired a W offered later in
       the same way. The interface's sentence that a request waits and is
       taken after the reset was therefore not true of AXI.
     - major
     - The block cannot tell the other half of a dropped write from a new
       write, so the RTL stays. The interface's Resets table states that a
       write of which only AW or only W was taken is dropped and that the
       master must not offer its other half after the reset, the sentence
       on waiting requests speaks of map beats alone, and the integration
       notes, section Resets, give the master's duty.
     - reading of ``rtl/margay_axi.sv`` and a simulation of both orders
       made for the review outside the project; no committed test, since
       the locked bench drops every valid when ``axi_rst_n`` falls
       (verification plan, section What is not covered)
   * - V2
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` have no gate. A response
       that is valid in the cycle before the first edge in reset is taken
       at that edge if the master raises its ready, so "no transfer is
       made at an edge in reset" was not true. The response belongs to an
       access that was made, so nothing is lost.
     - minor
     - The interface states that no beat or request is taken at an edge in
       reset, and that a response valid in the cycle before can still be
       taken at that edge.
     - the locked bench's response checks, which accept such a handshake
       in its ``resets`` and ``axi`` runs (run 053)
