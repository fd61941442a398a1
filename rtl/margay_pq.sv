// PQ encoder for one component
module margay_pq #(
  parameter int POLY_ARG_WIDTH = 18
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        gclk,

  input  logic        valid_s23,
  input  logic [19:0] v_s23,
  output logic [11:0] code_d,

  input  logic        tbl_req,
  input  logic        tbl_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  tbl_bank,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  tbl_index,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tbl_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        tbl_fire,
  output logic [63:0] tbl_rdata
);

  localparam int P = POLY_ARG_WIDTH;

  logic [19:0]          v_s24;
  logic [4:0]           shift_s24;
  logic [P-1:0]         t_s25;
  logic [45:0]          word_s26;
  logic [P-1:0]         t_s26;
  logic [P-1:0]         sq_s26;
  logic [15:0]          c0_s27;
  logic signed [P+16:0] c1t_s27;
  logic signed [P+14:0] c2sq_s27;
  logic signed [14:0]   code_s28;

  // Find the leading one
  logic [4:0] lead;

  always_comb begin
    lead = 5'd0;
    for (int i = 1; i < 20; i++) begin
      if (v_s23[i]) begin
        lead = 5'(i);
      end
    end
  end

  // Select the segment
  // Values below 32 use two linear segments of 16 codes. Above, each octave
  // from bit e is split in two by the bit below the leading one.
  logic       linear;
  logic       half;
  logic [4:0] segment;
  logic [4:0] shift;

  assign linear = v_s23[19:5] == 15'd0;
  assign half = v_s23[lead - 5'd1];
  assign segment = linear ? {4'd0, v_s23[4]} : {lead[3:0] - 4'd4, half};
  assign shift = linear ? 5'd14 : 5'd19 - lead;

  always_ff @(posedge gclk) begin
    v_s24 <= v_s23;
    shift_s24 <= shift;
  end

  // Arbitrate the table
  // Pixel reads come first. A table access is granted only in a cycle with
  // no pixel read, and tbl_fire marks the cycle in which the table input
  // registers hold it.
  logic        grant;
  logic        ram_ce;
  logic        ram_we;
  logic [4:0]  ram_addr;
  logic [45:0] ram_wdata;
  logic [45:0] rdata;

  assign grant = tbl_req && !tbl_fire && !valid_s23;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      tbl_fire <= 1'b0;
    end else begin
      ram_ce <= valid_s23 || grant;
      ram_we <= grant && tbl_write;
      tbl_fire <= grant;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= valid_s23 ? segment : tbl_index[4:0];
    ram_wdata <= tbl_wdata[45:0];
  end

  assign tbl_rdata = {18'd0, rdata};

  margay_sram_32x46 u_table (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(rdata)
  );

  // Normalize the argument
  // The shift leaves the bits below the segment's own top bits at bit 17.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]   normalized;
  logic [17:0]   t_field;
  /* verilator lint_on UNUSEDSIGNAL */

  assign normalized = v_s24 << shift_s24;
  assign t_field = normalized[17:0];

  always_ff @(posedge gclk) begin
    t_s25 <= t_field[17:18-P];
  end

  // Square the argument and register the table word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*P-1:0] square;
  /* verilator lint_on UNUSEDSIGNAL */

  assign square = t_s25 * t_s25 + (2*P)'(1 << (P - 1));

  always_ff @(posedge gclk) begin
    word_s26 <= rdata;
    t_s26 <= t_s25;
    sq_s26 <= square[2*P-1:P];
  end

  // Form the products
  always_ff @(posedge gclk) begin
    c0_s27 <= word_s26[45:30];
    c1t_s27 <= $signed(word_s26[29:14]) * $signed({1'b0, t_s26});
    c2sq_s27 <= $signed(word_s26[13:0]) * $signed({1'b0, sq_s26});
  end

  // Sum and round to a code
  // Both roundings are folded into one constant, because a floor of a floor
  // equals one floor of the whole division.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [P+18:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = $signed({3'd0, c0_s27, {P{1'b0}}})
             + (P+19)'(c1t_s27)
             + (P+19)'(c2sq_s27)
             + $signed((P+19)'((1 << (P - 1)) + (1 << (P + 3))));

  always_ff @(posedge gclk) begin
    code_s28 <= sum[P+18:P+4];
  end

  // Clamp to 12 bits
  always_comb begin
    if (code_s28[14]) begin
      code_d = 12'd0;
    end else if (code_s28[13:12] != 2'd0) begin
      code_d = 12'hFFF;
    end else begin
      code_d = code_s28[11:0];
    end
  end

endmodule
