// Single-port 32x46 memory
module margay_sram_32x46 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [4:0]   addr,
  input  logic [45:0]  wdata,
  output logic [45:0]  rdata
);

  logic gclk;

  // Clock the macro only in cycles with an access
  // The gate is enabled by the same register as the chip enable, so the
  // macro sees an edge exactly when ce is high, and always in scan shift.
  margay_clock_gate u_clock_gate (
    .CLK(clk),
    .ENA(ce),
    .SE(scan_en),
    .GCLK(gclk)
  );

  fakeram_32x46 u_macro (
    .clk(gclk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
