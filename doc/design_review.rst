Design review record
====================

The plan was reviewed against the requirements before any design work, by
readers who had no part in it and worked concrete cases through it. A second
reading of the plan added the cases S1 to S5. Each finding below was fixed in
the specification or the plan, and each names the bench run or flow run that
covers it. The bench runs are described in the verification plan
(``verification.rst``).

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
     - bench ``blanking``: lines followed by 1, 2 and 40 idle cycles, long
       vertical blanking, output count and latency of every pixel
   * - R2
     - Valid bits behind closed gates get no reset edge, so pixels leave with
       no input after reset or scan.
     - critical
     - Valid bits ungated and reset; the synchronized reset is ORed into every
       gate enable; minimum reset lengths specified.
     - bench ``reset`` from a random start state; four-state run of the
       control outputs after reset
   * - R3
     - The kit's memory models OR a write into the word, so a second map
       reads as the OR of both.
     - high
     - Own memory models with a plain write, used in every simulation.
     - bench ``twomaps`` and table rewrite with read-back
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
     - bench ``tables``: write in active video refused and unchanged, full
       load in one blanking, load cut by sof
   * - R7
     - Three users of the map banks collide (beat at sof, long frame, AXI
       read-back).
     - high
     - Two-entry beat buffer, fixed priority pixel, beat, AXI; pixel address
       register at stage 3; sticky MAP_CUT, SHORT_FRAME, LONG_FRAME.
     - bench ``mapstream``: sof in each cycle around a beat, frames one line
       longer and shorter, read-back during a load
   * - R8
     - Map and curve macros overlap in x and leave no room for the datapath.
     - high
     - Map banks at x 20 to 82 um, curve pair at 86 to 134 um, PQ tables
       east; channels of 14 um or more.
     - flow run of the first placement (picture, congestion map, density)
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
     - bench ``status``: events in both phases of the clock ratio
   * - S1
     - Curve and PQ tables open while the last pixels of a frame still read
       them, so a retried PQ write corrupts a pixel or is lost.
     - high
     - Vertical blanking starts only when no valid pixel is left up to the
       last PQ read, and any valid pixel ends it.
     - bench ``tables``: write right after blanking starts, and in lines
       past the configured last one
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
