diff -ru a/tests/xprop/margay_xprop_tb.sv b/tests/xprop/margay_xprop_tb.sv
--- a/tests/xprop/margay_xprop_tb.sv	2026-12-26 18:07:47.014562141 +0000
+++ b/tests/xprop/margay_xprop_tb.sv	2026-12-26 18:07:52.207546483 +0000
@@ -96,6 +96,31 @@
       check_outputs($sformatf("cycle %0d after release", cycle));
     end
 
+    // Read STATUS after the first sof pixel, whose map read sets MAP_STALE
+    // from the flag that the core reset cleared
+    @(negedge clk);
+    pix_in_valid = 1'b1;
+    pix_in_sof = 1'b1;
+    @(negedge clk);
+    pix_in_valid = 1'b0;
+    pix_in_sof = 1'b0;
+    repeat (8) @(negedge clk);
+    s_axi_araddr = 16'h0020;
+    s_axi_arvalid = 1'b1;
+    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
+    #0.1;
+    s_axi_arvalid = 1'b0;
+    for (int cycle = 0; cycle < 80; cycle++) begin
+      @(negedge clk);
+      if (s_axi_rvalid === 1'b1)
+        break;
+    end
+    $display("xprop: STATUS %h after the first sof pixel", s_axi_rdata);
+    if (s_axi_rvalid !== 1'b1 || $isunknown(s_axi_rdata) || s_axi_rdata[13] !== 1'b1) begin
+      $display("XPROP FAIL STATUS read: rvalid %b, data %h, MAP_STALE expected 1", s_axi_rvalid, s_axi_rdata);
+      errors++;
+    end
+
     if (errors == 0)
       $display("XPROP PASS: no control output unknown after reset");
     else
