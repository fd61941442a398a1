// Gain unit testbench
module margay_gain_tb #(
  parameter int P = 16
);

  localparam int MAX_COUNT = 1 << 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic gate_latch;
  logic gclk;

  logic        valid [21:23];
  int          index [21:23];
  logic [59:0] rgb_s21;
  logic [19:0] gain_s21;
  logic [59:0] rgb_s23;

  logic [139:0] vectors [MAX_COUNT];

  int count = 0;
  int errors = 0;
  int checked = 0;

  always #5 clk = !clk;

  // Gate stages 18 to 23 like the top
  logic gate_enable;

  always_comb begin
    gate_enable = rst;
    for (int k = 21; k <= 22; k++) begin
      gate_enable = gate_enable || valid[k];
    end
  end

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign gclk = clk && gate_latch;

  margay_gain dut (
    .gclk(gclk),
    .rgb_s21(rgb_s21),
    .gain_s21(gain_s21),
    .rgb_s23(rgb_s23)
  );

  // Drive pixels into stage 21
  int next_pixel = 0;
  int idle = 0;

  always_ff @(posedge clk) begin
    if (rst || idle > 0 || next_pixel >= count || $urandom_range(9) < 3) begin
      valid[21] <= 1'b0;
      index[21] <= -1;
      rgb_s21 <= {$urandom, $urandom};
      gain_s21 <= 20'($urandom);
      if (idle > 0) begin
        idle <= idle - 1;
      end else if ($urandom_range(199) == 0) begin
        idle <= $urandom_range(40);
      end
    end else begin
      valid[21] <= 1'b1;
      index[21] <= next_pixel;
      {gain_s21, rgb_s21} <= vectors[next_pixel][139:60];
      next_pixel <= next_pixel + 1;
    end
    for (int k = 22; k <= 23; k++) begin
      valid[k] <= rst ? 1'b0 : valid[k-1];
      index[k] <= index[k-1];
    end
  end

  // Check every pixel at stage 23
  always @(negedge clk) begin
    if (valid[23]) begin
      if (rgb_s23 !== vectors[index[23]][59:0]) begin
        errors++;
        if (errors < 10) begin
          $display("pixel %0d: rgb %h, expected %h", index[23], rgb_s23,
                   vectors[index[23]][59:0]);
        end
      end
      checked++;
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("BENCH FAIL no +vectors folder");
      $finish;
    end
    if (!$value$plusargs("count=%d", count) || count > MAX_COUNT) begin
      $display("BENCH FAIL no +count, or more than %0d", MAX_COUNT);
      $finish;
    end
    $readmemh({folder, "/gain.hex"}, vectors);
    for (int k = 21; k <= 23; k++) begin
      valid[k] = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst = 1'b0;

    $display("streaming %0d pixels", count);
    wait (next_pixel == count);
    repeat (20) @(posedge clk);

    $display("checked %0d pixels, %0d errors", checked, errors);
    if (errors == 0 && checked == count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
