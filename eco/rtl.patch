diff -ru a/rtl/margay_axi.sv b/rtl/margay_axi.sv
--- a/rtl/margay_axi.sv	2026-12-26 17:34:45.626849059 +0000
+++ b/rtl/margay_axi.sv	2026-12-26 17:34:45.819164146 +0000
@@ -39,7 +39,7 @@
   output logic [3:0]  core_table,
   output logic [7:0]  core_index,
   output logic [63:0] core_wdata,
-  output logic [4:0]  core_clear,
+  output logic [5:0]  core_clear,
   input  logic        core_done,
   input  logic        core_ok,
   input  logic [63:0] core_rdata
@@ -221,7 +221,7 @@
     core_table = table_select;
     core_index = table_index;
     core_wdata = {staging_hi, staging_lo};
-    core_clear = w_data[12:8];
+    core_clear = w_data[13:8];
   end
 
   // Answer writes
diff -ru a/rtl/margay_core_ctrl.sv b/rtl/margay_core_ctrl.sv
--- a/rtl/margay_core_ctrl.sv	2026-12-26 17:34:45.627113655 +0000
+++ b/rtl/margay_core_ctrl.sv	2026-12-26 17:34:45.818583517 +0000
@@ -28,6 +28,7 @@
   // Map events
   input  logic                 ev_map_cut,
   input  logic                 ev_map_length,
+  input  logic                 ev_map_stale,
 
   // Core access from the AXI domain
   input  logic                 core_req,
@@ -36,7 +37,7 @@
   input  logic [3:0]           core_table,
   input  logic [7:0]           core_index,
   input  logic [63:0]          core_wdata,
-  input  logic [4:0]           core_clear,
+  input  logic [5:0]           core_clear,
   output logic                 core_done,
   output logic                 core_ok,
   output logic [63:0]          core_rdata,
@@ -78,8 +79,8 @@
   logic          frame_done;
   logic          frame_done_next;
   logic          drained;
-  logic [4:0]    sticky;
-  logic [4:0]    events;
+  logic [5:0]    sticky;
+  logic [5:0]    events;
   logic [15:0]   frame_count;
   logic          table_blank;
   logic [4:0]    unit_select;
@@ -169,11 +170,12 @@
     events[2] = valid_pipe[0] & !sof_s0 & frame_done;
     events[3] = ev_map_length;
     events[4] = table_blank;
+    events[5] = ev_map_stale;
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      sticky <= 5'd0;
+      sticky <= 6'd0;
     end else if (start & core_write & (core_op == OP_STATUS)) begin
       sticky <= (sticky & ~core_clear) | events;
     end else begin
@@ -182,7 +184,7 @@
   end
 
   always_comb begin
-    status_word = {19'd0, sticky, 7'd0, vblank};
+    status_word = {18'd0, sticky, 7'd0, vblank};
   end
 
   // Decode the requested table
diff -ru a/rtl/margay_map.sv b/rtl/margay_map.sv
--- a/rtl/margay_map.sv	2026-12-26 17:34:45.627369906 +0000
+++ b/rtl/margay_map.sv	2026-12-26 17:34:45.816396716 +0000
@@ -5,6 +5,7 @@
   input  logic        gclk,
   input  logic        v_s0,
   input  logic        sof_s0,
+  input  logic        sof_s2,
   input  logic        eol_s0,
   input  logic [12:0] width,
   input  logic [12:0] height,
@@ -17,6 +18,7 @@
   output logic        map_ready,
   output logic        ev_map_cut,
   output logic        ev_map_length,
+  output logic        ev_map_stale,
   output logic [15:0] la_s9,
   input  logic        tbl_req,
   /* verilator lint_off UNUSEDSIGNAL */
@@ -50,6 +52,7 @@
   logic [31:0] wdata_even;
   logic [31:0] wdata_odd;
   logic [31:0] bank_rdata [4];
+  logic        map_fresh;
 
   margay_map_position u_position (
     .clk(clk),
@@ -181,6 +184,23 @@
     .rdata(bank_rdata[3])
   );
 
+  // Report a frame that reads a map without a new beat
+  // map_fresh says that a beat was written into the banks since the last
+  // map read of a sof pixel or since the core reset. A beat is written only
+  // in a cycle without a pixel read, and a beat past the map's end is not
+  // written, so each written beat counts for the first sof read after it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      map_fresh <= 1'b0;
+    end else if (beat_load && beat_write) begin
+      map_fresh <= 1'b1;
+    end else if (read_s2 && sof_s2) begin
+      map_fresh <= 1'b0;
+    end
+  end
+
+  assign ev_map_stale = read_s2 && sof_s2 && !map_fresh;
+
   // Return the table word of the last grant
   always_ff @(posedge clk) begin
     if (table_grant) begin
diff -ru a/rtl/margay_pkg.sv b/rtl/margay_pkg.sv
--- a/rtl/margay_pkg.sv	2026-12-26 17:34:45.627580962 +0000
+++ b/rtl/margay_pkg.sv	2026-12-26 17:34:45.814062539 +0000
@@ -8,6 +8,7 @@
   localparam int S_LP = 7;
 
   // Adaptation interpolator
+  localparam int S_MAP_READ = 2;
   localparam int S_MAP_ADDR = 3;
   localparam int S_LA = 9;
 
diff -ru a/rtl/margay_pqe.sv b/rtl/margay_pqe.sv
--- a/rtl/margay_pqe.sv	2026-12-26 17:34:45.627684195 +0000
+++ b/rtl/margay_pqe.sv	2026-12-26 17:34:45.820509929 +0000
@@ -101,13 +101,14 @@
   logic                vblank;
   logic                ev_map_cut;
   logic                ev_map_length;
+  logic                ev_map_stale;
   logic                core_req;
   logic [1:0]          core_op;
   logic                core_write;
   logic [3:0]          core_table;
   logic [7:0]          core_index;
   logic [63:0]         core_wdata;
-  logic [4:0]          core_clear;
+  logic [5:0]          core_clear;
   logic                core_done;
   logic                core_ok;
   logic [63:0]         core_rdata;
@@ -231,6 +232,7 @@
     .gclk(gclk_g1),
     .v_s0(valid_pipe[S_IN]),
     .sof_s0(sof_pipe[S_IN]),
+    .sof_s2(sof_pipe[S_MAP_READ]),
     .eol_s0(eol_pipe[S_IN]),
     .width(shadow_width),
     .height(shadow_height),
@@ -243,6 +245,7 @@
     .map_ready(map_ready),
     .ev_map_cut(ev_map_cut),
     .ev_map_length(ev_map_length),
+    .ev_map_stale(ev_map_stale),
     .la_s9(la_s9),
     .tbl_req(tbl_req[UNIT_MAP]),
     .tbl_write(tbl_write),
@@ -427,6 +430,7 @@
     .vblank(vblank),
     .ev_map_cut(ev_map_cut),
     .ev_map_length(ev_map_length),
+    .ev_map_stale(ev_map_stale),
     .core_req(core_req),
     .core_op(core_op),
     .core_write(core_write),
