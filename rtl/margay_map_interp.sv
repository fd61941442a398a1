// Map bilinear interpolation
module margay_map_interp (
  input  logic        gclk,
  input  logic [31:0] rdata_ee,
  input  logic [31:0] rdata_eo,
  input  logic [31:0] rdata_oe,
  input  logic [31:0] rdata_oo,
  input  logic        half_even_s2,
  input  logic        half_odd_s2,
  input  logic [7:0]  col_weight_s2,
  input  logic [7:0]  row_weight_s2,
  output logic [15:0] la_s9
);

  logic        half_even_s3;
  logic        half_odd_s3;
  logic        half_even_s4;
  logic        half_odd_s4;
  logic [7:0]  col_weight_s3;
  logic [7:0]  col_weight_s4;
  logic [7:0]  row_weight_s3;
  logic [7:0]  row_weight_s4;
  logic [7:0]  row_weight_s5;
  logic [7:0]  row_weight_s6;
  logic [15:0] corner_ee_s5;
  logic [15:0] corner_eo_s5;
  logic [15:0] corner_oe_s5;
  logic [15:0] corner_oo_s5;
  logic [7:0]  weight_even_s5;
  logic [7:0]  weight_odd_s5;
  logic [22:0] row_even_sum_s6;
  logic [22:0] row_even_carry_s6;
  logic [22:0] row_odd_sum_s6;
  logic [22:0] row_odd_carry_s6;
  logic [15:0] row_even_s7;
  logic [15:0] row_odd_s7;
  logic [7:0]  weight_even_s7;
  logic [7:0]  weight_odd_s7;
  logic [22:0] la_sum_s8;
  logic [22:0] la_carry_s8;

  // Carry the corner selects through the bank read
  always_ff @(posedge gclk) begin
    half_even_s3 <= half_even_s2;
    half_odd_s3 <= half_odd_s2;
    half_even_s4 <= half_even_s3;
    half_odd_s4 <= half_odd_s3;
    col_weight_s3 <= col_weight_s2;
    col_weight_s4 <= col_weight_s3;
    row_weight_s3 <= row_weight_s2;
    row_weight_s4 <= row_weight_s3;
    row_weight_s5 <= row_weight_s4;
    row_weight_s6 <= row_weight_s5;
  end

  // Select the corner half-words
  always_ff @(posedge gclk) begin
    corner_ee_s5 <= half_even_s4 ? rdata_ee[31:16] : rdata_ee[15:0];
    corner_eo_s5 <= half_odd_s4 ? rdata_eo[31:16] : rdata_eo[15:0];
    corner_oe_s5 <= half_even_s4 ? rdata_oe[31:16] : rdata_oe[15:0];
    corner_oo_s5 <= half_odd_s4 ? rdata_oo[31:16] : rdata_oo[15:0];
    weight_even_s5 <= col_weight_s4;
    weight_odd_s5 <= 8'd128 - col_weight_s4;
  end

  // Compress four words to a carry-save pair, modulo 2^23
  function automatic logic [45:0] compress(logic [22:0] w, logic [22:0] x, logic [22:0] y, logic [22:0] z);
    logic [22:0] first_sum;
    logic [22:0] first_majority;
    logic [22:0] first_carry;
    logic [22:0] second_majority;
    first_sum = w ^ x ^ y;
    first_majority = (w & x) | (y & (w ^ x));
    first_carry = {first_majority[21:0], 1'b0};
    second_majority = (first_sum & first_carry) | (z & (first_sum ^ first_carry));
    return {first_sum ^ first_carry ^ z, second_majority[21:0], 1'b0};
  endfunction

  // Weight the corners along the row
  // Each row sum is kept as a carry-save pair across stage 6 and added in
  // stage 7. The rounding constant goes into the tree of the even corner.
  logic [22:0] ee_sum;
  logic [22:0] ee_carry;
  logic [22:0] eo_sum;
  logic [22:0] eo_carry;
  logic [22:0] oe_sum;
  logic [22:0] oe_carry;
  logic [22:0] oo_sum;
  logic [22:0] oo_carry;

  margay_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(8),
    .WIDTH(23),
    .ADDEND(23'd64)
  ) u_mult_ee (
    .a(corner_ee_s5),
    .b(weight_even_s5),
    .sum_word(ee_sum),
    .carry_word(ee_carry)
  );

  margay_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(8),
    .WIDTH(23)
  ) u_mult_eo (
    .a(corner_eo_s5),
    .b(weight_odd_s5),
    .sum_word(eo_sum),
    .carry_word(eo_carry)
  );

  margay_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(8),
    .WIDTH(23),
    .ADDEND(23'd64)
  ) u_mult_oe (
    .a(corner_oe_s5),
    .b(weight_even_s5),
    .sum_word(oe_sum),
    .carry_word(oe_carry)
  );

  margay_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(8),
    .WIDTH(23)
  ) u_mult_oo (
    .a(corner_oo_s5),
    .b(weight_odd_s5),
    .sum_word(oo_sum),
    .carry_word(oo_carry)
  );

  logic [22:0] row_even_sum;
  logic [22:0] row_even_carry;
  logic [22:0] row_odd_sum;
  logic [22:0] row_odd_carry;

  assign {row_even_sum, row_even_carry} = compress(ee_sum, ee_carry, eo_sum, eo_carry);
  assign {row_odd_sum, row_odd_carry} = compress(oe_sum, oe_carry, oo_sum, oo_carry);

  always_ff @(posedge gclk) begin
    row_even_sum_s6 <= row_even_sum;
    row_even_carry_s6 <= row_even_carry;
    row_odd_sum_s6 <= row_odd_sum;
    row_odd_carry_s6 <= row_odd_carry;
  end

  // Round the two row results
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] row_even;
  logic [22:0] row_odd;
  /* verilator lint_on UNUSEDSIGNAL */

  margay_prefix_adder #(
    .WIDTH(23)
  ) u_row_even_adder (
    .a(row_even_sum_s6),
    .b(row_even_carry_s6),
    .sum(row_even)
  );

  margay_prefix_adder #(
    .WIDTH(23)
  ) u_row_odd_adder (
    .a(row_odd_sum_s6),
    .b(row_odd_carry_s6),
    .sum(row_odd)
  );

  always_ff @(posedge gclk) begin
    row_even_s7 <= row_even[22:7];
    row_odd_s7 <= row_odd[22:7];
    weight_even_s7 <= row_weight_s6;
    weight_odd_s7 <= 8'd128 - row_weight_s6;
  end

  // Weight the rows
  logic [22:0] even_sum;
  logic [22:0] even_carry;
  logic [22:0] odd_sum;
  logic [22:0] odd_carry;

  margay_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(8),
    .WIDTH(23),
    .ADDEND(23'd64)
  ) u_mult_even (
    .a(row_even_s7),
    .b(weight_even_s7),
    .sum_word(even_sum),
    .carry_word(even_carry)
  );

  margay_booth_mult #(
    .A_WIDTH(16),
    .B_WIDTH(8),
    .WIDTH(23)
  ) u_mult_odd (
    .a(row_odd_s7),
    .b(weight_odd_s7),
    .sum_word(odd_sum),
    .carry_word(odd_carry)
  );

  logic [22:0] la_sum;
  logic [22:0] la_carry;

  assign {la_sum, la_carry} = compress(even_sum, even_carry, odd_sum, odd_carry);

  always_ff @(posedge gclk) begin
    la_sum_s8 <= la_sum;
    la_carry_s8 <= la_carry;
  end

  // Round La
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] la;
  /* verilator lint_on UNUSEDSIGNAL */

  margay_prefix_adder #(
    .WIDTH(23)
  ) u_la_adder (
    .a(la_sum_s8),
    .b(la_carry_s8),
    .sum(la)
  );

  always_ff @(posedge gclk) begin
    la_s9 <= la[22:7];
  end

endmodule
