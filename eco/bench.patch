--- a/tb/margay_pqe_tb.sv
+++ b/tb/margay_pqe_tb.sv
@@ -4,6 +4,7 @@
   // Design constants
   localparam int LATENCY = 29;
   localparam int CORE_RESET_CYCLES = 16;
+  localparam int SYNC_STAGES = 2;
   localparam int AXI_RESET_CYCLES = 8;
   localparam int CORE_ACCESS_LIMIT = 8;
   localparam int TABLE_WORD_LIMIT = 12;
@@ -649,6 +650,9 @@
   int min_latency = 1000;
   int max_latency = -1;
   int data_mismatches = 0;
+  longint idle_checked = 0;
+  longint idle_in_reset = 0;
+  int idle_mismatches = 0;
   longint first_out_cycle = -1;
   longint last_out_cycle = -1;
 
@@ -731,11 +735,12 @@
     end
   endtask
 
+  // Take random flags from the random data, since valid qualifies them
   task automatic idle_pixel();
     pix_in_valid = 1'b0;
-    pix_in_sof = 1'b0;
-    pix_in_eol = 1'b0;
     pix_in_data = {next_random(), next_random()};
+    pix_in_sof = pix_in_data[59];
+    pix_in_eol = pix_in_data[58];
   endtask
 
   // Clear the models at each reset edge, before the falling edge that drives the next input
@@ -760,12 +765,29 @@
   end
 
   // Check every output at every falling clk edge
+  // The monitor starts at the first edge in reset, the third after power-up. The model's synchronizer starts in
+  // reset, but the design's holds an unknown value until rst_n has passed both stages.
   always @(negedge clk) begin
     vblank_history[cycle % 4096] = vblank_state(cycle);
+    if (core_reset_edge && cycle > SYNC_STAGES)
+      monitor_on = 1'b1;
     if (monitor_on)
       check_outputs();
   end
 
+  // Require the whole bus at 0 in a cycle without a pixel
+  task automatic check_idle_bus(input string when);
+    idle_checked++;
+    if (pix_out_data === '0 && pix_out_sof === 1'b0 && pix_out_eol === 1'b0)
+      return;
+    idle_mismatches++;
+    if (idle_mismatches <= 4)
+      fail($sformatf("pix_out_data %h, sof %b, eol %b %s, expected all 0", pix_out_data, pix_out_sof,
+                     pix_out_eol, when));
+    else
+      errors++;
+  endtask
+
   task automatic check_outputs();
     expected_t head;
     int latency;
@@ -774,6 +796,8 @@
         fail("pix_out_valid is not 0 in core reset");
       if (map_ready !== 1'b0)
         fail("map_ready is not 0 in core reset");
+      idle_in_reset++;
+      check_idle_bus("in core reset");
       while (expected_queue.size() > 0 && expected_queue[0].drive_cycle < cycle)
         void'(expected_queue.pop_front());
       return;
@@ -797,6 +821,9 @@
                        cycle, capture_at(cycle)));
     end
 
+    if (pix_out_valid === 1'b0)
+      check_idle_bus("while pix_out_valid is 0");
+
     if (pix_out_valid === 1'b1) begin
       if (expected_queue.size() == 0) begin
         fail("output pixel with no pixel in flight");
@@ -1782,7 +1809,6 @@
     map_from_case = 1'b0;
     repeat (2)
       @(negedge clk);
-    monitor_on = 1'b1;
     axi_check_on = 1'b1;
   endtask
 
@@ -3204,10 +3230,14 @@
     $display("FIGURE cycles %0d", cycle);
     note($sformatf("%0d pixels out, %0d checked bit-exact, %0d mismatches, slowest core access %0d axi_clk cycles",
                    pixels_out, data_checked, data_mismatches, axi_worst_cycles));
+    note($sformatf("%0d idle output cycles checked, %0d of them in core reset, %0d with a bus other than 0",
+                   idle_checked, idle_in_reset, idle_mismatches));
     if (pixels_out == 0)
       fail("no pixel came out");
     if (data_checked == 0)
       fail("no pixel was checked bit-exact");
+    if (idle_checked == 0)
+      fail("no idle output cycle was checked");
     if (ready_violations > 0)
       fail($sformatf("map_ready did not follow vertical blanking in %0d cycles", ready_violations));
     if (errors == 0) begin
--- a/tb/pending
+++ b/tb/pending
@@ -1,3 +0,0 @@
-bench-idle-outputs         pix_out_data, pix_out_sof and pix_out_eol are unspecified while pix_out_valid is 0 and are not checked, so a mutant that changes only them survives
-bench-mutant-gate-se       mutant 8 (SE of the stage group 3 clock gate inverted) survives the top-level testbench, which sees only power and the unspecified pix_out_data change; the clock gating check (tools/gating_check.sh) catches the same fault as a stage group 3 clock pulse with the pipeline drained
-bench-mutant-gate-enable   mutant 105 (enable of the stage group 2 clock gate stuck at 1) survives the top-level testbench for the same reason; the clock gating check catches it as a stage group 2 clock pulse with the pipeline drained
