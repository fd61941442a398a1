// Map pixel position
module margay_map_position (
  input  logic        clk,
  input  logic        rst,
  input  logic        gclk,
  input  logic        v_s0,
  input  logic        sof_s0,
  input  logic        eol_s0,
  input  logic [12:0] width,
  input  logic [12:0] height,
  output logic        read_s2,
  output logic [7:0]  addr_ee_s2,
  output logic [7:0]  addr_eo_s2,
  output logic [7:0]  addr_oe_s2,
  output logic [7:0]  addr_oo_s2,
  output logic        half_even_s2,
  output logic        half_odd_s2,
  output logic [7:0]  col_weight_s2,
  output logic [7:0]  row_weight_s2
);

  logic        restart;
  logic        v_s1;
  logic        start_s1;
  logic        step_s1;
  logic        eol_last;
  logic [12:0] x_pos;
  logic [12:0] y_pos;
  logic [12:0] width_last;
  logic [12:0] height_last;
  logic        x_full;
  logic        y_full;
  logic        start;
  logic [12:0] x_next;
  logic [12:0] y_next;
  logic        step_next;
  logic [4:0]  row_beats;
  logic [7:0]  base_even;
  logic [7:0]  base_odd;
  logic [5:0]  tile_x;
  logic [4:0]  offset_even_s2;
  logic [3:0]  offset_odd_s2;

  // Saturate the position at the last column and line
  always_comb begin
    width_last = width - 13'd1;
    height_last = height - 13'd1;
    x_full = x_pos >= width_last;
    y_full = y_pos >= height_last;
    start = sof_s0 | restart;
    step_next = 1'b0;
    if (start) begin
      x_next = 13'd0;
      y_next = 13'd0;
    end else if (eol_last) begin
      x_next = 13'd0;
      y_next = y_full ? height_last : y_pos + 13'd1;
      step_next = !y_full && (y_pos[6:0] == 7'h7f);
    end else begin
      x_next = x_full ? width_last : x_pos + 13'd1;
      y_next = y_pos;
    end
  end

  // Count columns and lines of valid pixels
  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b1;
      eol_last <= 1'b0;
      x_pos <= 13'd0;
      y_pos <= 13'd0;
    end else if (v_s0) begin
      restart <= 1'b0;
      eol_last <= eol_s0;
      x_pos <= x_next;
      y_pos <= y_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      v_s1 <= 1'b0;
      start_s1 <= 1'b0;
      step_s1 <= 1'b0;
      read_s2 <= 1'b0;
    end else begin
      v_s1 <= v_s0;
      start_s1 <= v_s0 & start;
      step_s1 <= v_s0 & step_next;
      read_s2 <= v_s1;
    end
  end

  // Track beats per corner row of the frame in progress
  always_ff @(posedge clk) begin
    row_beats <= 5'((7'(width_last[12:7]) + 7'd5) >> 2);
  end

  // Advance the row bases when a line enters a new tile row
  // The even-row banks step when the new tile row is odd, the odd-row banks
  // when it is even, so each base is (row >> 1) * row_beats without a multiplier.
  always_ff @(posedge clk) begin
    if (rst) begin
      base_even <= 8'd0;
      base_odd <= 8'd0;
    end else if (start_s1) begin
      base_even <= 8'd0;
      base_odd <= 8'd0;
    end else if (step_s1) begin
      if (y_pos[7]) begin
        base_even <= base_even + 8'(row_beats);
      end else begin
        base_odd <= base_odd + 8'(row_beats);
      end
    end
  end

  // Register tile offsets, halves and weights
  assign tile_x = x_pos[12:7];

  always_ff @(posedge gclk) begin
    offset_even_s2 <= 5'((7'(tile_x) + 7'd1) >> 2);
    offset_odd_s2 <= tile_x[5:2];
    half_even_s2 <= tile_x[1] ^ tile_x[0];
    half_odd_s2 <= tile_x[1];
    col_weight_s2 <= tile_x[0] ? {1'b0, x_pos[6:0]} : 8'd128 - {1'b0, x_pos[6:0]};
    row_weight_s2 <= y_pos[7] ? {1'b0, y_pos[6:0]} : 8'd128 - {1'b0, y_pos[6:0]};
  end

  // Form the four corner addresses
  always_comb begin
    addr_ee_s2 = base_even + 8'(offset_even_s2);
    addr_eo_s2 = base_even + 8'(offset_odd_s2);
    addr_oe_s2 = base_odd + 8'(offset_even_s2);
    addr_oo_s2 = base_odd + 8'(offset_odd_s2);
  end

endmodule
