// Exp2 of the log2 gain
module margay_exp2
  import margay_tables_pkg::*;
#(
  parameter int POLY_ARG_WIDTH = 18
) (
  input  logic               gclk,
  input  logic signed [20:0] g_s17,
  input  logic               adapt_en,
  output logic [19:0]        gain_s21
);

  localparam int P = POLY_ARG_WIDTH;

  logic [19:0]  c0_s18;
  logic [15:0]  c1_s18;
  logic [9:0]   c2_s18;
  logic [P-1:0] t_s18;
  logic [P-1:0] sq_s18;
  logic [4:0]   shift_s18;
  logic [19:0]  c0_s19;
  logic [P+15:0] c1t_s19;
  logic [P+9:0] c2sq_s19;
  logic [4:0]   shift_s19;
  logic [19:0]  mantissa_s20;
  logic [4:0]   shift_s20;

  // Split the exponent and square the argument
  // The shift is 3 - n for n = -16 to 3, that is 0 to 19.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12+P-1:0] t_field;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [P-1:0]    t;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*P-1:0]  square;
  /* verilator lint_on UNUSEDSIGNAL */

  assign t_field = {g_s17[11:0], {P{1'b0}}};
  assign t = t_field[12+P-1:12];
  assign square = t * t + (2*P)'(1 << (P - 1));

  // The widths hold every exp2 entry, all of which are positive.
  always_ff @(posedge gclk) begin
    c0_s18 <= EXP2_C0[g_s17[15:12]][19:0];
    c1_s18 <= EXP2_C1[g_s17[15:12]][15:0];
    c2_s18 <= EXP2_C2[g_s17[15:12]][9:0];
    t_s18 <= t;
    sq_s18 <= square[2*P-1:P];
    shift_s18 <= 5'd3 - g_s17[20:16];
  end

  // Form the products
  always_ff @(posedge gclk) begin
    c0_s19 <= c0_s18;
    c1t_s19 <= c1_s18 * t_s18;
    c2sq_s19 <= c2_s18 * sq_s18;
    shift_s19 <= shift_s18;
  end

  // Sum and round the mantissa
  // No clamp is built. For every argument that a 12-bit fraction can give,
  // the mantissa stays between 2^19 and 2^20 - 11 at any P from 14 to 18.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [P+19:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = {c0_s19, {P{1'b0}}}
             + (P+20)'(c1t_s19)
             + (P+20)'(c2sq_s19)
             + (P+20)'(1 << (P - 1));

  always_ff @(posedge gclk) begin
    mantissa_s20 <= sum[P+19:P];
    shift_s20 <= shift_s19;
  end

  // Shift and round to Q4.16
  // Shifting m * 2 right by the full amount and then halving with a carry in
  // rounds half up also for a shift of 0.
  logic [20:0] halves;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign halves = {mantissa_s20, 1'b0} >> shift_s20;
  assign rounded = halves + 21'd1;

  always_ff @(posedge gclk) begin
    gain_s21 <= adapt_en ? rounded[20:1] : 20'h10000;
  end

endmodule
