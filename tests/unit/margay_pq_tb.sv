// PQ encoder unit testbench
module margay_pq_tb #(
  parameter int P = 16
);

  localparam int MAX_COUNT = 1 << 21;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic gate_latch;
  logic gclk;

  logic        valid [23:28];
  int          index [23:28];
  logic [19:0] v_s23;
  logic [11:0] code_d;

  logic        tbl_req = 1'b0;
  logic        tbl_write = 1'b0;
  logic [7:0]  tbl_index = 8'd0;
  logic [63:0] tbl_wdata = 64'd0;
  logic        tbl_fire;
  logic [63:0] tbl_rdata;

  logic [31:0] vectors [MAX_COUNT];
  logic [45:0] table_words [32];

  int count = 0;
  int errors = 0;
  int checked = 0;
  logic streaming = 1'b0;

  always #5 clk = !clk;

  // Gate stages 24 to 28 like the top
  logic gate_enable;

  always_comb begin
    gate_enable = rst;
    for (int k = 23; k <= 27; k++) begin
      gate_enable = gate_enable || valid[k];
    end
  end

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign gclk = clk && gate_latch;

  margay_pq #(.POLY_ARG_WIDTH(P)) dut (
    .clk(clk),
    .rst(rst),
    .gclk(gclk),
    .valid_s23(valid[23]),
    .v_s23(v_s23),
    .code_d(code_d),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_bank(2'd0),
    .tbl_index(tbl_index),
    .tbl_wdata(tbl_wdata),
    .tbl_fire(tbl_fire),
    .tbl_rdata(tbl_rdata)
  );

  // Drive pixels into stage 23
  int next_pixel = 0;
  int idle = 0;

  always_ff @(posedge clk) begin
    if (rst || !streaming || idle > 0 || next_pixel >= count || $urandom_range(9) < 3) begin
      valid[23] <= 1'b0;
      index[23] <= -1;
      v_s23 <= 20'($urandom);
      if (idle > 0) begin
        idle <= idle - 1;
      end else if ($urandom_range(199) == 0) begin
        idle <= $urandom_range(40);
      end
    end else begin
      valid[23] <= 1'b1;
      index[23] <= next_pixel;
      v_s23 <= vectors[next_pixel][31:12];
      next_pixel <= next_pixel + 1;
    end
    for (int k = 24; k <= 28; k++) begin
      valid[k] <= rst ? 1'b0 : valid[k-1];
      index[k] <= index[k-1];
    end
  end

  // Check the code that enters stage 29
  always @(negedge clk) begin
    if (valid[28]) begin
      if (code_d !== vectors[index[28]][11:0]) begin
        errors++;
        if (errors < 10) begin
          $display("pixel %0d (v %0d): code %0d, expected %0d", index[28],
                   vectors[index[28]][31:12], code_d, vectors[index[28]][11:0]);
        end
      end
      checked++;
    end
  end

  // Make one table access and return the read word
  task automatic table_access(input logic write, input logic [7:0] word_index,
                              input logic [63:0] data,
                              output logic [63:0] read_word);
    int cycles;
    @(posedge clk);
    tbl_req <= 1'b1;
    tbl_write <= write;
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
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("BENCH FAIL no +vectors folder");
      $finish;
    end
    if (!$value$plusargs("count=%d", count) || count > MAX_COUNT) begin
      $display("BENCH FAIL no +count, or more than %0d", MAX_COUNT);
      $finish;
    end
    $readmemh({folder, "/pq.hex"}, vectors);
    $readmemh({folder, "/pq_table.hex"}, table_words);
    for (int k = 23; k <= 28; k++) begin
      valid[k] = 1'b0;
    end

    // Hold a table request through reset
    tbl_req = 1'b1;
    tbl_write = 1'b1;
    repeat (4) @(posedge clk);
    if (tbl_fire !== 1'b0) begin
      $display("table fire during reset");
      errors++;
    end
    tbl_req = 1'b0;
    rst = 1'b0;

    $display("loading the PQ table");
    for (int i = 0; i < 32; i++) begin
      table_access(1'b1, 8'(i), {18'h3FFFF, table_words[i]}, word);
    end

    $display("reading the PQ table back");
    for (int i = 0; i < 32; i++) begin
      table_access(1'b0, 8'(i), 64'd0, word);
      if (word !== {18'd0, table_words[i]}) begin
        $display("word %0d reads %h", i, word);
        errors++;
      end
    end

    $display("streaming %0d pixels with table reads beside them", count);
    streaming = 1'b1;
    while (next_pixel < count) begin
      logic [4:0] pick;
      pick = 5'($urandom);
      repeat ($urandom_range(30)) @(posedge clk);
      table_access(1'b0, {3'b111, pick}, 64'd0, word);
      if (word !== {18'd0, table_words[pick]}) begin
        $display("word %0d reads %h while streaming", pick, word);
        errors++;
      end
    end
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
