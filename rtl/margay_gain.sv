// Gain on R, G and B
module margay_gain (
  input  logic        gclk,
  input  logic [59:0] rgb_s21,
  input  logic [19:0] gain_s21,
  output logic [59:0] rgb_s23
);

  logic [23:0] scaled_s22 [3];

  // Multiply and round each component
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 3; i++) begin
      scaled_s22[i] <= 24'((40'(rgb_s21[20*i +: 20]) * 40'(gain_s21) + 40'd32768) >> 16);
    end
  end

  // Saturate to 20 bits
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 3; i++) begin
      rgb_s23[20*i +: 20] <= (scaled_s22[i][23:20] != 4'd0) ? 20'hFFFFF : scaled_s22[i][19:0];
    end
  end

endmodule
