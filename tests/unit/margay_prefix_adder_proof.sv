// Prefix adder against the plain sum
module margay_prefix_adder_proof #(
  parameter int WIDTH = 23
) (
  input logic [WIDTH-1:0] a,
  input logic [WIDTH-1:0] b
);

  logic [WIDTH-1:0] sum;

  margay_prefix_adder #(
    .WIDTH(WIDTH)
  ) dut (
    .a(a),
    .b(b),
    .sum(sum)
  );

  always_comb begin
    assert (sum == WIDTH'(a + b));
  end

endmodule
