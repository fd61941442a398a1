// Reset synchronizer
module margay_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;

  // Pass the reset through two stages
  // Neither stage has a clear of its own, so assertion is synchronized as
  // well as release, and every flip-flop behind rst resets at a clock edge.
  always_ff @(posedge clk) begin
    meta <= !rst_n;
    rst <= meta;
  end

endmodule
