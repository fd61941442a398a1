Margay-PQE interface
====================

This is what the block shows at its ports and registers. The function of
the datapath is defined in the Margay-PQE specification. It describes
release 3.0. Releases 1.1, 2.0 and 2.1 behave alike at every port and
register in every cycle, and differ in their clock periods alone; release
2.2 adds STATUS bit 13, MAP_STALE, which they lack, and is otherwise
release 2.1. Release 3.0 behaves as release 2.2 at every port and register
in every cycle, and clocks its memories only for the accesses that the
section Memory clocks gives. Release 1.0 differs from release 1.1 only in
leaving ``pix_out_data``, ``pix_out_sof`` and ``pix_out_eol`` unspecified
while ``pix_out_valid`` is 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 ps (941 ps in releases 1.0 and 1.1)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - control clock, 1,600 ps (1,882 ps in releases 1.0 and 1.1),
       divided from ``clk`` by 2 outside the block, rising edges aligned
       with every other rising edge of ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - control reset, active low
   * - ``pix_in_valid``
     - in
     - 1
     - ``clk``
     - a pixel is present
   * - ``pix_in_sof``
     - in
     - 1
     - ``clk``
     - first pixel of a frame, qualified by valid
   * - ``pix_in_eol``
     - in
     - 1
     - ``clk``
     - last pixel of a line, qualified by valid
   * - ``pix_in_data``
     - in
     - 60
     - ``clk``
     - R in 59:40, G in 39:20, B in 19:0, unsigned
   * - ``pix_out_valid``
     - out
     - 1
     - ``clk``
     - a code triplet is present
   * - ``pix_out_sof``, ``pix_out_eol``
     - out
     - 1 each
     - ``clk``
     - the input flags, delayed with the pixel, and 0 with no pixel
   * - ``pix_out_data``
     - out
     - 36
     - ``clk``
     - R code in 35:24, G in 23:12, B in 11:0, and 0 with no pixel
   * - ``map_valid``
     - in
     - 1
     - ``clk``
     - a map beat is present
   * - ``map_ready``
     - out
     - 1
     - ``clk``
     - the block accepts a beat
   * - ``map_last``
     - in
     - 1
     - ``clk``
     - last beat of a map
   * - ``map_data``
     - in
     - 64
     - ``clk``
     - four 16-bit entries, entry 0 in 15:0
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out, in
     -
     - ``axi_clk``
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out, in
     -
     - ``axi_clk``
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9 each
     - ``clk`` (0 to 7), ``axi_clk`` (8)
     - scan chains, used in shift mode only

Every input is captured in a register next to its pin, and every output
leaves from a register, so each port has one cycle of its clock to the
neighbouring block's register, less the budgets in the plan. The four
readys (``map_ready``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``) are the exception: each passes a gate after its register
that holds it at 0 while its domain's reset synchronizer output is high
(see Resets).

Pixel streams
-------------

A pixel is transferred in each ``clk`` cycle in which ``pix_in_valid`` is 1.
There is no back-pressure. The code triplet of each pixel leaves on
``pix_out_*`` exactly LATENCY cycles after the pixel was captured in the
pixel-in register, that is LATENCY + 1 cycles after it was at the pins, with
the same sof and eol. ``pix_out_valid`` is 0 in every other cycle, and
``pix_out_data``, ``pix_out_sof`` and ``pix_out_eol`` are then 0 as well.

The zeros come from the output registers, which clear at every edge that loads
no pixel, so an idle cycle starts and ends on the same edges as a valid one.
The rule holds from the first edge in reset on, which is the third rising edge
of ``clk`` after ``rst_n`` falls (see Resets). Before that edge the outputs
hold what earlier edges loaded: after power-up they are unknown, and in a
running block the two edges between the fall of ``rst_n`` and the first edge
in reset still move pixels, and zeros between them, as in normal operation. A
receiver that registers the bus in every cycle, as the compressor does, then
sees neither the bus nor its own registers toggle in blanking, and a
comparison at the top level can judge every output cycle.

Map stream
----------

A beat is transferred at a rising edge of ``clk`` at which ``map_valid`` and
``map_ready`` are both 1. ``map_ready`` comes from a register, so it follows
vertical blanking one cycle late. It rises in the cycle after vertical
blanking starts, and it falls at the edge after the one that captures a valid
pixel into the pixel-in register. A beat can therefore be transferred at that
later edge too. ``map_ready`` is also 0 while the two-entry beat buffer is
full, which does not happen in vertical blanking because a beat is written
in the cycle after it arrives. The source must keep ``map_valid``,
``map_last`` and ``map_data`` steady until the transfer, as AXI streams do.

Every beat transferred up to and including the edge at which ``map_ready``
falls for a valid pixel (a frame's first pixel or any other) is written
into the banks before that pixel reads them. A beat is never lost once transferred, except by a core reset.

Control registers
-----------------

AXI4-Lite on ``axi_clk``, 32-bit data, byte addresses of 16 bits, no
protection bits. Only aligned 32-bit accesses are supported: ``s_axi_wstrb``
is ignored and every write writes all four bytes. Addresses that are not in
the table read as 0 and ignore writes, with an OKAY response.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D50_5145
     - block identification
   * - 0x04
     - CONTROL
     - RW
     - 0x0000_0001
     - bit 0 ADAPT_EN
   * - 0x08
     - FRAME_WIDTH
     - RW
     - 3840
     - bits 12:0, pixels per line, 2 to 8191
   * - 0x0C
     - FRAME_HEIGHT
     - RW
     - 2160
     - bits 12:0, lines per frame, 1 to 8191
   * - 0x10
     - BAND_OFFSET
     - RW
     - 0
     - bits 15:0, Q5.11
   * - 0x14
     - BAND_SCALE
     - RW
     - 0x100
     - bits 11:0, Q4.8
   * - 0x18
     - MAP_GEOMETRY
     - RO
     - from the reset geometry
     - bits 6:0 cols, 14:8 rows, 20:16 beats per row, computed from
       FRAME_WIDTH and FRAME_HEIGHT
   * - 0x20
     - STATUS
     - RO, W1C
     - 0x0000_0001
     - bit 0 VBLANK (RO); sticky bits 8 MAP_CUT, 9 SHORT_FRAME,
       10 LONG_FRAME, 11 MAP_LENGTH, 12 TABLE_BLANK, 13 MAP_STALE (write 1
       to clear); release 2.1 and earlier read bit 13 as 0 and ignore a
       write to it
   * - 0x24
     - FRAME_COUNT
     - RO
     - 0
     - bits 15:0, sof pixels captured
   * - 0x28
     - TABLE_SELECT
     - RW
     - 0
     - bits 7:0 INDEX, bits 11:8 TABLE
   * - 0x2C
     - TABLE_DATA_LO
     - RW
     - 0
     - bits 31:0 of a table word
   * - 0x30
     - TABLE_DATA_HI
     - RW
     - 0
     - bits 63:32 of a table word

Bits outside the fields read as 0 and ignore writes. A write to a read-only
register (ID, MAP_GEOMETRY, FRAME_COUNT) is ignored with OKAY, also while the
core is in reset.

STATUS and FRAME_COUNT live in the core domain and are reached through the
core access path described below, like the tables. Every other register is
in the AXI domain. A register of the AXI domain answers at the first
``axi_clk`` edge after its handshake, once the response of every access
ahead of it has been taken (see Requests that meet).

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - TABLE
     - Memory
     - Words
     - Bits
     - AXI access
   * - 0
     - curve, even bands
     - 256
     - 64
     - read and write, in vertical blanking
   * - 1
     - curve, odd bands
     - 256
     - 64
     - read and write, in vertical blanking
   * - 2, 3, 4
     - PQ table for R, G, B
     - 32
     - 46
     - read and write, in vertical blanking
   * - 8, 9, 10, 11
     - map bank (row parity, column parity) = (0,0), (0,1), (1,0), (1,1)
     - 256
     - 32
     - read only, in vertical blanking

A table word is written in two steps. A write to TABLE_DATA_LO only loads
the low half of the staging register (response OKAY at once, as for every
register of the AXI domain). A write to TABLE_DATA_HI loads the high half and
writes the whole staging register into word INDEX of table TABLE. Bits above
the table's width are ignored.

A table word is read by reading TABLE_DATA_LO, which reads word INDEX of
table TABLE, returns bits 31:0 and keeps bits 63:32 in the read-back
register. A later read of TABLE_DATA_HI returns the read-back register and
has no other effect. Bits above the table's width read as 0.

INDEX increments by one (modulo 256) after each table write or read that
completes with OKAY, so a table is loaded by one TABLE_SELECT write and then
pairs of data writes.

A table write or read completes with SLVERR, changes no table word and
leaves INDEX unchanged when

- the core is not in vertical blanking (and TABLE_BLANK is set),
- TABLE is not in the list, INDEX is 32 or more for a PQ table, or the
  access is a write to a map bank,
- the core is in reset in any cycle from d to d + 1 for a table write, or to
  d + 3 for a table read (to g + 2 for a map bank read made in cycle g), with
  d the cycle in which the access is decided (see Cycles of vertical
  blanking).

TABLE_BLANK is set only for an access that the second rule does not refuse.
A STATUS or FRAME_COUNT access completes with SLVERR when the core is in
reset in cycle d.

SLVERR means that no table word changed, and OKAY that the word was
written (or read) exactly once. The response is decided by one flag in the
core that is set at the clock edge that writes the memory, so the two can
never disagree, whichever reset comes in between. Every read that completes
with SLVERR returns 0, and a refused table read also clears the read-back
register.

Core access path
~~~~~~~~~~~~~~~~

Table accesses, STATUS and FRAME_COUNT are reached through a level
handshake from the AXI domain into the core: the AXI side holds a request
with its command until the core raises a done level with the result, and the
core lowers done after the request falls. Every signal from the core to the
AXI domain is a level that stays steady for at least two ``clk`` cycles, so
nothing depends on which ``clk`` edge an ``axi_clk`` edge coincides with.

A core access takes at most 8 ``axi_clk`` cycles from the handshake of the
AXI address (and data) to the response, except a map bank read, which first
waits one ``clk`` cycle for each edge from d + 1 that takes a beat, up to the
first edge that takes none. A table load of one word (two writes) takes at
most 12 with a bus that answers at once. A full load of 608 words therefore
takes at most 7,296 ``axi_clk`` cycles, or 14,592 ``clk`` cycles, within the
minimum vertical blanking.

A map bank read waits until the beat buffer is empty, because beats come
first. A read decided in cycle d is made in the first cycle from d + 1 in
which the buffer is empty, that is after the first edge from d + 1 that
takes no beat. It returns every beat transferred before that cycle and none
transferred later. If vertical blanking ends while it waits, the read
completes with SLVERR.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write and a read arrive in the same ``axi_clk`` cycle
     - the write is done first, then the read, so a read of the same
       register returns the new value
   * - a second request while a core access is pending
     - not accepted until the first response has been taken (one access at a
       time), so the staging register cannot change under a pending write
   * - a map bank: pixel read, buffered beat and AXI read in one cycle
     - the pixel reads, the beat waits, the AXI read waits
   * - a map bank: a beat in the buffer when a map bank read is due
     - the beat is written first, and the read returns the new word
   * - curve or PQ table: pixel read and AXI access
     - cannot meet, because AXI accesses them only in vertical blanking
   * - STATUS write (W1C) in the same cycle as an event that sets a bit
     - the bit stays set
   * - a sof in each cycle around a map beat
     - every beat transferred up to the sof cycle is written first
   * - CONTROL, geometry or band registers written during a frame
     - take effect at the next sof

Cycles of vertical blanking
---------------------------

The core's timing is fixed, so the start and the end of vertical blanking
can be given to the cycle. Count the rising ``clk`` edges from edge 0, the
edge that captures the last valid pixel into the pixel-in register, and call
the cycle that follows edge k cycle k. The last valid pixel is either the eol
pixel of the configured last line or any valid pixel captured after it
(a pixel beyond the configured last line). Both give the same counts.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle or edge
   * - STATUS.VBLANK, as the core samples it, rises
     - cycle 25
   * - ``map_ready`` rises
     - cycle 26, so the first beat can be transferred at edge 27
   * - a curve or PQ access is served (OKAY)
     - decided in cycle 25 or later
   * - a curve or PQ access is refused (SLVERR, TABLE_BLANK set)
     - decided in cycle 24 or earlier

A core access (a table access, a STATUS read or write, a FRAME_COUNT read)
is decided in the cycle that follows the second ``clk`` edge after its AXI
handshake, when no earlier response is waiting. A STATUS read returns the
VBLANK of its decision cycle and the sticky bits of the events up to the
cycle before it. A FRAME_COUNT read decided in cycle d returns the count of
sof pixels captured up to edge d - 1. The handshake of a write is
the later of its AW and W handshakes, and that of a read is its AR
handshake. A TABLE_DATA_HI write whose handshake is at edge 23 or later is
therefore written, and one whose handshake is at edge 22 or earlier is
refused. Because ``axi_clk`` rises at every other ``clk`` edge, which of
these edges an AXI handshake can use depends on the phase of the last
capture. A table write decided in cycle d changes its word at edge d + 3,
and a table read decided in cycle d returns the word held at that edge.

Vertical blanking ends in the cycle that follows the edge c which captures
a valid pixel. STATUS.VBLANK is 0 from cycle c, ``map_ready`` is 0 from
cycle c + 1, and a beat can still be transferred at edge c + 1. A curve or
PQ access decided in cycle c - 1 or later is refused, and one decided in
cycle c - 2 or earlier is completed (OKAY) with its word written at edge
c + 1 at the latest, before that pixel reads any table.

A STATUS write decided in cycle d clears the bits that it names at edge
d + 1. An event in cycle d sets its bit at that same edge, so the bit stays
set, and an event in cycle d - 1 or earlier is cleared. SHORT_FRAME and
LONG_FRAME are events of the cycle c that follows the capture of the sof or
extra pixel, MAP_CUT of cycle c + 1, and TABLE_BLANK of the cycle in which
the access is refused. MAP_LENGTH is an event of cycle t + 1 for a beat
transferred at edge t in vertical blanking that ends its map early
(``map_last`` before the map's last beat) or comes after the map's last
beat. MAP_STALE is an event of cycle c + 2, the cycle in which the sof
pixel captured at edge c reads the map banks, as the next section gives.

Frames without a new map
------------------------

MAP_STALE (STATUS bit 13, release 2.2) tells firmware that a frame was
adapted without a new map: with the previous frame's map, or after a core
reset with whatever the map banks hold.

A map beat is *written* when it leaves the beat buffer for the banks. A
beat transferred at edge t is written in cycle t, unless a pixel reads the
banks in that cycle, in which case it waits for the first cycle without a
pixel read. In vertical blanking no pixel reads the banks, so every beat is
written in the cycle after its transfer, and so is a beat transferred at
edge c + 1 (the sof pixel captured at edge c reads the banks in cycle
c + 2). A beat that comes after its map's last beat (MAP_LENGTH) is not
written and does not count.

The event of MAP_STALE is the map read of a sof pixel, in cycle c + 2, when
no beat has been written since the map read of the previous sof pixel, or
since the core reset ended if no sof pixel has read the banks since then.
A beat is never written in a cycle with a pixel read, so each written beat
counts for exactly one frame: the first whose sof pixel reads the banks
after it. A beat transferred at edge c + 1 therefore counts for the frame
whose sof is captured at edge c and not for the next one.

- The rule looks only at beats written, not at whether the map was whole:
  a map cut by a sof (MAP_CUT) or of the wrong length (MAP_LENGTH) that
  wrote at least one beat does not set MAP_STALE.
- A core reset clears MAP_STALE and counts as no map: the first frame after
  it sets MAP_STALE unless a beat is written after the reset ends, even if
  the banks still hold a whole map written before the reset, because the
  core cannot tell a whole map from one that the reset cut. An AXI reset
  alone changes neither the bit nor the count of written beats.
- A valid pixel without sof reads the banks too, but is no event and does
  not end the count; only sof pixels do.
- ``CONTROL.ADAPT_EN`` does not affect the bit.
- As for the other sticky bits, a STATUS write decided in cycle d that
  names bit 13 clears it at edge d + 1 unless the event is in cycle d, and
  a STATUS read decided in cycle d returns the bit with the events up to
  cycle d - 1.

Release 2.1 and earlier have no MAP_STALE: STATUS bit 13 reads 0 in them.

Memory clocks
-------------

In release 3.0 each of the nine memories is clocked through a clock gate of
its own, which passes an edge of ``clk`` only when the memory's chip enable
is set for that edge, and every edge while ``scan_en`` is 1. The cycles of
this document count the edges of ``clk``, never those of a memory's clock.
A pixel *reads the map banks* in its map read stage, cycle c + 2 for a
pixel captured at edge c, whether or not that stage clocks a bank. Beats
and table accesses wait for a cycle without a pixel in that stage, as in
release 2.2.

A curve bank or a PQ table is clocked for every pixel in its read stage and
for every table access to it. A map bank is clocked for every beat written
into it and every table access to it, and in a pixel's map read stage only
when the bank's word is needed anew. That is the case when:

- the pixel's word address in the bank differs from that of the bank's
  last access;
- the bank has been written by a beat or accessed by the table port since
  its last pixel read;
- no pixel has read the bank since the core reset;
- the bank's last pixel read was the map read stage of an eol pixel.

Otherwise the bank's output still holds the pixel's word, which the
interpolator uses. Every line therefore reads each bank at its first pixel
and again only where the bank's word changes within the line: for the
banks of even map columns (row and column parity 0,0 and 1,0) at tile 3
(pixel 384) and every four tiles after, for those of odd map columns at
tile 4 (pixel 512) and every four tiles after. A new tile row begins with a new line, which reads anew
anyway. On the workload, whose lines are 160 pixels wide, a map bank is
clocked about once a line.

In vertical blanking, once the last pixel has passed the PQ tables' read
stage, no memory is clocked except by a beat or a table access.

Resets
------

Each reset is synchronized, asserted and released, at its own clock. The
synchronizer's output rises at the second rising edge of the domain's clock
after the reset input falls and falls at the second rising edge after it
rises. The domain is *in reset* while that output is high: its flip-flops are
cleared at every edge that samples it, the first being the third edge after
the input falls, and its inputs are ignored at those edges. The first edge of
normal operation is the third after the input rises. The minimum lengths are
in the specification.

Every ready of the domain is 0 from the cycle before the first edge in
reset, in which the synchronizer output is already high, up to the first
edge of normal operation, so no beat or request is taken at an edge in
reset. A map beat that the source offers then waits, and it is taken after
the reset. A write or read response that is valid in the cycle before the
first edge in reset can still be taken at that edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pixel ports
     - Map port
     - AXI port
   * - ``rst_n`` alone
     - pixels at the input in reset are dropped; ``pix_out_valid``,
       ``pix_out_sof``, ``pix_out_eol`` and ``pix_out_data`` are 0 from the
       first edge in reset until the first captured pixel comes out
     - ``map_ready`` is 0 from the cycle before the first edge in reset;
       beats accepted and not yet written are discarded; the next beat
       starts a new map
     - stays live; table, STATUS and FRAME_COUNT accesses complete with
       SLVERR, other registers as usual
   * - ``axi_rst_n`` alone
     - stay live
     - stays live
     - no channel is ready from the cycle before the first edge in reset;
       a transaction in progress is dropped without a
       response, also a write of which only AW or only W was taken, and
       the master must then not offer its other half after the reset,
       because the block would pair it with the next write; registers
       return to their reset values, which the core takes at the next sof;
       a table write that the core had already taken is either made whole
       or not at all
   * - both
     - as ``rst_n`` alone
     - as ``rst_n`` alone
     - as ``axi_rst_n`` alone

The first access after a reset ends, in the first cycle of its clock, is
served normally.
