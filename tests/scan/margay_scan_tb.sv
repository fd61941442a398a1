// Scan shift bench
`timescale 1ns/1ps
module margay_scan_tb;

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

  margay_pqe dut (.*);

  `include "scan_expect.svh"

  localparam real PERIOD = 5.0;

  int max_length;
  int shifts;
  bit stream [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int flop_errors;
  int flop_unknowns;

  // Run both clocks at the shift period, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) axi_clk = ~axi_clk;

  // Compare a flop's output with the bit that must have reached it
  function automatic void check_flop(logic value, int chain, int position, bit inverted, string name);
    logic expected;
    expected = stream[chain][shifts - position] ^ inverted;
    if ($isunknown(value)) begin
      flop_unknowns++;
      if (flop_unknowns <= 5)
        $display("scan: chain %0d flop %0d (%s) is unknown", chain, position, name);
    end else if (value !== expected) begin
      flop_errors++;
      if (flop_errors <= 5)
        $display("scan: chain %0d flop %0d (%s) holds %b, expected %b", chain, position, name, value, expected);
    end
  endfunction

  initial begin
    int seed;
    int failed;
    logic expected;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    max_length = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > max_length)
        max_length = LENGTH[chain];
    shifts = 2 * max_length + 16;

    // Hold the resets inactive and the design in shift mode
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_en = 1'b1;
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
    scan_in = '0;

    // Shift a random stream into every chain and watch every scan_out
    $display("scan: shifting %0d cycles of %0.1f ns into %0d chains, seed %0d", shifts, PERIOD, CHAINS, seed);
    for (int cycle = 0; cycle <= shifts; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = stream[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (unknowns[chain] <= 3)
              $display("scan: chain %0d scan_out unknown at cycle %0d", chain, cycle);
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan: chain %0d scan_out %b at cycle %0d, expected %b", chain, scan_out[chain], cycle, expected);
          end
        end
        if (cycle < shifts) begin
          stream[chain].push_back($urandom_range(1));
          scan_in[chain] = stream[chain][cycle];
        end
      end
      if (cycle % 200 == 0)
        $display("scan: cycle %0d of %0d", cycle, shifts);
    end

    // Read back every flop after the last shift
    check_flops();
    $display("scan: %0d flops read back, %0d wrong, %0d unknown", FLOPS, flop_errors, flop_unknowns);

    // Report each chain
    failed = (flop_errors + flop_unknowns) != 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      result = (mismatches[chain] == 0 && unknowns[chain] == 0 && compared[chain] > max_length) ? "pass" : "FAIL";
      if (result != "pass")
        failed = 1;
      $display("scan: chain %0d, %0d flops on %s, scan_out %s, %0d bits compared, %0d wrong, %0d unknown: %s",
               chain, LENGTH[chain], CLOCK[chain], INVERTED[chain] ? "inverted" : "true", compared[chain],
               mismatches[chain], unknowns[chain], result);
    end

    if (failed)
      $error("SCAN FAIL");
    else
      $display("SCAN PASS: %0d chains, %0d flops, %0d shifts", CHAINS, FLOPS, shifts);
    $finish;
  end

endmodule
