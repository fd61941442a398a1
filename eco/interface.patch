--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -65,12 +65,12 @@
      - out
      - 1 each
      - ``clk``
-     - the input flags, delayed with the pixel
+     - the input flags, delayed with the pixel, and 0 with no pixel
    * - ``pix_out_data``
      - out
      - 36
      - ``clk``
-     - R code in 35:24, G in 23:12, B in 11:0
+     - R code in 35:24, G in 23:12, B in 11:0, and 0 with no pixel
    * - ``map_valid``
      - in
      - 1
@@ -139,7 +139,18 @@
 ``pix_out_*`` exactly LATENCY cycles after the pixel was captured in the
 pixel-in register, that is LATENCY + 1 cycles after it was at the pins, with
 the same sof and eol. ``pix_out_valid`` is 0 in every other cycle, and
-``pix_out_data``, ``pix_out_sof`` and ``pix_out_eol`` are then unspecified.
+``pix_out_data``, ``pix_out_sof`` and ``pix_out_eol`` are then 0 as well.
+
+The zeros come from the output registers, which clear at every edge that loads
+no pixel, so an idle cycle starts and ends on the same edges as a valid one.
+The rule holds from the first edge in reset on, which is the third rising edge
+of ``clk`` after ``rst_n`` falls (see Resets). Before that edge the outputs
+hold what earlier edges loaded: after power-up they are unknown, and in a
+running block the two edges between the fall of ``rst_n`` and the first edge
+in reset still move pixels, and zeros between them, as in normal operation. A
+receiver that registers the bus in every cycle, as the compressor does, then
+sees neither the bus nor its own registers toggle in blanking, and a
+comparison at the top level can judge every output cycle.
 
 Map stream
 ----------
@@ -422,8 +433,9 @@
      - Map port
      - AXI port
    * - ``rst_n`` alone
-     - pixels at the input in reset are dropped; ``pix_out_valid`` is 0 from
-       the first edge in reset until the first captured pixel comes out
+     - pixels at the input in reset are dropped; ``pix_out_valid``,
+       ``pix_out_sof``, ``pix_out_eol`` and ``pix_out_data`` are 0 from the
+       first edge in reset until the first captured pixel comes out
      - ``map_ready`` is 0; beats accepted and not yet written are
        discarded; the next beat starts a new map
      - stays live; table, STATUS and FRAME_COUNT accesses complete with
