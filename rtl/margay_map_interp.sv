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
  logic [22:0] prod_ee_s6;
  logic [22:0] prod_eo_s6;
  logic [22:0] prod_oe_s6;
  logic [22:0] prod_oo_s6;
  logic [15:0] row_even_s7;
  logic [15:0] row_odd_s7;
  logic [7:0]  weight_even_s7;
  logic [7:0]  weight_odd_s7;
  logic [22:0] prod_even_s8;
  logic [22:0] prod_odd_s8;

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

  // Weight the corners along the row
  always_ff @(posedge gclk) begin
    prod_ee_s6 <= 23'(corner_ee_s5) * 23'(weight_even_s5);
    prod_eo_s6 <= 23'(corner_eo_s5) * 23'(weight_odd_s5);
    prod_oe_s6 <= 23'(corner_oe_s5) * 23'(weight_even_s5);
    prod_oo_s6 <= 23'(corner_oo_s5) * 23'(weight_odd_s5);
  end

  // Round the two row results
  always_ff @(posedge gclk) begin
    row_even_s7 <= 16'((prod_ee_s6 + prod_eo_s6 + 23'd64) >> 7);
    row_odd_s7 <= 16'((prod_oe_s6 + prod_oo_s6 + 23'd64) >> 7);
    weight_even_s7 <= row_weight_s6;
    weight_odd_s7 <= 8'd128 - row_weight_s6;
  end

  // Weight the rows
  always_ff @(posedge gclk) begin
    prod_even_s8 <= 23'(row_even_s7) * 23'(weight_even_s7);
    prod_odd_s8 <= 23'(row_odd_s7) * 23'(weight_odd_s7);
  end

  // Round La
  always_ff @(posedge gclk) begin
    la_s9 <= 16'((prod_even_s8 + prod_odd_s8 + 23'd64) >> 7);
  end

endmodule
