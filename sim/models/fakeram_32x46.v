// Simulation model of fakeram_32x46
// Writes replace the word, and read data holds while ce_in is low, unlike
// the kit's model, which ORs a write into the stored word.
module fakeram_32x46 (
  output reg [45:0] rd_out,
  input      [4:0]  addr_in,
  input             we_in,
  input      [45:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [45:0] mem [0:31];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
