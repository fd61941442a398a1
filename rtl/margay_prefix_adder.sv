// Kogge-Stone adder
module margay_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Bit i of level l covers bits i - 2^l + 1 to i
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] generates  [LEVELS+1];
  logic [WIDTH-1:0] propagates [LEVELS+1];
  /* verilator lint_on UNUSEDSIGNAL */

  // Form generate and propagate of each bit
  assign generates[0] = a & b;
  assign propagates[0] = a ^ b;

  // Combine spans of doubling length
  for (genvar l = 1; l <= LEVELS; l++) begin : level
    localparam int SPAN = 1 << (l - 1);
    for (genvar i = 0; i < WIDTH; i++) begin : node
      if (i >= SPAN) begin : combine
        assign generates[l][i] = generates[l-1][i] | (propagates[l-1][i] & generates[l-1][i-SPAN]);
        assign propagates[l][i] = propagates[l-1][i] & propagates[l-1][i-SPAN];
      end else begin : pass
        assign generates[l][i] = generates[l-1][i];
        assign propagates[l][i] = propagates[l-1][i];
      end
    end
  end

  // Add the carries into each bit
  assign sum[0] = propagates[0][0];
  for (genvar i = 1; i < WIDTH; i++) begin : bits
    assign sum[i] = propagates[0][i] ^ generates[LEVELS][i-1];
  end

endmodule
