// Local curve
module margay_curve #(
  parameter int POLY_ARG_WIDTH = 18
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst,
  input  logic               gclk,

  input  logic               valid_s10,
  input  logic [15:0]        lp_s9,
  input  logic [15:0]        la_s9,
  input  logic [15:0]        band_offset,
  input  logic [11:0]        band_scale,
  output logic signed [20:0] g_s17,

  input  logic               tbl_req,
  input  logic               tbl_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         tbl_bank,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]         tbl_index,
  input  logic [63:0]        tbl_wdata,
  output logic               tbl_fire,
  output logic [63:0]        tbl_rdata
);

  localparam int P = POLY_ARG_WIDTH;

  logic [16:0]         position_s10;
  logic [15:0]         lp_s10;
  logic [8:0]          weight_s11;
  logic                odd_s11;
  logic [P-1:0]        t_s11;
  logic [8:0]          weight_even_s12;
  logic [8:0]          weight_odd_s12;
  logic [P-1:0]        t_s12;
  logic [P-1:0]        sq_s12;
  logic [63:0]         word_even_s13;
  logic [63:0]         word_odd_s13;
  logic [8:0]          weight_even_s13;
  logic [8:0]          weight_odd_s13;
  logic [P-1:0]        t_s13;
  logic [P-1:0]        sq_s13;
  logic signed [23:0]  c0_even_s14;
  logic signed [23:0]  c0_odd_s14;
  logic signed [P+20:0] c1t_even_s14;
  logic signed [P+20:0] c1t_odd_s14;
  logic signed [P+20:0] c2sq_even_s14;
  logic signed [P+20:0] c2sq_odd_s14;
  logic [8:0]          weight_even_s14;
  logic [8:0]          weight_odd_s14;
  logic signed [24:0]  q_even_s15;
  logic signed [24:0]  q_odd_s15;
  logic [8:0]          weight_even_s15;
  logic [8:0]          weight_odd_s15;
  logic signed [24:0]  blend_s16;

  // Scale the distance above the band offset
  logic signed [16:0] distance;
  logic [15:0]        distance_above;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]        position_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign distance = $signed({1'b0, la_s9}) - $signed({1'b0, band_offset});
  assign distance_above = distance[16] ? 16'd0 : distance[15:0];
  assign position_product = distance_above * band_scale + 28'd1024;

  always_ff @(posedge gclk) begin
    position_s10 <= position_product[27:11];
    lp_s10 <= lp_s9;
  end

  // Select band and weight
  // Positions from band 31 up read band 30 at full weight, so band 31 is
  // reached and the odd bank is never addressed past its last band.
  logic       top_band;
  logic [4:0] band;
  logic [8:0] weight;
  logic [3:0] pair_even;
  logic [3:0] pair_odd;
  logic [7:0] read_addr_even;
  logic [7:0] read_addr_odd;

  assign top_band = position_s10 >= 17'd7936;
  assign band = top_band ? 5'd30 : position_s10[12:8];
  assign weight = top_band ? 9'd256 : {1'b0, position_s10[7:0]};
  assign pair_odd = band[4:1];
  assign pair_even = band[4:1] + {3'd0, band[0]};
  assign read_addr_even = {pair_even, lp_s10[15:12]};
  assign read_addr_odd = {pair_odd, lp_s10[15:12]};

  // Form the segment argument
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12+P-1:0] t_field;
  /* verilator lint_on UNUSEDSIGNAL */

  assign t_field = {lp_s10[11:0], {P{1'b0}}};

  always_ff @(posedge gclk) begin
    weight_s11 <= weight;
    odd_s11 <= band[0];
    t_s11 <= t_field[12+P-1:12];
  end

  // Arbitrate the curve banks
  // Pixel reads come first. A table access is granted only in a cycle with
  // no pixel read, and tbl_fire marks the cycle in which the bank input
  // registers hold it.
  logic        grant;
  logic        ram_ce_even;
  logic        ram_ce_odd;
  logic        ram_we;
  logic [7:0]  ram_addr_even;
  logic [7:0]  ram_addr_odd;
  logic [63:0] ram_wdata;
  logic        read_bank;
  logic [63:0] rdata_even;
  logic [63:0] rdata_odd;

  assign grant = tbl_req && !tbl_fire && !valid_s10;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce_even <= 1'b0;
      ram_ce_odd <= 1'b0;
      ram_we <= 1'b0;
      tbl_fire <= 1'b0;
    end else begin
      ram_ce_even <= valid_s10 || (grant && !tbl_bank[0]);
      ram_ce_odd <= valid_s10 || (grant && tbl_bank[0]);
      ram_we <= grant && tbl_write;
      tbl_fire <= grant;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr_even <= valid_s10 ? read_addr_even : tbl_index;
    ram_addr_odd <= valid_s10 ? read_addr_odd : tbl_index;
    ram_wdata <= tbl_wdata;
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      read_bank <= tbl_bank[0];
    end
  end

  assign tbl_rdata = read_bank ? rdata_odd : rdata_even;

  // Curve banks
  margay_sram_256x64 u_curve_even (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce_even),
    .we(ram_we),
    .addr(ram_addr_even),
    .wdata(ram_wdata),
    .rdata(rdata_even)
  );

  margay_sram_256x64 u_curve_odd (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce_odd),
    .we(ram_we),
    .addr(ram_addr_odd),
    .wdata(ram_wdata),
    .rdata(rdata_odd)
  );

  // Square the argument and weight each bank
  // The even bank holds the lower band of the pair when the band is even.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*P-1:0] square;
  /* verilator lint_on UNUSEDSIGNAL */

  assign square = t_s11 * t_s11 + (2*P)'(1 << (P - 1));

  always_ff @(posedge gclk) begin
    sq_s12 <= square[2*P-1:P];
    t_s12 <= t_s11;
    weight_even_s12 <= odd_s11 ? weight_s11 : 9'd256 - weight_s11;
    weight_odd_s12 <= odd_s11 ? 9'd256 - weight_s11 : weight_s11;
  end

  // Register the bank words
  always_ff @(posedge gclk) begin
    word_even_s13 <= rdata_even;
    word_odd_s13 <= rdata_odd;
    t_s13 <= t_s12;
    sq_s13 <= sq_s12;
    weight_even_s13 <= weight_even_s12;
    weight_odd_s13 <= weight_odd_s12;
  end

  // Form the products
  logic signed [P:0] t_signed;
  logic signed [P:0] sq_signed;

  assign t_signed = $signed({1'b0, t_s13});
  assign sq_signed = $signed({1'b0, sq_s13});

  always_ff @(posedge gclk) begin
    c0_even_s14 <= $signed(word_even_s13[63:40]);
    c0_odd_s14 <= $signed(word_odd_s13[63:40]);
    c1t_even_s14 <= $signed(word_even_s13[39:20]) * t_signed;
    c1t_odd_s14 <= $signed(word_odd_s13[39:20]) * t_signed;
    c2sq_even_s14 <= $signed(word_even_s13[19:0]) * sq_signed;
    c2sq_odd_s14 <= $signed(word_odd_s13[19:0]) * sq_signed;
    weight_even_s14 <= weight_even_s13;
    weight_odd_s14 <= weight_odd_s13;
  end

  // Sum and round both quadratics
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [P+24:0] sum_even;
  logic signed [P+24:0] sum_odd;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_even = $signed({c0_even_s14, {P{1'b0}}})
                  + (P+25)'(c1t_even_s14)
                  + (P+25)'(c2sq_even_s14)
                  + $signed((P+25)'(1 << (P - 1)));
  assign sum_odd = $signed({c0_odd_s14, {P{1'b0}}})
                 + (P+25)'(c1t_odd_s14)
                 + (P+25)'(c2sq_odd_s14)
                 + $signed((P+25)'(1 << (P - 1)));

  always_ff @(posedge gclk) begin
    q_even_s15 <= sum_even[P+24:P];
    q_odd_s15 <= sum_odd[P+24:P];
    weight_even_s15 <= weight_even_s14;
    weight_odd_s15 <= weight_odd_s14;
  end

  // Blend the two bands
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] blend;
  /* verilator lint_on UNUSEDSIGNAL */

  assign blend = q_even_s15 * $signed({1'b0, weight_even_s15})
               + q_odd_s15 * $signed({1'b0, weight_odd_s15})
               + 34'sd128;

  always_ff @(posedge gclk) begin
    blend_s16 <= blend[32:8];
  end

  // Clamp the log2 gain
  always_ff @(posedge gclk) begin
    if (blend_s16 < -25'sd1048576) begin
      g_s17 <= -21'sd1048576;
    end else if (blend_s16 > 25'sd262143) begin
      g_s17 <= 21'sd262143;
    end else begin
      g_s17 <= blend_s16[20:0];
    end
  end

endmodule
