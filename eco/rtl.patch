--- a/rtl/margay_pqe.sv
+++ b/rtl/margay_pqe.sv
@@ -140,8 +140,8 @@
       eol_pipe <= '0;
     end else begin
       valid_pipe <= {valid_pipe[S_CODE-1:0], pix_in_valid};
-      sof_pipe <= {sof_pipe[S_CODE-1:0], pix_in_sof};
-      eol_pipe <= {eol_pipe[S_CODE-1:0], pix_in_eol};
+      sof_pipe <= {sof_pipe[S_CODE-1] & valid_pipe[S_CODE-1], sof_pipe[S_CODE-2:0], pix_in_sof};
+      eol_pipe <= {eol_pipe[S_CODE-1] & valid_pipe[S_CODE-1], eol_pipe[S_CODE-2:0], pix_in_eol};
     end
   end
 
@@ -349,8 +349,14 @@
   );
 
   // Register the codes at the pins
+  // The register clears in reset and in every cycle without a pixel, so the
+  // bus stays at zero in blanking.
   always_ff @(posedge clk) begin
-    pix_out_data <= {code_r, code_g, code_b};
+    if (rst || !valid_pipe[S_CODE-1]) begin
+      pix_out_data <= '0;
+    end else begin
+      pix_out_data <= {code_r, code_g, code_b};
+    end
   end
 
   always_comb begin
