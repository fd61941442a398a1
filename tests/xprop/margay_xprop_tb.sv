// Four-state reset check
`timescale 1ns/1ps
module margay_xprop_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;

  logic pix_in_valid;
  logic pix_in_sof;
  logic pix_in_eol;
  logic [59:0] pix_in_data;
  logic pix_out_valid;
  logic pix_out_sof;
  logic pix_out_eol;
  logic [35:0] pix_out_data;
  logic map_valid;
  logic map_ready;
  logic map_last;
  logic [63:0] map_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  int errors = 0;

  margay_pqe dut (.*);

  // Run both clocks with aligned rising edges
  always #0.4705 clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;

  // Check every control output after reset
  task automatic check_outputs(input string when);
    logic [9:0] control;
    control = {pix_out_valid, pix_out_sof, pix_out_eol, map_ready, s_axi_awready,
               s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, ^scan_out};
    if ($isunknown(control)) begin
      $display("XPROP FAIL %s: control outputs %b", when, control);
      errors++;
    end
  endtask

  initial begin
    // Start with every register unknown and inputs idle
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_eol = 1'b0;
    pix_in_data = '0;
    map_valid = 1'b0;
    map_last = 1'b0;
    map_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Hold both resets for their minimum length
    $display("xprop: both resets low for 16 clk cycles");
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Let the synchronizers release and sample every cycle for a while
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      check_outputs($sformatf("cycle %0d after release", cycle));
    end

    // Read STATUS after the first sof pixel, whose map read sets MAP_STALE
    // from the flag that the core reset cleared
    @(negedge clk);
    pix_in_valid = 1'b1;
    pix_in_sof = 1'b1;
    @(negedge clk);
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    repeat (8) @(negedge clk);
    s_axi_araddr = 16'h0020;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    #0.1;
    s_axi_arvalid = 1'b0;
    for (int cycle = 0; cycle < 80; cycle++) begin
      @(negedge clk);
      if (s_axi_rvalid === 1'b1)
        break;
    end
    $display("xprop: STATUS %h after the first sof pixel", s_axi_rdata);
    if (s_axi_rvalid !== 1'b1 || $isunknown(s_axi_rdata) || s_axi_rdata[13] !== 1'b1) begin
      $display("XPROP FAIL STATUS read: rvalid %b, data %h, MAP_STALE expected 1", s_axi_rvalid, s_axi_rdata);
      errors++;
    end

    if (errors == 0)
      $display("XPROP PASS: no control output unknown after reset");
    else
      $error("XPROP FAIL: %0d unknown samples", errors);
    $finish;
  end

endmodule
