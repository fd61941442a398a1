// Exp2 unit testbench
module margay_exp2_tb #(
  parameter int P = 16
);

  localparam int MAX_COUNT = 1 << 22;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic gate_latch;
  logic gclk;

  logic               valid [17:21];
  int                 index [17:21];
  logic signed [20:0] g_s17;
  logic               adapt_en;
  logic [19:0]        gain_s21;

  logic [47:0] vectors [MAX_COUNT];

  int count = 0;
  int errors = 0;
  int checked = 0;

  always #5 clk = !clk;

  // Gate stages 18 to 23 like the top
  logic gate_enable;

  always_comb begin
    gate_enable = rst;
    for (int k = 17; k <= 21; k++) begin
      gate_enable = gate_enable || valid[k];
    end
  end

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign gclk = clk && gate_latch;

  margay_exp2 #(.POLY_ARG_WIDTH(P)) dut (
    .gclk(gclk),
    .g_s17(g_s17),
    .adapt_en(adapt_en),
    .gain_s21(gain_s21)
  );

  // Drive pixels into stage 17
  int next_pixel = 0;
  int idle = 0;

  always_ff @(posedge clk) begin
    if (rst || idle > 0 || next_pixel >= count || $urandom_range(9) < 3) begin
      valid[17] <= 1'b0;
      index[17] <= -1;
      g_s17 <= 21'($urandom);
      if (idle > 0) begin
        idle <= idle - 1;
      end else if ($urandom_range(199) == 0) begin
        idle <= $urandom_range(40);
      end
    end else begin
      valid[17] <= 1'b1;
      index[17] <= next_pixel;
      g_s17 <= vectors[next_pixel][40:20];
      next_pixel <= next_pixel + 1;
    end
    for (int k = 18; k <= 21; k++) begin
      valid[k] <= rst ? 1'b0 : valid[k-1];
      index[k] <= index[k-1];
    end
  end

  // Present ADAPT_EN with the pixel in stage 20
  always_comb begin
    adapt_en = valid[20] ? vectors[index[20]][44] : 1'($urandom);
  end

  // Check every pixel at stage 21
  always @(negedge clk) begin
    if (valid[21]) begin
      if (gain_s21 !== vectors[index[21]][19:0]) begin
        errors++;
        if (errors < 10) begin
          $display("pixel %0d (g %0d): gain %h, expected %h", index[21],
                   $signed(vectors[index[21]][40:20]), gain_s21,
                   vectors[index[21]][19:0]);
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
    $readmemh({folder, "/exp2.hex"}, vectors);
    for (int k = 17; k <= 21; k++) begin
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
