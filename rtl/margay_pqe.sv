// Margay-PQE top level
module margay_pqe
  import margay_pkg::*;
#(
  parameter int POLY_ARG_WIDTH = 18
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // Pixel in
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic [59:0] pix_in_data,

  // Pixel out
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic [35:0] pix_out_data,

  // Map stream
  input  logic        map_valid,
  output logic        map_ready,
  input  logic        map_last,
  input  logic [63:0] map_data,

  // AXI4-Lite control
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // Table units on the engine's request vector
  localparam int UNIT_CURVE = 0;
  localparam int UNIT_PQ_R = 1;
  localparam int UNIT_PQ_G = 2;
  localparam int UNIT_PQ_B = 3;
  localparam int UNIT_MAP = 4;

  logic                rst;
  logic                axi_rst;
  logic [S_CODE:0]     valid_pipe;
  logic [S_CODE:0]     sof_pipe;
  logic [S_CODE:0]     eol_pipe;
  logic [3:0]          gate_enable;
  logic                gclk_g1;
  logic                gclk_g2;
  logic                gclk_g3;
  logic                gclk_g4;
  logic [59:0]         rgb_s0;
  logic [59:0]         rgb_g1 [S_IN+1:S_LA];
  logic [59:0]         rgb_g2 [S_LA+1:S_G];
  logic [59:0]         rgb_g3 [S_G+1:S_GAIN];
  logic [15:0]         lp_s7;
  logic [15:0]         lp_s8;
  logic [15:0]         lp_s9;
  logic [15:0]         la_s9;
  logic signed [20:0]  g_s17;
  logic [19:0]         gain_s21;
  logic [59:0]         rgb_s23;
  logic [11:0]         code_r;
  logic [11:0]         code_g;
  logic [11:0]         code_b;
  logic                adapt_en;
  logic [12:0]         frame_width;
  logic [12:0]         frame_height;
  logic [15:0]         band_offset;
  logic [11:0]         band_scale;
  logic                shadow_adapt_en;
  logic [12:0]         shadow_width;
  logic [12:0]         shadow_height;
  logic [15:0]         shadow_band_offset;
  logic [11:0]         shadow_band_scale;
  logic                vblank;
  logic                ev_map_cut;
  logic                ev_map_length;
  logic                ev_map_stale;
  logic                core_req;
  logic [1:0]          core_op;
  logic                core_write;
  logic [3:0]          core_table;
  logic [7:0]          core_index;
  logic [63:0]         core_wdata;
  logic [5:0]          core_clear;
  logic                core_done;
  logic                core_ok;
  logic [63:0]         core_rdata;
  logic [4:0]          tbl_req;
  logic                tbl_write;
  logic [1:0]          tbl_bank;
  logic [7:0]          tbl_index;
  logic [63:0]         tbl_wdata;
  logic [4:0]          tbl_fire;
  logic [4:0][63:0]    tbl_rdata;

  // Synchronize the resets
  margay_reset_sync u_rst_sync_core (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  margay_reset_sync u_rst_sync_axi (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .rst(axi_rst)
  );

  // Capture the pixel and move its flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      sof_pipe <= '0;
      eol_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[S_CODE-1:0], pix_in_valid};
      sof_pipe <= {sof_pipe[S_CODE-1] & valid_pipe[S_CODE-1], sof_pipe[S_CODE-2:0], pix_in_sof};
      eol_pipe <= {eol_pipe[S_CODE-1] & valid_pipe[S_CODE-1], eol_pipe[S_CODE-2:0], pix_in_eol};
    end
  end

  always_ff @(posedge clk) begin
    rgb_s0 <= pix_in_data;
  end

  // Gate the datapath clocks
  // A group opens whenever a valid pixel is about to enter any of its
  // stages, and during reset.
  always_comb begin
    gate_enable[0] = rst | (|valid_pipe[S_LA-1:S_IN]);
    gate_enable[1] = rst | (|valid_pipe[S_G-1:S_LA]);
    gate_enable[2] = rst | (|valid_pipe[S_RGB_GAINED-1:S_G]);
    gate_enable[3] = rst | (|valid_pipe[S_CODE-2:S_RGB_GAINED]);
  end

  margay_clock_gate u_clock_gate_g1 (
    .CLK(clk),
    .ENA(gate_enable[0]),
    .SE(scan_en),
    .GCLK(gclk_g1)
  );

  margay_clock_gate u_clock_gate_g2 (
    .CLK(clk),
    .ENA(gate_enable[1]),
    .SE(scan_en),
    .GCLK(gclk_g2)
  );

  margay_clock_gate u_clock_gate_g3 (
    .CLK(clk),
    .ENA(gate_enable[2]),
    .SE(scan_en),
    .GCLK(gclk_g3)
  );

  margay_clock_gate u_clock_gate_g4 (
    .CLK(clk),
    .ENA(gate_enable[3]),
    .SE(scan_en),
    .GCLK(gclk_g4)
  );

  // Delay R, G and B to the gain stage
  always_ff @(posedge gclk_g1) begin
    rgb_g1[S_IN+1] <= rgb_s0;
    for (int stage = S_IN + 2; stage <= S_LA; stage++) begin
      rgb_g1[stage] <= rgb_g1[stage-1];
    end
  end

  always_ff @(posedge gclk_g2) begin
    rgb_g2[S_LA+1] <= rgb_g1[S_LA];
    for (int stage = S_LA + 2; stage <= S_G; stage++) begin
      rgb_g2[stage] <= rgb_g2[stage-1];
    end
  end

  always_ff @(posedge gclk_g3) begin
    rgb_g3[S_G+1] <= rgb_g2[S_G];
    for (int stage = S_G + 2; stage <= S_GAIN; stage++) begin
      rgb_g3[stage] <= rgb_g3[stage-1];
    end
  end

  // Delay Lp to the curve
  always_ff @(posedge gclk_g1) begin
    lp_s8 <= lp_s7;
    lp_s9 <= lp_s8;
  end

  // Luminance and log2
  margay_luma #(
    .POLY_ARG_WIDTH(POLY_ARG_WIDTH)
  ) u_luma (
    .gclk(gclk_g1),
    .rgb_s0(rgb_s0),
    .lp_s7(lp_s7)
  );

  // Adaptation map
  margay_map u_map (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .gclk(gclk_g1),
    .v_s0(valid_pipe[S_IN]),
    .sof_s0(sof_pipe[S_IN]),
    .sof_s2(sof_pipe[S_MAP_READ]),
    .eol_s2(eol_pipe[S_MAP_READ]),
    .eol_s0(eol_pipe[S_IN]),
    .width(shadow_width),
    .height(shadow_height),
    .vblank(vblank),
    .reg_width(frame_width),
    .reg_height(frame_height),
    .map_valid(map_valid),
    .map_last(map_last),
    .map_data(map_data),
    .map_ready(map_ready),
    .ev_map_cut(ev_map_cut),
    .ev_map_length(ev_map_length),
    .ev_map_stale(ev_map_stale),
    .la_s9(la_s9),
    .tbl_req(tbl_req[UNIT_MAP]),
    .tbl_write(tbl_write),
    .tbl_wdata(tbl_wdata),
    .tbl_bank(tbl_bank),
    .tbl_index(tbl_index),
    .tbl_fire(tbl_fire[UNIT_MAP]),
    .tbl_rdata(tbl_rdata[UNIT_MAP])
  );

  // Local curve
  margay_curve #(
    .POLY_ARG_WIDTH(POLY_ARG_WIDTH)
  ) u_curve (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .gclk(gclk_g2),
    .valid_s10(valid_pipe[S_CURVE_ADDR-1]),
    .lp_s9(lp_s9),
    .la_s9(la_s9),
    .band_offset(shadow_band_offset),
    .band_scale(shadow_band_scale),
    .g_s17(g_s17),
    .tbl_req(tbl_req[UNIT_CURVE]),
    .tbl_write(tbl_write),
    .tbl_bank(tbl_bank),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_fire(tbl_fire[UNIT_CURVE]),
    .tbl_rdata(tbl_rdata[UNIT_CURVE])
  );

  // Exp2 of the log gain
  margay_exp2 #(
    .POLY_ARG_WIDTH(POLY_ARG_WIDTH)
  ) u_exp2 (
    .gclk(gclk_g3),
    .g_s17(g_s17),
    .adapt_en(shadow_adapt_en),
    .gain_s21(gain_s21)
  );

  // Gain on R, G and B
  margay_gain u_gain (
    .gclk(gclk_g3),
    .rgb_s21(rgb_g3[S_GAIN]),
    .gain_s21(gain_s21),
    .rgb_s23(rgb_s23)
  );

  // PQ encoders
  margay_pq #(
    .POLY_ARG_WIDTH(POLY_ARG_WIDTH)
  ) u_pq_r (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .gclk(gclk_g4),
    .valid_s23(valid_pipe[S_PQ_ADDR-1]),
    .v_s23(rgb_s23[59:40]),
    .code_d(code_r),
    .tbl_req(tbl_req[UNIT_PQ_R]),
    .tbl_write(tbl_write),
    .tbl_bank(tbl_bank),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_fire(tbl_fire[UNIT_PQ_R]),
    .tbl_rdata(tbl_rdata[UNIT_PQ_R])
  );

  margay_pq #(
    .POLY_ARG_WIDTH(POLY_ARG_WIDTH)
  ) u_pq_g (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .gclk(gclk_g4),
    .valid_s23(valid_pipe[S_PQ_ADDR-1]),
    .v_s23(rgb_s23[39:20]),
    .code_d(code_g),
    .tbl_req(tbl_req[UNIT_PQ_G]),
    .tbl_write(tbl_write),
    .tbl_bank(tbl_bank),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_fire(tbl_fire[UNIT_PQ_G]),
    .tbl_rdata(tbl_rdata[UNIT_PQ_G])
  );

  margay_pq #(
    .POLY_ARG_WIDTH(POLY_ARG_WIDTH)
  ) u_pq_b (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .gclk(gclk_g4),
    .valid_s23(valid_pipe[S_PQ_ADDR-1]),
    .v_s23(rgb_s23[19:0]),
    .code_d(code_b),
    .tbl_req(tbl_req[UNIT_PQ_B]),
    .tbl_write(tbl_write),
    .tbl_bank(tbl_bank),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_fire(tbl_fire[UNIT_PQ_B]),
    .tbl_rdata(tbl_rdata[UNIT_PQ_B])
  );

  // Register the codes at the pins
  // The register clears in reset and in every cycle without a pixel, so the
  // bus stays at zero in blanking.
  always_ff @(posedge clk) begin
    if (rst || !valid_pipe[S_CODE-1]) begin
      pix_out_data <= '0;
    end else begin
      pix_out_data <= {code_r, code_g, code_b};
    end
  end

  always_comb begin
    pix_out_valid = valid_pipe[S_CODE];
    pix_out_sof = sof_pipe[S_CODE];
    pix_out_eol = eol_pipe[S_CODE];
  end

  // Leave the scan outputs to the chain stitching
  always_comb begin
    scan_out = 9'd0;
  end

  // Control registers
  margay_axi u_axi (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .adapt_en(adapt_en),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .band_offset(band_offset),
    .band_scale(band_scale),
    .core_req(core_req),
    .core_op(core_op),
    .core_write(core_write),
    .core_table(core_table),
    .core_index(core_index),
    .core_wdata(core_wdata),
    .core_clear(core_clear),
    .core_done(core_done),
    .core_ok(core_ok),
    .core_rdata(core_rdata)
  );

  // Core control and table engine
  margay_core_ctrl u_core_ctrl (
    .clk(clk),
    .rst(rst),
    .valid_pipe(valid_pipe[S_PQ_ADDR-1:0]),
    .sof_s0(sof_pipe[S_IN]),
    .eol_s0(eol_pipe[S_IN]),
    .adapt_en(adapt_en),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .band_offset(band_offset),
    .band_scale(band_scale),
    .shadow_adapt_en(shadow_adapt_en),
    .shadow_width(shadow_width),
    .shadow_height(shadow_height),
    .shadow_band_offset(shadow_band_offset),
    .shadow_band_scale(shadow_band_scale),
    .vblank(vblank),
    .ev_map_cut(ev_map_cut),
    .ev_map_length(ev_map_length),
    .ev_map_stale(ev_map_stale),
    .core_req(core_req),
    .core_op(core_op),
    .core_write(core_write),
    .core_table(core_table),
    .core_index(core_index),
    .core_wdata(core_wdata),
    .core_clear(core_clear),
    .core_done(core_done),
    .core_ok(core_ok),
    .core_rdata(core_rdata),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_bank(tbl_bank),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_fire(tbl_fire),
    .tbl_rdata(tbl_rdata)
  );

endmodule
