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
