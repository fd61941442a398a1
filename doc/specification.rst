Margay-PQE specification
========================

Margay-PQE converts merged scene-linear RGB into 12-bit SMPTE ST 2084 (PQ)
codes, with a local tone adaptation that is driven by a downsampled map of
log2 adaptation luminance. It accepts one pixel per cycle of ``clk``
(1.25 GHz at the SS corner) and delivers one code triplet per cycle after
a fixed latency. The block ``margay_pqe`` is hardened as one flat ASAP7
macro. Two copies serve one camera processor, and each takes half of a
7680 x 4320 frame at 72 frames per second, so it must sustain at least
1,195 Mpix/s.

The function described here is that of releases 2.2 and 3.0. Release 2.2
adds the STATUS bit MAP_STALE to release 2.1, and release 3.0 keeps release
2.2's function and lowers its power by clocking each memory only when it is
accessed. Releases 2.0 and 2.1 have the same function without MAP_STALE. The
figures here are those of release 2.0, which releases 2.1 to 3.0 keep.
Releases 1.0 and 1.1 run at 1.0625 GHz for 995 Mpix/s, with the same
function, latency and ports, except that release 1.0 leaves the pixel
outputs unspecified while ``pix_out_valid`` is 0.

This document defines the function bit-exactly. The Python reference model
in ``model/`` implements it, and every rounding point below appears there
under the same name. The ports and registers are defined in the Margay-PQE
interface description, the floorplan and clocking in the Margay-PQE
implementation plan.

Data flow
---------

Each valid pixel passes these units in order. The adaptation interpolator
works beside the luminance unit, from the pixel's position alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - Input
     - Output
   * - Luminance
     - R, G, B (20 bits each)
     - Lp, log2 of the pixel luminance (Q5.11)
   * - Adaptation interpolator
     - pixel position, adaptation map
     - La, log2 adaptation luminance (Q5.11)
   * - Band select
     - La, BAND_OFFSET, BAND_SCALE
     - band b (0 to 30), weight w (0 to 256)
   * - Local curve
     - Lp, b, w, curve tables
     - G, log2 of the gain (signed, LSB 2^-16)
   * - Exp2
     - G
     - gain (Q4.16)
   * - Gain
     - R, G, B, gain
     - R', G', B' (20 bits each)
   * - PQ encoders
     - R', G', B', PQ tables
     - 12-bit codes

The sizing parameter ``POLY_ARG_WIDTH`` (written P below) sets the width of
the argument of every quadratic. It is 18 in this release. Every figure in
this document holds for any P from 14 to 18, and the reference model takes P
as an argument.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - R, G, B, R', G', B'
     - unsigned 20-bit integers, linear light
   * - Y
     - unsigned 20-bit integer
   * - Lp, La, map entries, BAND_OFFSET
     - unsigned Q5.11 (16 bits, value = code / 2048)
   * - BAND_SCALE
     - unsigned Q4.8 (12 bits)
   * - G (log2 gain) and curve coefficients
     - two's complement, LSB 2^-16
   * - gain
     - unsigned Q4.16 (20 bits)
   * - PQ coefficients and result before rounding
     - LSB 1/16 of a code

In the formulas, ``>>`` is an arithmetic shift right (floor division by a
power of two, also for negative values), and ``round_shift(v, n)`` is
``(v + 2^(n-1)) >> n`` for n > 0 and ``v`` for n = 0. Every rounding is
therefore round-half-up. ``clamp(v, lo, hi)`` limits v to the closed range.

Quadratic evaluation
~~~~~~~~~~~~~~~~~~~~

All five kinds of quadratic (log2, curve, exp2 and the PQ encoders) use one
evaluation. The argument t is an unsigned P-bit fraction of its segment.

::

   sq  = round_shift(t * t, P)                       -- unsigned, P bits
   acc = c0 * 2^P + c1 * t + c2 * sq                 -- signed
   y   = round_shift(acc, P)

An argument is formed from a k-bit field r as ``fit(r, k) = r << (P - k)``
when k <= P, and ``r >> (k - P)`` when k > P (the low bits are truncated,
not rounded).

Luminance
---------

::

   Y  = round_shift(17216 * R + 44433 * G + 3886 * B, 16)

The weights are the BT.2020 luminance coefficients 0.2627, 0.6780 and
0.0593 scaled by 2^16 and rounded. They add up to 65535, so Y fits 20 bits.

Log2 of Y
~~~~~~~~~

For Y = 0, Lp = 0. Otherwise, with e the position of the leading one of Y
(0 to 19):

::

   f  = (Y << (19 - e)) mod 2^19          -- fraction below the leading one
   s  = f >> 15                           -- segment, 4 bits
   t  = fit(f mod 2^15, 15)
   q  = quadratic(LOG2_C0[s], LOG2_C1[s], LOG2_C2[s], t)    -- LSB 2^-16
   Lp = min(65535, e * 2048 + round_shift(q, 5))

The sixteen segments approximate log2(1 + x) on [s/16, (s+1)/16). Their
coefficients are constants of the design, derived by the rule in
`Constant tables`_.

Adaptation interpolator
-----------------------

The adaptation map is a grid of corners at every 128th pixel in both
directions. With W and H the frame width and height (FRAME_WIDTH and
FRAME_HEIGHT), the grid has

::

   cols = ((W - 1) >> 7) + 2
   rows = ((H - 1) >> 7) + 2

corners. Corner (r, c) holds the log2 adaptation luminance at pixel
(128 c, 128 r) in Q5.11. A pixel at column x and line y, counted from 0 at
the start of frame and of each line, is interpolated from the four corners
around it. Pixels past the configured width or height reuse the last column
or line position:

::

   xe = min(x, W - 1)        ye = min(y, H - 1)
   tx = xe >> 7              ty = ye >> 7
   fx = xe mod 128           fy = ye mod 128
   A  = M[ty][tx]            B = M[ty][tx + 1]
   C  = M[ty + 1][tx]        D = M[ty + 1][tx + 1]
   top = round_shift(A * (128 - fx) + B * fx, 7)
   bot = round_shift(C * (128 - fx) + D * fx, 7)
   La  = round_shift(top * (128 - fy) + bot * fy, 7)

Map storage
~~~~~~~~~~~

The map is held in four banks of 256 words of 32 bits, one for each parity
class of (row, column). Corner (r, c) is in bank ``(r mod 2, c mod 2)``, at
word ``(r >> 1) * bpr + (c >> 2)``, in bits 15:0 when ``(c >> 1) mod 2 = 0``
and in bits 31:16 otherwise. ``bpr = (cols + 3) >> 2`` is the number of map
beats in one corner row. Each pixel therefore reads one word of each bank in
the same cycle. In release 3.0 a bank that still holds that word on its
output from an earlier read of the same line is not read again, which
changes no result (interface, section Memory clocks).

A map fits when ``((rows + 1) >> 1) * bpr <= 256``. The largest frames are
listed below. Firmware must not program a geometry whose map does not fit,
and must not change FRAME_WIDTH or FRAME_HEIGHT while a map is being loaded.
The pixel path keeps its rate and latency for any setting, but its codes are
defined only for a geometry that fits.

.. list-table::
   :header-rows: 1

   * - Frame
     - cols x rows
     - beats per map
     - words per bank
   * - 3840 x 4320 (half of 8K)
     - 31 x 35
     - 280
     - 144
   * - 3840 x 2160 (UHD)
     - 31 x 18
     - 144
     - 72
   * - 7680 x 2160
     - 61 x 18
     - 288
     - 144
   * - 8191 x 3840
     - 65 x 31
     - 527
     - 272, does not fit

Map stream
~~~~~~~~~~

The statistics block sends a map as ``rows * bpr`` beats of four 16-bit
entries, corner row by corner row. Each row starts with a new beat, so beat
j of row r carries corners (r, 4j) to (r, 4j + 3), entry 0 in bits 15:0.
Entries past the last column are padding. ``map_last`` marks the last beat.
A map cut by a sof goes on with the next beat. Only ``map_last`` or a core
reset ends a map.

One beat writes one word in each of the two banks of its row parity: entries
0 and 2 into the even-column bank, entries 1 and 3 into the odd-column bank.
Padding entries land in half-words that no pixel reads.

The map writer takes its own copy of the geometry from FRAME_WIDTH and
FRAME_HEIGHT at the first beat of each map, and counts rows, beats and the
expected ``map_last`` from that copy, so a map is stored with the
geometry of the frame that it is loaded for, while the pixel path still uses
the shadow copy of the frame in progress.

Band select
-----------

::

   d   = La - BAND_OFFSET
   pos = 0                                   when d <= 0
   pos = round_shift(d * BAND_SCALE, 11)     otherwise (unsigned, LSB 2^-8)
   b, w = 30, 256                            when pos >= 31 * 256
   b, w = pos >> 8, pos mod 256              otherwise

pos can reach 17 bits before the comparison. The band is therefore 0 to 30
and the weight 0 to 256 inclusive. Band 31 is
reached as b = 30 with w = 256, and the curve tables are never addressed past
band 31.

Local curve
-----------

Each of the 32 bands has 16 segments, selected by the top four bits of Lp,
and each segment holds one quadratic of the log2 gain over its part of Lp.
Since Lp is at most 40960, segments 11 to 15 of each band are never read,
and firmware may leave them at any value.

::

   s = Lp >> 12
   t = fit(Lp mod 4096, 12)
   q_lo = quadratic(word(b,     s), t)
   q_hi = quadratic(word(b + 1, s), t)
   G = round_shift(q_lo * (256 - w) + q_hi * w, 8)
   G = clamp(G, -16 * 65536, 4 * 65536 - 1)

Even bands are in the even curve bank and odd bands in the odd bank, band b
at word ``(b >> 1) * 16 + s``. Bands b and b + 1 are always one of each, so
both are read in one cycle. A 64-bit curve word holds c0 in bits 63:40
(signed, 24 bits), c1 in bits 39:20 (signed, 20 bits) and c2 in bits 19:0
(signed, 20 bits), all with an LSB of 2^-16.

When CONTROL.ADAPT_EN is 0, the gain is 1.0 (65536) for every pixel and the
curve result is not used.

Exp2
----

::

   n    = G >> 16                          -- -16 to 3
   f    = G mod 65536
   s    = f >> 12
   t    = fit(f mod 4096, 12)
   m    = clamp(quadratic(EXP2_C0[s], EXP2_C1[s], EXP2_C2[s], t), 0, 2^20 - 1)
   gain = round_shift(m, 3 - n)            -- Q4.16

m is 2^f with an LSB of 2^-19. The sixteen segments approximate 2^x on
[s/16, (s+1)/16).

Gain
----

::

   R' = min(2^20 - 1, round_shift(R * gain, 16))

and likewise for G' and B'. R, G and B are the pixel's input components.

PQ encoders
-----------

Each component has its own encoder and its own table of 32 segments. For a
component value v (R', G' or B'):

::

   v < 32:   seg = v >> 4             t = fit(v mod 16, 4)
   v >= 32:  e = leading-one position of v (5 to 19)
             seg = 2 * (e - 4) + bit (e - 1) of v
             t = fit(v mod 2^(e-1), e - 1)
   y    = quadratic(word(seg), t)                 -- LSB 1/16 code
   code = clamp(round_shift(y, 4), 0, 4095)

A 46-bit PQ word holds c0 in bits 45:30 (unsigned, 16 bits), c1 in bits
29:14 (signed, 16 bits) and c2 in bits 13:0 (signed, 14 bits), all with an
LSB of 1/16 code. Segments 0 and 1 cover 0 to 15 and 16 to 31, and every
other segment covers half an octave.

The PQ tables belong to firmware and set the linear scale. With 2^20 - 1
taken as 10,000 cd/m2 and each segment fitted through its ends and middle,
the segmentation keeps the codes within about one code of SMPTE ST 2084 from
input 16 up. Segment 0 (inputs 0 to 15, codes 0 to about 304) is off the
standard by up to about 50 codes. These bounds are a property of the
segmentation for any P from 14 to 18.

Constant tables
---------------

The log2 and exp2 coefficients are fixed. For a function F on [0, 1), a
scale S and segment s, let g(u) = S * F((s + u) / 16). Then

::

   c2 = round(2 * (g(0) - 2 * g(1/2) + g(1)))
   c1 = round(g(1) - g(0)) - c2
   c0 = round(g(0))

with round(v) = floor(v + 1/2), which is the quadratic through the segment's
two ends and its middle. Log2 uses F(x) = log2(1 + x) with S = 2^16, exp2
uses F(x) = 2^x with S = 2^19. The reference model computes both tables, and
``model/gen_tables.py`` writes them into the RTL package and into the table
in the appendix of this document.

Pipeline and latency
--------------------

A pixel captured in the pixel-in register (stage 0) leaves the code-out
register exactly ``LATENCY`` cycles later, with its start-of-frame and
end-of-line flags. LATENCY is fixed by the design and does not depend on the
data, the blanking, the table accesses or the map stream.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - LATENCY (pixel-in register to code-out register)
     - 29 cycles
   * - from the pins to the pixel-in register
     - 1 cycle
   * - from the code-out register to the pins
     - 0 cycles (the register drives the pins)

LATENCY is exactly 29 cycles in every release, because the top level delays
the frame metadata by that count. The stage schedule is in the
implementation plan. A pixel never waits: the pipeline has no stall, and a
table or map access never delays a pixel.

In every cycle in which ``pix_out_valid`` is 0, ``pix_out_data``,
``pix_out_sof`` and ``pix_out_eol`` are 0 as well, as the interface
description gives it in detail (section Pixel streams). This is release
1.1's function, and release 2.0 keeps it bit for bit against the reference
model.

Clocks and throughput
---------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Releases 2.0 to 3.0, at SS (0.63 V, 100 C)
     - Releases 1.0 and 1.1
   * - ``clk``
     - 1.25 GHz, 800 ps
     - 1.0625 GHz, 941 ps
   * - ``axi_clk``
     - 625 MHz, 1,600 ps, ``clk`` divided by 2 outside the block, rising
       edges aligned
     - 531.25 MHz, 1,882 ps
   * - both, in scan shift
     - 200 MHz, 5,000 ps
     - the same

The testbench's workload run must measure at least 1,195 Mpix/s at 800 ps
(995 Mpix/s at 941 ps in releases 1.0 and 1.1). Release 2.0 measured
1,247.7 Mpix/s (run 021), and release 3.0 the same (run 037).

Power and IR drop analysis adds a stated power for each memory to what the
kit's typical-only memory views give. It scales with the clock, and at
1.25 GHz it is 3.53 mW for each 256x64, 2.36 mW for each 256x32 and
1.18 mW for each 32x46 (3.0, 2.0 and 1.0 mW at 1.0625 GHz). These figures,
and every result that rests on them, are estimates. The analysis adds them
whatever the memories do, while the kit's views charge each edge of a
memory's clock.

In release 3.0 each memory is clocked only in the cycles in which it is
read or written, and the block must draw at most 57.0 mW at TT on the
testbench's workload run, as the sign-off counts it with the stated
figures added (release 2.2: 68.87 mW). The map banks must be clocked in at
most 5% of the workload's cycles, and in vertical blanking no memory may
be clocked except by a map beat or a table access.

Frames and blanking
-------------------

A frame starts with a valid pixel whose ``pix_in_sof`` is 1. Each line ends
with a valid pixel whose ``pix_in_eol`` is 1. The pixel position (x, y) is
(0, 0) at a sof pixel, x counts valid pixels within a line and restarts at 0
after each eol pixel, and y counts eol pixels since the sof. Pixels before the
first sof after a core reset take the position that the counters hold after
reset, (0, 0) and onward. A configured frame has
FRAME_HEIGHT lines. Pixels are counted only when ``pix_in_valid`` is 1, so
horizontal blanking can be any number of cycles, zero included.

The core is in *vertical blanking* (STATUS.VBLANK) when the last line of the
configured frame has been captured (its eol pixel has entered stage 0) and no
valid pixel is left in any stage from the pixel-in register up to the last
PQ table read. Vertical blanking ends when a valid pixel is captured, whether
it starts a frame or not. After lines past the configured last one it starts
again once they have drained, since the last configured line stays captured
until the next sof. After a core reset the core is in vertical blanking
until the first valid pixel. Pixels before the first sof count as lines past
the configured frame, so blanking starts again once they have drained.

In vertical blanking, and only then, the curve and PQ tables can be accessed
over AXI. The map stream is accepted in vertical blanking too, with
``map_ready`` following it from a register one cycle late, as the interface
description states.
Because no pixel can reach a table read within 9 cycles of its capture, a
table access that starts in vertical blanking always ends before the next
pixel reads that table.

The minimum vertical blanking is 16,384 cycles of ``clk``. It holds a full
table load (608 words) at the access rate given in the interface
description, a full-size map (280 beats) and the pipeline drain. There is
no minimum horizontal blanking.

Settings
--------

CONTROL, FRAME_WIDTH, FRAME_HEIGHT, BAND_OFFSET and BAND_SCALE are copied
into shadow registers in the core when a pixel with sof is captured. That
pixel and every later one use the new values. A write to these registers
during a frame therefore takes effect at the next frame. Pixels of an earlier
frame that are still in the pipeline when the copy is taken (which only
happens when a frame starts early) use the new values in the stages they have
not yet passed.

Status events
-------------

The sticky status bits are set in the core, where their events happen, and
stay set until firmware clears them or the core is reset.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - MAP_CUT
     - a pixel with sof is captured while a map is in transfer (at least one
       beat accepted since the last ``map_last`` or reset, and no
       ``map_last`` yet). A beat transferred at the sof's capture edge counts
       as accepted before the sof, and one at the next edge does not.
   * - SHORT_FRAME
     - a pixel with sof is captured before the last line of the previous
       configured frame has been captured (never for the first sof after a
       core reset)
   * - LONG_FRAME
     - a valid pixel without sof is captured after the last configured line,
       or before the first sof after a core reset
   * - MAP_LENGTH
     - ``map_last`` comes on another beat than beat ``rows * bpr - 1`` of the
       map writer's geometry copy, or a beat arrives after that beat without
       ``map_last``. Beats past the geometry are accepted and not written.
   * - TABLE_BLANK
     - an AXI access to a curve, PQ or map table was refused because the
       core was not in vertical blanking
   * - MAP_STALE
     - a pixel with sof reads the map banks when no map beat has been
       written into them since the previous sof pixel read them, or since
       the core reset ended (releases 2.2 and 3.0; release 2.1 and earlier
       lack the bit)

The frame counter counts captured sof pixels, modulo 2^16.

Resets
------

Each clock domain has its own active-low reset. Each reset input passes a
two-stage synchronizer without asynchronous clear in its own domain, so both
assertion and release take effect at a clock edge, and every flip-flop of the
domain is reset synchronously by the synchronizer's output. The reset inputs
must therefore be held low for the minimum lengths below with both clocks
running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n`` alone
     - 16 cycles of ``clk`` (8 of ``axi_clk``)
     - the pixel pipeline's valid, sof and eol bits, frame tracking, sticky
       status, frame counter, shadow registers (to the registers' reset
       values, which pixels before the first sof use), the map writer and its
       buffer, the table engine
   * - ``axi_rst_n`` alone
     - 8 cycles of ``axi_clk`` (16 of ``clk``)
     - the AXI slave, the register file, the staging register and the
       request to the core
   * - both
     - the longer of the two
     - what each clears alone

A reset leaves the contents of every table and map bank unchanged. Its
effect on each interface is given in the interface description.

Appendix: constant tables
-------------------------

.. include:: constant_tables.rst
