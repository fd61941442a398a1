// Local curve unit testbench
module margay_curve_tb #(
  parameter int P = 16
);

  localparam int MAX_COUNT = 1 << 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic gate_latch;
  logic gclk;

  logic               valid [9:17];
  int                 index [9:17];
  logic [15:0]        lp_s9;
  logic [15:0]        la_s9;
  logic [15:0]        band_offset;
  logic [11:0]        band_scale;
  logic signed [20:0] g_s17;

  logic        tbl_req = 1'b0;
  logic        tbl_write = 1'b0;
  logic [1:0]  tbl_bank = 2'd0;
  logic [7:0]  tbl_index = 8'd0;
  logic [63:0] tbl_wdata = 64'd0;
  logic        tbl_fire;
  logic [63:0] tbl_rdata;

  logic [83:0] vectors [MAX_COUNT];
  logic [63:0] even_words [256];
  logic [63:0] odd_words [256];

  int count = 0;
  int errors = 0;
  int checked = 0;
  int fired = 0;
  logic streaming = 1'b0;

  always #5 clk = !clk;

  // Gate stages 10 to 17 like the top
  logic gate_enable;

  always_comb begin
    gate_enable = rst;
    for (int k = 9; k <= 16; k++) begin
      gate_enable = gate_enable || valid[k];
    end
  end

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign gclk = clk && gate_latch;

  margay_curve #(.POLY_ARG_WIDTH(P)) dut (
    .clk(clk),
    .rst(rst),
    .gclk(gclk),
    .valid_s10(valid[10]),
    .lp_s9(lp_s9),
    .la_s9(la_s9),
    .band_offset(band_offset),
    .band_scale(band_scale),
    .g_s17(g_s17),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_bank(tbl_bank),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_fire(tbl_fire),
    .tbl_rdata(tbl_rdata)
  );

  // Drive pixels into stage 9
  int next_pixel = 0;
  int idle = 0;

  always_ff @(posedge clk) begin
    if (rst || !streaming || idle > 0 || next_pixel >= count || $urandom_range(9) < 3) begin
      valid[9] <= 1'b0;
      index[9] <= -1;
      lp_s9 <= 16'($urandom);
      la_s9 <= 16'($urandom);
      band_offset <= 16'($urandom);
      band_scale <= 12'($urandom);
      if (idle > 0) begin
        idle <= idle - 1;
      end else if ($urandom_range(199) == 0) begin
        idle <= $urandom_range(40);
      end
    end else begin
      valid[9] <= 1'b1;
      index[9] <= next_pixel;
      {lp_s9, la_s9, band_offset, band_scale} <= vectors[next_pixel][83:24];
      next_pixel <= next_pixel + 1;
    end
    for (int k = 10; k <= 17; k++) begin
      valid[k] <= rst ? 1'b0 : valid[k-1];
      index[k] <= index[k-1];
    end
  end

  // Check every pixel at stage 17
  always @(negedge clk) begin
    if (valid[17]) begin
      if (g_s17 !== 21'(vectors[index[17]][20:0])) begin
        errors++;
        if (errors < 10) begin
          $display("pixel %0d: g %0d, expected %0d", index[17], g_s17,
                   $signed(vectors[index[17]][20:0]));
        end
      end
      checked++;
    end
    if (tbl_fire) begin
      fired++;
    end
  end

  // Make one table access and return the read word
  task automatic table_access(input logic write, input logic bank,
                              input logic [7:0] word_index,
                              input logic [63:0] data,
                              output logic [63:0] read_word);
    int cycles;
    @(posedge clk);
    tbl_req <= 1'b1;
    tbl_write <= write;
    tbl_bank <= {1'b0, bank};
    tbl_index <= word_index;
    tbl_wdata <= data;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      if (cycles > 1000) begin
        $display("BENCH FAIL table access never granted");
        $finish;
      end
    end while (!tbl_fire);
    tbl_req <= 1'b0;
    @(negedge clk);
    if (tbl_fire) begin
      $display("table fire longer than one cycle");
      errors++;
    end
    read_word = tbl_rdata;
  endtask

  initial begin
    logic [63:0] word;
    int fired_before;
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("BENCH FAIL no +vectors folder");
      $finish;
    end
    if (!$value$plusargs("count=%d", count) || count > MAX_COUNT) begin
      $display("BENCH FAIL no +count, or more than %0d", MAX_COUNT);
      $finish;
    end
    $readmemh({folder, "/curve.hex"}, vectors);
    $readmemh({folder, "/curve_even.hex"}, even_words);
    $readmemh({folder, "/curve_odd.hex"}, odd_words);
    for (int k = 9; k <= 17; k++) begin
      valid[k] = 1'b0;
    end

    // Hold a table request through reset
    tbl_req = 1'b1;
    tbl_write = 1'b1;
    tbl_index = 8'd7;
    repeat (4) @(posedge clk);
    if (tbl_fire !== 1'b0) begin
      $display("table fire during reset");
      errors++;
    end
    tbl_req = 1'b0;
    rst = 1'b0;

    $display("loading the curve banks");
    for (int i = 0; i < 256; i++) begin
      table_access(1'b1, 1'b0, 8'(i), even_words[i], word);
      table_access(1'b1, 1'b1, 8'(i), odd_words[i], word);
    end

    $display("reading the curve banks back");
    for (int i = 0; i < 256; i++) begin
      table_access(1'b0, 1'b0, 8'(i), 64'd0, word);
      if (word !== even_words[i]) begin
        $display("even word %0d reads %h", i, word);
        errors++;
      end
      table_access(1'b0, 1'b1, 8'(i), 64'd0, word);
      if (word !== odd_words[i]) begin
        $display("odd word %0d reads %h", i, word);
        errors++;
      end
    end

    $display("streaming %0d pixels with table reads beside them", count);
    streaming = 1'b1;
    while (next_pixel < count) begin
      logic [8:0] pick;
      pick = 9'($urandom);
      repeat ($urandom_range(30)) @(posedge clk);
      table_access(1'b0, pick[8], pick[7:0], 64'd0, word);
      if (word !== (pick[8] ? odd_words[pick[7:0]] : even_words[pick[7:0]])) begin
        $display("word %0d of bank %0d reads %h while streaming", pick[7:0], pick[8], word);
        errors++;
      end
    end
    repeat (40) @(posedge clk);

    // Rewrite one word and read it back
    fired_before = fired;
    table_access(1'b1, 1'b1, 8'd200, ~odd_words[200], word);
    table_access(1'b0, 1'b1, 8'd200, 64'd0, word);
    if (word !== ~odd_words[200] || fired != fired_before + 2) begin
      $display("rewrite of odd word 200 reads %h", word);
      errors++;
    end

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
