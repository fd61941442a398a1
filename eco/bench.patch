diff --git a/tb/margay_pqe_tb.sv b/tb/margay_pqe_tb.sv
index 700b5b0..d771ad9 100644
--- a/tb/margay_pqe_tb.sv
+++ b/tb/margay_pqe_tb.sv
@@ -34,7 +34,9 @@ module margay_pqe_tb;
   localparam int ST_LONG_FRAME = 10;
   localparam int ST_MAP_LENGTH = 11;
   localparam int ST_TABLE_BLANK = 12;
+  localparam int ST_MAP_STALE = 13;
   localparam logic [31:0] STICKY_MASK = 32'h0000_1F00;
+  localparam logic [31:0] CLEAR_MASK = 32'h0000_3F00;
 
   // Table numbers
   localparam int TBL_CURVE_EVEN = 0;
@@ -240,6 +242,7 @@ module margay_pqe_tb;
   logic [31:0] status_expected = '0;
 
   string case_name = "";
+  string case_root = "tests/cases";
   int case_frames = 0;
   int case_table_sets = 0;
 
@@ -306,7 +309,7 @@ module margay_pqe_tb;
   task automatic read_case(input string name);
     string path;
     case_name = name;
-    path = $sformatf("tests/cases/%s/info.hex", name);
+    path = $sformatf("%s/%s/info.hex", case_root, name);
     require_file(path);
     foreach (info_mem[i])
       info_mem[i] = {1'b1, 32'hFFFF_FFFF};
@@ -318,7 +321,7 @@ module margay_pqe_tb;
     if (case_frames < 1 || case_frames > 16 || case_table_sets < 1 || case_table_sets > 2)
       fail($sformatf("%s: %0d frames and %0d table sets", path, case_frames, case_table_sets));
     for (int set = 0; set < case_table_sets; set++) begin
-      path = $sformatf("tests/cases/%s/tables%0d.hex", name, set);
+      path = $sformatf("%s/%s/tables%0d.hex", case_root, name, set);
       require_file(path);
       for (int i = 0; i <= TABLE_LINES; i++)
         table_file[i] = {1'b1, 64'hFFFF_FFFF_FFFF_FFFF};
@@ -336,7 +339,7 @@ module margay_pqe_tb;
     end
 
     // Swept table words {table, index, word}
-    path = $sformatf("tests/cases/%s/sweep.hex", name);
+    path = $sformatf("%s/%s/sweep.hex", case_root, name);
     sweep_words = 0;
     if (file_exists(path)) begin
       foreach (sweep_mem[i])
@@ -357,7 +360,7 @@ module margay_pqe_tb;
   task automatic read_frame(input int frame);
     string path;
     string base;
-    base = $sformatf("tests/cases/%s/frame%0d", case_name, frame);
+    base = $sformatf("%s/%s/frame%0d", case_root, case_name, frame);
     path = {base, "_cfg.hex"};
     require_file(path);
     foreach (cfg_mem[i])
@@ -492,6 +495,18 @@ module margay_pqe_tb;
                    frame_cfg.beats, frame_cfg.table_set));
   endtask
 
+  // Take the vectors beside this source file, so that a patched copy reads its own, unless +cases names a folder
+  task automatic find_case_root();
+    string source;
+    string suffix;
+    source = `__FILE__;
+    suffix = "tb/margay_pqe_tb.sv";
+    if (source.len() > suffix.len() && source.substr(source.len() - suffix.len(), source.len() - 1) == suffix)
+      case_root = {source.substr(0, source.len() - suffix.len() - 1), "tests/cases"};
+    void'($value$plusargs("cases=%s", case_root));
+    $display("vectors from %s", case_root);
+  endtask
+
   // Count the lines of the loaded pixel file
   function automatic int file_lines();
     int lines;
@@ -583,6 +598,20 @@ module margay_pqe_tb;
     return {11'd0, 5'(map_bpr(width)), 1'b0, 7'(map_rows(height)), 1'b0, 7'(map_cols(width))};
   endfunction
 
+  // MAP_STALE model, cycle by cycle. A pixel captured at edge c reads the map banks in cycle c + 2, and a beat
+  // transferred at edge t is written in cycle t, or waits in the buffer while pixels read the banks.
+  localparam int MAP_READ_STAGE = 2;
+  bit stale_reads [longint];
+  bit stale_transfers [longint];
+  logic [31:0] stale_clears [longint];
+  bit stale_written = 1'b0;
+  int stale_waiting = 0;
+  logic stale_bit = 1'b0;
+  logic stale_history [0:4095];
+  longint stale_events = 0;
+  longint stale_beats = 0;
+  longint stale_last_event = -1;
+
   // Map writer and sticky status models
   int writer_beat = 0;
   int writer_rows = 0;
@@ -611,6 +640,7 @@ module margay_pqe_tb;
       row = writer_beat / writer_bpr;
       word = (row >> 1) * writer_bpr + writer_beat % writer_bpr;
       parity = row % 2;
+      stale_transfers[cycle + 1] = 1'b1;
       if (word < 256) begin
         bank_model[2 * parity][word] = {data[47:32], data[15:0]};
         bank_model[2 * parity + 1][word] = {data[63:48], data[31:16]};
@@ -704,6 +734,7 @@ module margay_pqe_tb;
     pix_in_data = word[59:0];
     if (!core_sync[1])
       return;
+    stale_reads[cycle + 1 + MAP_READ_STAGE] = word[61];
     entry.drive_cycle = cycle;
     entry.sof = word[61];
     entry.eol = word[60];
@@ -764,6 +795,48 @@ module margay_pqe_tb;
       reset_register_model();
   end
 
+  // Step the MAP_STALE model at edge cycle + 1, from the cycle that ends here
+  always @(posedge clk) begin
+    bit read;
+    bit sof_read;
+    bit event_now;
+    bit write;
+    if (!core_sync[1]) begin
+      stale_written = 1'b0;
+      stale_bit = 1'b0;
+      stale_waiting = 0;
+      stale_reads.delete();
+      stale_transfers.delete();
+    end else begin
+      read = stale_reads.exists(cycle);
+      sof_read = read && stale_reads[cycle];
+      event_now = sof_read && !stale_written;
+      write = stale_waiting > 0 && !read;
+      if (read && stale_waiting > 0)
+        fail($sformatf("a map beat waits in the buffer for a pixel read in cycle %0d", cycle));
+      if (write) begin
+        stale_waiting--;
+        stale_written = 1'b1;
+        stale_beats++;
+      end
+      if (sof_read)
+        stale_written = 1'b0;
+      if (event_now) begin
+        stale_bit = 1'b1;
+        stale_events++;
+        stale_last_event = cycle;
+      end else if (stale_clears.exists(cycle) && stale_clears[cycle][ST_MAP_STALE]) begin
+        stale_bit = 1'b0;
+      end
+      if (stale_transfers.exists(cycle + 1))
+        stale_waiting++;
+      stale_reads.delete(cycle);
+    end
+    stale_transfers.delete(cycle + 1);
+    stale_clears.delete(cycle);
+    stale_history[(cycle + 1) % 4096] = stale_bit;
+  end
+
   // Check every output at every falling clk edge
   // The monitor starts at the first edge in reset, the third after power-up. The model's synchronizer starts in
   // reset, but the design's holds an unknown value until rst_n has passed both stages.
@@ -1015,6 +1088,8 @@ module margay_pqe_tb;
       end
     end
     axi_handshake_cycle = cycle - 1;
+    if (address == REG_STATUS)
+      stale_clears[axi_handshake_cycle + DECISION_DELAY] = data;
 
     // Response
     waited = 0;
@@ -1230,6 +1305,42 @@ module margay_pqe_tb;
                      what, value, decided, state, capture_at(decided)));
   endtask
 
+  // Compare MAP_STALE with the model in the cycle in which the STATUS read was decided
+  task automatic check_stale_bit(input string what, input logic value);
+    longint decided;
+    bit steady;
+    decided = axi_handshake_cycle + DECISION_DELAY;
+    if (cycle - decided > 4000) begin
+      fail($sformatf("%s: STATUS read decided in cycle %0d, too long ago for the MAP_STALE history", what, decided));
+      return;
+    end
+
+    // A read that arrived with a write waits for it, so only a steady stretch decides it
+    if (read_behind_write) begin
+      steady = 1'b1;
+      for (longint c = decided; c <= axi_response_cycle; c++)
+        if (stale_history[c % 4096] !== stale_history[decided % 4096])
+          steady = 1'b0;
+      if (steady && value !== stale_history[decided % 4096])
+        fail($sformatf("%s: MAP_STALE %b, expected %b", what, value, stale_history[decided % 4096]));
+      return;
+    end
+    if (value !== stale_history[decided % 4096])
+      fail($sformatf("%s: MAP_STALE %b in a STATUS read decided in cycle %0d, expected %b (last event in cycle %0d)",
+                     what, value, decided, stale_history[decided % 4096], stale_last_event));
+  endtask
+
+  // Hold the model to what the scenario means to show
+  task automatic stale_model_is(input string what, input logic value);
+    if (stale_bit !== value)
+      fail($sformatf("%s: the bench model gives MAP_STALE %b, the scenario %b", what, stale_bit, value));
+  endtask
+
+  task automatic expect_stale(input string what, input logic value);
+    stale_model_is(what, value);
+    check_status(what);
+  endtask
+
   // Read STATUS and compare with the sticky model and the blanking history
   task automatic check_status(input string what);
     logic [31:0] data;
@@ -1244,9 +1355,10 @@ module margay_pqe_tb;
     end
     if (((data ^ sticky_model) & STICKY_MASK & ~sticky_either) != 0)
       fail($sformatf("%s: STATUS sticky bits %h, expected %h", what, data & STICKY_MASK, sticky_model));
-    if (data[31:13] != 0 || data[7:1] != 0)
+    if (data[31:14] != 0 || data[7:1] != 0)
       fail($sformatf("%s: STATUS reserved bits set in %h", what, data));
     check_vblank_bit(what, data[ST_VBLANK]);
+    check_stale_bit(what, data[ST_MAP_STALE]);
     sticky_model = (sticky_model & ~sticky_either) | (data & sticky_either);
     sticky_either = '0;
   endtask
@@ -1262,7 +1374,7 @@ module margay_pqe_tb;
   endtask
 
   task automatic clear_status();
-    write_reg(REG_STATUS, STICKY_MASK);
+    write_reg(REG_STATUS, CLEAR_MASK);
   endtask
 
   // AXI channel checks at every rising axi_clk edge
@@ -2305,6 +2417,7 @@ module margay_pqe_tb;
       join
       drain("mapsof frame 1");
       note($sformatf("sof offset %0d: %0d codes differ so far", offset, data_mismatches));
+      stale_model_is($sformatf("frame 1 with sof offset %0d", offset), 1'b0);
       check_status($sformatf("after frame 1 with sof offset %0d", offset));
 
       // Frame 2 keeps the whole of frame 1's map
@@ -2312,6 +2425,7 @@ module margay_pqe_tb;
       clear_status();
       stream_pixels(2, 0, frame_cfg.pixels, 1'b1);
       drain("mapsof frame 2");
+      stale_model_is($sformatf("mapsof frame 2 after sof offset %0d", offset), !cut);
       check_status_file("after mapsof frame 2");
     end
 
@@ -2387,6 +2501,7 @@ module margay_pqe_tb;
       end
     join
     drain("frame right after a core reset");
+    expect_stale("first frame after a core reset, no beat after it", 1'b1);
 
     // Core reset during a map: the next beat starts a new map
     wait_vblank("map before a core reset");
@@ -2399,6 +2514,7 @@ module margay_pqe_tb;
     check_status("after the map");
     stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
     drain("frame after the map");
+    expect_stale("first frame after a core reset, a map after it", 1'b0);
 
     // AXI reset alone in mid-frame: pixels and map port go on
     fork
@@ -2431,11 +2547,34 @@ module margay_pqe_tb;
       end
     join
     drain("frame across an AXI reset");
+    expect_stale("frame without a map, AXI reset after its sof", 1'b1);
     expect_reg(REG_FRAME_COUNT, frames_captured, "FRAME_COUNT after an AXI reset");
     axi_reset_pulse(AXI_RESET_CYCLES);
     write_reg(REG_BAND_SCALE, frame_cfg.band_scale);
     expect_reg(REG_BAND_SCALE, frame_cfg.band_scale, "BAND_SCALE written right after an AXI reset");
 
+    // A whole map, then a core reset of minimum length: the core cannot tell it from a cut map
+    wait_vblank("whole map before a core reset");
+    program_frame();
+    clear_status();
+    send_case_map(frame_cfg.beats);
+    core_reset_pulse(CORE_RESET_CYCLES);
+    repeat (2)
+      @(negedge clk);
+    stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
+    drain("frame after a whole map and a core reset");
+    expect_stale("frame after a whole map and a core reset", 1'b1);
+
+    // An AXI reset alone keeps the beats written before it
+    wait_vblank("whole map before an AXI reset");
+    clear_status();
+    send_case_map(frame_cfg.beats);
+    axi_reset_pulse(AXI_RESET_CYCLES);
+    program_frame();
+    stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
+    drain("frame after a whole map and an AXI reset");
+    expect_stale("frame after a whole map and an AXI reset", 1'b0);
+
     // Each reset in each cycle of a table write
     for (int which = 0; which < 3; which++)
       for (int offset = 0; offset < 26; offset++)
@@ -2921,6 +3060,7 @@ module margay_pqe_tb;
                        relative(status_edge - sweep_last), read_response, data[ST_VBLANK],
                        rule_vblank(status_edge + DECISION_DELAY)));
       check_vblank_bit(label, data[ST_VBLANK]);
+      check_stale_bit(label, data[ST_MAP_STALE]);
       note($sformatf("sweep, %s: beats at %s and %s, STATUS read %s VBLANK %b", label,
                      relative(beat_edge[0] - sweep_last), relative(beat_edge[1] - sweep_last),
                      relative(status_edge - sweep_last),
@@ -3091,6 +3231,207 @@ module margay_pqe_tb;
     clear_status();
   endtask
 
+  // ------------------------------------------------------------------
+  // Frames without a new map (MAP_STALE)
+  // ------------------------------------------------------------------
+
+  // Stream the sweep frame with one variant of its codes and let it drain
+  task automatic stale_frame(input int variant, input string what);
+    use_codes(variant);
+    stream_pixels(0, 0, sweep_pixels, 1'b1);
+    drain(what);
+  endtask
+
+  // Frames after a whole map, after none, after a cut map, after a short map and after a beat past the end
+  task automatic stale_map_kinds();
+    wait_vblank("MAP_STALE after each kind of map");
+    clear_status();
+    send_sweep_map(0, 0, 2);
+    stale_frame(CODES_BASE, "frame after a whole map");
+    expect_stale("frame after a whole map", 1'b0);
+    stale_frame(CODES_BASE, "frame after no map");
+    expect_stale("frame after no map", 1'b1);
+    clear_status();
+
+    // A map cut by the sof wrote its first beat
+    send_sweep_map(1, 0, 1);
+    stale_frame(CODES_FIRST_BEAT, "frame after a cut map");
+    if (!sticky_model[ST_MAP_CUT])
+      fail("frame after a cut map: the bench model gives no MAP_CUT");
+    expect_stale("frame after a cut map", 1'b0);
+    send_sweep_map(1, 1, 1);
+    send_sweep_map(0, 0, 2);
+    clear_status();
+
+    // A map ended early by map_last
+    send_sweep_map(1, 0, 1, 1'b1);
+    stale_frame(CODES_FIRST_BEAT, "frame after a short map");
+    if (!sticky_model[ST_MAP_LENGTH])
+      fail("frame after a short map: the bench model gives no MAP_LENGTH");
+    expect_stale("frame after a short map", 1'b0);
+    clear_status();
+
+    // A whole map left open by its sof, then only a beat past its end, which is not written
+    send_sweep_map(1, 0, 2, 1'b0, 1'b1);
+    stale_frame(CODES_SECOND_MAP, "frame after a map without map_last");
+    expect_stale("frame after a map without map_last", 1'b0);
+    clear_status();
+    send_beats(1, 1, 1'b1, 1'b0, 64'hFFFF_FFFF_FFFF_FFFF);
+    stale_frame(CODES_SECOND_MAP, "frame after a beat past the end");
+    if (!sticky_model[ST_MAP_LENGTH])
+      fail("frame after a beat past the end: the bench model gives no MAP_LENGTH");
+    expect_stale("frame after a beat past the end", 1'b1);
+    send_sweep_map(0, 0, 2);
+    clear_status();
+  endtask
+
+  // Offer the first beat of the second map from cycle offer_at on, and take it where map_ready allows
+  task automatic offer_first_beat(input longint offer_at, inout bit taken, inout longint transfer);
+    if (taken || cycle < offer_at)
+      return;
+    map_valid = 1'b1;
+    map_last = map_mem[0][64];
+    map_data = map_mem[0][63:0];
+    if (map_ready === 1'b1) begin
+      transfer = cycle + 1;
+      beat_edge[0] = transfer;
+      writer_take(map_mem[0][64], map_mem[0][63:0]);
+      taken = 1'b1;
+    end
+  endtask
+
+  // The sweep frame from the next edge on, or a pixel past the last line and the frame `stray` cycles after it,
+  // with the first beat of the second map offered `offer_delay` cycles after this falling edge
+  task automatic stale_beat_at(input int offer_delay, input int stray, output longint sof_edge, output longint transfer);
+    longint offer_at;
+    bit taken;
+    taken = 1'b0;
+    transfer = -1;
+    offer_at = cycle + offer_delay;
+    map_mem[0] = sweep_maps[1][0];
+    map_mem[1] = sweep_maps[1][1];
+    if (stray > 0) begin
+      offer_first_beat(offer_at, taken, transfer);
+      drive_pixel(pix_mem[sweep_pixels], sweep_codes[CODES_FIRST_BEAT][sweep_pixels], 1'b1, 0, sweep_pixels);
+      @(negedge clk);
+      idle_pixel();
+      repeat (stray - 1) begin
+        if (taken)
+          map_valid = 1'b0;
+        offer_first_beat(offer_at, taken, transfer);
+        @(negedge clk);
+      end
+    end
+    sof_edge = cycle + 1;
+    for (int i = 0; i < sweep_pixels; i++) begin
+      if (taken)
+        map_valid = 1'b0;
+      offer_first_beat(offer_at, taken, transfer);
+      drive_pixel(pix_mem[i], exp_mem[i], 1'b1, 0, i);
+      @(negedge clk);
+    end
+    idle_pixel();
+    map_valid = 1'b0;
+    map_last = 1'b0;
+  endtask
+
+  // One beat at the edge after the sof's capture counts for that frame, and the next frame has none
+  task automatic stale_beat_after_sof();
+    longint sof_edge;
+    longint transfer;
+    wait_vblank("MAP_STALE with a beat at c + 1");
+    clear_status();
+    send_sweep_map(0, 0, 2);
+    stale_frame(CODES_BASE, "frame before the beat at c + 1");
+    wait_vblank("beat at c + 1");
+    clear_status();
+    use_codes(CODES_FIRST_BEAT);
+    stale_beat_at(1, 0, sof_edge, transfer);
+    if (transfer != sof_edge + 1)
+      fail($sformatf("beat at c + 1: sof captured at %0d, beat at %0d", sof_edge, transfer));
+    drain("frame with a beat at c + 1");
+    note($sformatf("sof captured at edge %0d, one beat at %0d", sof_edge, transfer));
+    expect_stale("frame with a beat at c + 1", 1'b0);
+    clear_status();
+    stale_frame(CODES_FIRST_BEAT, "frame after the beat at c + 1");
+    expect_stale("frame after the beat at c + 1", 1'b1);
+    send_sweep_map(1, 1, 1);
+    send_sweep_map(0, 0, 2);
+    clear_status();
+  endtask
+
+  // Try to hold a beat in the buffer across the sof's read: a pixel past the last line one to three cycles ahead
+  // of the sof, and one beat offered so that it moves at the last edge that map_ready allows
+  task automatic stale_beat_between_reads();
+    longint sof_edge;
+    longint transfer;
+    for (int stray = 1; stray <= 3; stray++)
+      for (int early = 0; early <= 1; early++) begin
+        string label;
+        label = $sformatf("beat among pixel reads, pixel %0d cycles before the sof, beat offered %0d cycles before it",
+                          stray, stray + early);
+        wait_vblank(label);
+        clear_status();
+        use_codes(CODES_FIRST_BEAT);
+        stale_beat_at(1 - early, stray, sof_edge, transfer);
+        drain(label);
+        if (transfer != sof_edge - stray + 1 - early)
+          fail($sformatf("%s: beat at %0d, expected %0d", label, transfer, sof_edge - stray + 1 - early));
+        note($sformatf("%s: pixel reads in cycles %0d and %0d, beat transferred at edge %0d", label,
+                       sof_edge - stray + MAP_READ_STAGE, sof_edge + MAP_READ_STAGE, transfer));
+        expect_stale(label, 1'b0);
+        send_sweep_map(1, 1, 1);
+        send_sweep_map(0, 0, 2);
+        clear_status();
+      end
+  endtask
+
+  // A STATUS write that clears MAP_STALE, decided in cycle d, against the event in cycle d + shift, and a STATUS
+  // read decided in cycle d against the event in cycle d + shift
+  task automatic stale_clear_point(input bit read_only, input int shift);
+    longint handshake;
+    longint capture;
+    logic [31:0] data;
+    logic [1:0] response;
+    string label;
+    label = {read_only ? "STATUS read" : "STATUS clear", " against MAP_STALE at ", from_decision(shift)};
+    use_codes(CODES_BASE);
+    handshake = cycle + 8;
+    if (!is_axi_edge(handshake))
+      handshake++;
+    capture = handshake + DECISION_DELAY + shift - MAP_READ_STAGE;
+    fork
+      if (read_only) begin
+        read_edge = handshake;
+        axi_read(REG_STATUS, data, response);
+      end else begin
+        write_edge = handshake;
+        axi_write(REG_STATUS, 32'd1 << ST_MAP_STALE, response);
+      end
+      begin
+        while (cycle < capture - 1)
+          @(negedge clk);
+        stream_pixels(0, 0, sweep_pixels, 1'b1);
+      end
+    join
+    if (axi_handshake_cycle != handshake || response !== OKAY)
+      fail($sformatf("%s: handshake at %0d answered %b, planned at %0d", label, axi_handshake_cycle, response,
+                     handshake));
+    if (stale_last_event != capture + MAP_READ_STAGE)
+      fail($sformatf("%s: event in cycle %0d, planned %0d", label, stale_last_event, capture + MAP_READ_STAGE));
+
+    // A read returns the events before its decision cycle, and a clear wins only over those
+    if (read_only) begin
+      check_stale_bit(label, data[ST_MAP_STALE]);
+      if (data[ST_MAP_STALE] !== (shift < 0))
+        fail($sformatf("%s: MAP_STALE reads %b", label, data[ST_MAP_STALE]));
+    end
+    drain(label);
+    expect_stale(label, read_only || shift >= 0);
+    note($sformatf("%s: bit %s", label, stale_bit ? "set" : "cleared"));
+    clear_status();
+  endtask
+
   // Table writes, map beats and STATUS around the start and the end of vertical blanking
   task automatic test_blankcycles();
     int points;
@@ -3162,6 +3503,18 @@ module margay_pqe_tb;
       status_clear_point(ST_MAP_CUT, shift);
     end
 
+    // MAP_STALE after each kind of map, around the sof, and against STATUS clears and reads
+    stale_map_kinds();
+    stale_beat_after_sof();
+    stale_beat_between_reads();
+    wait_vblank("MAP_STALE against STATUS accesses");
+    stale_frame(CODES_BASE, "frame that takes the restored map");
+    clear_status();
+    for (int shift = -2; shift <= 2; shift++) begin
+      stale_clear_point(1'b0, shift);
+      stale_clear_point(1'b1, shift);
+    end
+
     // Take the first words of every bank into the model, so that a stray beat write shows in the read-back
     wait_vblank("bank words before the MAP_LENGTH clears");
     for (int b = 0; b < 4; b++) begin
@@ -3194,6 +3547,7 @@ module margay_pqe_tb;
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.941;
+    find_case_root();
     half_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
     half_low_ns = period_ns - half_high_ns;
     rand_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
@@ -3232,6 +3586,8 @@ module margay_pqe_tb;
                    pixels_out, data_checked, data_mismatches, axi_worst_cycles));
     note($sformatf("%0d idle output cycles checked, %0d of them in core reset, %0d with a bus other than 0",
                    idle_checked, idle_in_reset, idle_mismatches));
+    note($sformatf("MAP_STALE model: %0d events, %0d beats written, none held by a pixel read", stale_events,
+                   stale_beats));
     if (pixels_out == 0)
       fail("no pixel came out");
     if (data_checked == 0)
