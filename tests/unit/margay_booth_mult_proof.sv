// Booth multiplier against the plain product
module margay_booth_mult_proof #(
  parameter int               A_WIDTH = 16,
  parameter int               B_WIDTH = 8,
  parameter int               WIDTH = A_WIDTH + B_WIDTH,
  parameter logic [WIDTH-1:0] ADDEND = '0,
  parameter bit               SUMMED = 1'b0
) (
  input logic [A_WIDTH-1:0] a,
  input logic [B_WIDTH-1:0] b
);

  logic [WIDTH-1:0] sum_word;
  logic [WIDTH-1:0] carry_word;

  margay_booth_mult #(
    .A_WIDTH(A_WIDTH),
    .B_WIDTH(B_WIDTH),
    .WIDTH(WIDTH),
    .ADDEND(ADDEND),
    .SUMMED(SUMMED)
  ) dut (
    .a(a),
    .b(b),
    .sum_word(sum_word),
    .carry_word(carry_word)
  );

  always_comb begin
    assert (WIDTH'(sum_word + carry_word) == WIDTH'(WIDTH'(a) * WIDTH'(b) + ADDEND));
    assert (!SUMMED || carry_word == '0);
  end

endmodule
