// Luminance unit testbench
module margay_luma_tb #(
  parameter int P = 16
);

  localparam int MAX_COUNT = 1 << 21;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic gate_latch;
  logic gclk;

  logic        valid [0:7];
  int          index [0:7];
  logic [59:0] rgb_s0;
  logic [15:0] lp_s7;

  logic [75:0] vectors [MAX_COUNT];

  int count = 0;
  int errors = 0;
  int checked = 0;

  always #5 clk = !clk;

  // Gate stages 1 to 9 like the top
  logic gate_enable;

  always_comb begin
    gate_enable = rst;
    for (int k = 0; k <= 7; k++) begin
      gate_enable = gate_enable || valid[k];
    end
  end

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign gclk = clk && gate_latch;

  margay_luma #(.POLY_ARG_WIDTH(P)) dut (
    .gclk(gclk),
    .rgb_s0(rgb_s0),
    .lp_s7(lp_s7)
  );

  // Drive pixels into stage 0
  int next_pixel = 0;
  int idle = 0;

  always_ff @(posedge clk) begin
    if (rst || idle > 0 || next_pixel >= count || $urandom_range(9) < 3) begin
      valid[0] <= 1'b0;
      index[0] <= -1;
      rgb_s0 <= {$urandom, $urandom};
      if (idle > 0) begin
        idle <= idle - 1;
      end else if ($urandom_range(199) == 0) begin
        idle <= $urandom_range(40);
      end
    end else begin
      valid[0] <= 1'b1;
      index[0] <= next_pixel;
      rgb_s0 <= vectors[next_pixel][75:16];
      next_pixel <= next_pixel + 1;
    end
    for (int k = 1; k <= 7; k++) begin
      valid[k] <= rst ? 1'b0 : valid[k-1];
      index[k] <= index[k-1];
    end
  end

  // Check every pixel at stage 7
  always @(negedge clk) begin
    if (valid[7]) begin
      if (lp_s7 !== vectors[index[7]][15:0]) begin
        errors++;
        if (errors < 10) begin
          $display("pixel %0d (rgb %h): Lp %h, expected %h", index[7],
                   vectors[index[7]][75:16], lp_s7, vectors[index[7]][15:0]);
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
    $readmemh({folder, "/luma.hex"}, vectors);
    for (int k = 0; k <= 7; k++) begin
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
