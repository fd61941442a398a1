// Luminance and log2
module margay_luma
  import margay_tables_pkg::*;
#(
  parameter int POLY_ARG_WIDTH = 18
) (
  input  logic        gclk,
  input  logic [59:0] rgb_s0,
  output logic [15:0] lp_s7
);

  localparam int P = POLY_ARG_WIDTH;

  logic [19:0]        y_s1;
  logic [19:0]        y_s2;
  logic [4:0]         lead_s2;
  logic [3:0]         segment_s3;
  logic [P-1:0]       t_s3;
  logic [4:0]         lead_s3;
  logic [15:0]        c0_s4;
  logic [12:0]        c1_s4;
  logic signed [8:0]  c2_s4;
  logic [P-1:0]       t_s4;
  logic [P-1:0]       sq_s4;
  logic [4:0]         lead_s4;
  logic [15:0]        c0_s5;
  logic [P+12:0]      c1t_s5;
  logic signed [P+8:0] c2sq_s5;
  logic [4:0]         lead_s5;
  logic [11:0]        fraction_s6;
  logic [4:0]         lead_s6;

  // Weight and round the components
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] weighted;
  /* verilator lint_on UNUSEDSIGNAL */

  assign weighted = 36'd17216 * 36'(rgb_s0[59:40])
                  + 36'd44433 * 36'(rgb_s0[39:20])
                  + 36'd3886 * 36'(rgb_s0[19:0])
                  + 36'd32768;

  always_ff @(posedge gclk) begin
    y_s1 <= weighted[35:16];
  end

  // Find the leading one
  logic [4:0] lead;

  always_comb begin
    lead = 5'd0;
    for (int i = 1; i < 20; i++) begin
      if (y_s1[i]) begin
        lead = 5'(i);
      end
    end
  end

  always_ff @(posedge gclk) begin
    y_s2 <= y_s1;
    lead_s2 <= lead;
  end

  // Normalize below the leading one
  // Y = 0 is shifted like Y = 1. Both give a zero fraction in segment 0,
  // whose quadratic is 0 at t = 0, so both leave Lp = 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]     normalized;
  logic [15+P-1:0] fraction_field;
  /* verilator lint_on UNUSEDSIGNAL */

  assign normalized = y_s2 << (5'd19 - lead_s2);
  assign fraction_field = {normalized[14:0], {P{1'b0}}};

  always_ff @(posedge gclk) begin
    segment_s3 <= normalized[18:15];
    t_s3 <= fraction_field[15+P-1:15];
    lead_s3 <= lead_s2;
  end

  // Square the argument and select the segment
  // The widths hold every log2 entry: c0 and c1 are positive, c2 negative.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*P-1:0] square;
  /* verilator lint_on UNUSEDSIGNAL */

  assign square = t_s3 * t_s3 + (2*P)'(1 << (P - 1));

  always_ff @(posedge gclk) begin
    sq_s4 <= square[2*P-1:P];
    t_s4 <= t_s3;
    c0_s4 <= LOG2_C0[segment_s3][15:0];
    c1_s4 <= LOG2_C1[segment_s3][12:0];
    c2_s4 <= LOG2_C2[segment_s3][8:0];
    lead_s4 <= lead_s3;
  end

  // Form the products
  always_ff @(posedge gclk) begin
    c1t_s5 <= c1_s4 * t_s4;
    c2sq_s5 <= c2_s4 * $signed({1'b0, sq_s4});
    c0_s5 <= c0_s4;
    lead_s5 <= lead_s4;
  end

  // Sum and round to Q5.11
  // Both roundings of the specification are folded into one constant,
  // because a floor of a floor equals one floor of the whole division.
  // The result is 0 to 2048, so the saturation of Lp at 65535 never acts.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [P+17:0] accumulator;
  /* verilator lint_on UNUSEDSIGNAL */

  assign accumulator = $signed({2'b0, c0_s5, {P{1'b0}}})
                     + $signed({5'b0, c1t_s5})
                     + (P+18)'(c2sq_s5)
                     + $signed((P+18)'((1 << (P - 1)) + (1 << (P + 4))));

  always_ff @(posedge gclk) begin
    fraction_s6 <= accumulator[P+16:P+5];
    lead_s6 <= lead_s5;
  end

  // Add the exponent
  always_ff @(posedge gclk) begin
    lp_s7 <= {lead_s6, 11'd0} + {4'd0, fraction_s6};
  end

endmodule
