// Adaptation map unit testbench
`timescale 1ns/1ps
module margay_map_tb;

  localparam int LA_WORDS = 170000;
  localparam int MAX_BEATS = 300;
  localparam int PIPE = 29;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        v_s0 = 1'b0;
  logic        sof_s0 = 1'b0;
  logic        eol_s0 = 1'b0;
  logic [12:0] width = 13'd100;
  logic [12:0] height = 13'd100;
  logic [12:0] reg_width = 13'd100;
  logic [12:0] reg_height = 13'd100;
  logic        vblank;
  logic        frame_over = 1'b1;
  logic        map_valid = 1'b0;
  logic        map_last = 1'b0;
  logic [63:0] map_data = 64'd0;
  logic        map_ready;
  logic        ev_map_cut;
  logic        ev_map_length;
  logic [15:0] la_s9;
  logic        tbl_req = 1'b0;
  logic [1:0]  tbl_bank = 2'd0;
  logic [7:0]  tbl_index = 8'd0;
  logic        tbl_fire;
  logic [63:0] tbl_rdata;

  logic        valid [PIPE];
  logic [15:0] expect_la [PIPE];
  logic [15:0] expect_s0 = 16'd0;

  logic [15:0] la_table [LA_WORDS];
  logic [64:0] beats [MAX_BEATS];
  logic [31:0] bank_image [1024];

  int errors = 0;
  int checked = 0;
  int cut_events = 0;
  int length_events = 0;
  int expect_cut = 0;
  int expect_length = 0;
  string vectors;

  // Gate stages 1 to 9 like the top
  logic gate_enable;
  logic gate_latch;
  logic gclk;

  always_comb begin
    gate_enable = rst || v_s0;
    for (int k = 1; k <= 8; k++) begin
      gate_enable = gate_enable || valid[k];
    end
  end

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign gclk = clk && gate_latch;

  margay_map dut (
    .clk(clk),
    .rst(rst),
    .gclk(gclk),
    .v_s0(v_s0),
    .sof_s0(sof_s0),
    .eol_s0(eol_s0),
    .width(width),
    .height(height),
    .vblank(vblank),
    .reg_width(reg_width),
    .reg_height(reg_height),
    .map_valid(map_valid),
    .map_last(map_last),
    .map_data(map_data),
    .map_ready(map_ready),
    .ev_map_cut(ev_map_cut),
    .ev_map_length(ev_map_length),
    .la_s9(la_s9),
    .tbl_req(tbl_req),
    .tbl_write(1'b0),
    .tbl_wdata(64'd0),
    .tbl_bank(tbl_bank),
    .tbl_index(tbl_index),
    .tbl_fire(tbl_fire),
    .tbl_rdata(tbl_rdata)
  );

  // Model the control: valid pipeline, shadows and vertical blanking
  always @(posedge clk) begin
    valid[1] <= rst ? 1'b0 : v_s0;
    expect_la[1] <= expect_s0;
    for (int k = 2; k < PIPE; k++) begin
      valid[k] <= rst ? 1'b0 : valid[k - 1];
      expect_la[k] <= expect_la[k - 1];
    end
  end

  always @(posedge clk) begin
    if (v_s0 && sof_s0) begin
      width <= reg_width;
      height <= reg_height;
    end
  end

  logic pipe_busy;

  always_comb begin
    pipe_busy = v_s0;
    for (int k = 1; k < PIPE; k++) begin
      pipe_busy = pipe_busy || valid[k];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      vblank <= 1'b1;
    end else if (v_s0) begin
      vblank <= 1'b0;
    end else if (frame_over && !pipe_busy) begin
      vblank <= 1'b1;
    end
  end

  // Check La, the port rules and the events
  logic tbl_fire_last = 1'b0;

  always @(negedge clk) begin
    if (valid[9]) begin
      checked++;
      if (la_s9 !== expect_la[9]) begin
        errors++;
        if (errors <= 10) begin
          $display("- cycle %0d: La %h, expected %h", cycle, la_s9, expect_la[9]);
        end
      end
    end
    if (map_ready === 1'b1) begin
      for (int k = 1; k < PIPE; k++) begin
        if (valid[k]) begin
          errors++;
          $display("- cycle %0d: map_ready high with a pixel in stage %0d", cycle, k);
        end
      end
    end
    if (!rst && $isunknown({map_ready, tbl_fire, ev_map_cut, ev_map_length})) begin
      errors++;
      $display("- cycle %0d: a control output is unknown after reset", cycle);
    end
    if (tbl_fire && (tbl_fire_last || !tbl_req)) begin
      errors++;
      $display("- cycle %0d: tbl_fire without a request or longer than a cycle", cycle);
    end
    tbl_fire_last = tbl_fire;
    if (ev_map_cut === 1'b1) begin
      cut_events++;
    end
    if (ev_map_length === 1'b1) begin
      length_events++;
    end
  end

  // Note the edges of the last transfer and of the sof capture
  // v_s0 stands for the pixel-in register, so a sof first sampled at edge
  // n was captured at edge n - 1.
  int last_edge = 0;
  int sof_edge = 0;

  always @(posedge clk) begin
    if (map_valid && map_ready && map_last) begin
      last_edge = cycle + 1;
    end
    if (v_s0 && sof_s0) begin
      sof_edge = cycle;
    end
  end

  // Stream a frame into stage 0
  // Every task starts and ends at a falling edge and changes the inputs
  // there, so the DUT samples them at the next rising edge without a race.
  task automatic send_frame(input int w, input int h, input int extra_x, input int extra_y,
                            input int hblank_max);
    for (int y = 0; y < h + extra_y; y++) begin
      for (int x = 0; x < w + extra_x; x++) begin
        int xe;
        int ye;
        xe = x < w ? x : w - 1;
        ye = y < h ? y : h - 1;
        v_s0 = 1'b1;
        sof_s0 = x == 0 && y == 0;
        eol_s0 = x == w + extra_x - 1;
        expect_s0 = la_table[ye * w + xe];
        if (x == 0 && y == 0) begin
          frame_over = 1'b0;
        end
        if (x == w + extra_x - 1 && y == h - 1) begin
          frame_over = 1'b1;
        end
        @(negedge clk);
      end
      v_s0 = 1'b0;
      sof_s0 = 1'b0;
      eol_s0 = 1'b0;
      repeat ($urandom_range(hblank_max)) @(negedge clk);
    end
  endtask

  // Send beats on the map stream, each held until it is transferred
  task automatic send_beats(input int first, input int count, input int gap_max,
                            input bit force_last);
    for (int i = first; i < first + count; i++) begin
      map_valid = 1'b1;
      map_last = beats[i][64] || (force_last && i == first + count - 1);
      map_data = beats[i][63:0];
      while (!map_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      map_valid = 1'b0;
      map_last = 1'b0;
      if (i < first + count - 1) begin
        repeat ($urandom_range(gap_max)) @(negedge clk);
      end
    end
  endtask

  // Read one bank word through the table port
  // The request falls after the fire cycle, as the table engine lowers it at
  // the edge that ends that cycle.
  task automatic table_read(input int bank, input int index, output logic [31:0] word);
    tbl_req = 1'b1;
    tbl_bank = 2'(bank);
    tbl_index = 8'(index);
    @(negedge clk);
    while (!tbl_fire) begin
      @(negedge clk);
    end
    @(negedge clk);
    tbl_req = 1'b0;
    word = tbl_rdata[31:0];
    if (tbl_rdata[63:32] !== 32'd0) begin
      errors++;
      $display("- table read: upper half %h", tbl_rdata[63:32]);
    end
  endtask

  // Compare the banks with the model's image of a map
  task automatic read_back(input int w, input int h);
    int cols;
    int rows;
    int row_beats;
    int words;
    int misses;
    logic [31:0] word;
    cols = ((w - 1) >> 7) + 2;
    rows = ((h - 1) >> 7) + 2;
    row_beats = (cols + 3) >> 2;
    misses = 0;
    for (int bank = 0; bank < 4; bank++) begin
      words = bank < 2 ? ((rows + 1) >> 1) * row_beats : (rows >> 1) * row_beats;
      for (int index = 0; index < words; index++) begin
        table_read(bank, index, word);
        if (word !== bank_image[bank * 256 + index]) begin
          misses++;
          if (misses <= 5) begin
            $display("- bank %0d word %0d: %h, expected %h", bank, index, word,
                     bank_image[bank * 256 + index]);
          end
        end
      end
    end
    errors += misses;
    $display("- read back %0d x %0d map, %0d misses", w, h, misses);
  endtask

  task automatic load_file(input string name);
    $readmemh({vectors, "/", name, "_map.hex"}, beats);
  endtask

  task automatic wait_blank();
    while (!(vblank && map_ready)) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic set_geometry(input int w, input int h);
    reg_width = 13'(w);
    reg_height = 13'(h);
    @(negedge clk);
  endtask

  // Run a frame with its map and compare every La
  task automatic frame_case(input string name, input int w, input int h, input int extra_x,
                            input int extra_y, input int hblank_max, input bit read_during);
    int count;
    int checked_before;
    logic [31:0] word;
    int misses;
    count = ((((w - 1) >> 7) + 5) >> 2) * (((h - 1) >> 7) + 2);
    $readmemh({vectors, "/", name, "_la.hex"}, la_table);
    $readmemh({vectors, "/", name, "_banks.hex"}, bank_image);
    load_file(name);
    set_geometry(w, h);
    wait_blank();
    send_beats(0, count, 2, 1'b0);
    checked_before = checked;
    misses = 0;
    fork
      send_frame(w, h, extra_x, extra_y, hblank_max);
      if (read_during) begin
        repeat (200) @(negedge clk);
        for (int index = 0; index < 3; index++) begin
          for (int bank = 0; bank < 4; bank++) begin
            table_read(bank, index, word);
            if (word !== bank_image[bank * 256 + index]) begin
              misses++;
            end
          end
        end
      end
    join
    errors += misses;
    repeat (PIPE + 2) @(negedge clk);
    $display("- %s: %0d x %0d, %0d pixels checked, %0d read-back misses", name, w, h,
             checked - checked_before, misses);
  endtask

  // Load a full-size map and read it back
  // With move_geometry the register geometry changes during the load, which
  // the writer must not follow once it has taken its copy.
  task automatic full_case(input string name, input int w, input int h,
                           input bit move_geometry);
    int count;
    logic [31:0] word;
    count = ((((w - 1) >> 7) + 5) >> 2) * (((h - 1) >> 7) + 2);
    $readmemh({vectors, "/", name, "_banks.hex"}, bank_image);
    load_file(name);
    set_geometry(w, h);
    wait_blank();
    fork
      send_beats(0, count, 1, 1'b0);
      begin
        // Ask for word 0 while the rest of the map streams in
        repeat (3) @(negedge clk);
        table_read(0, 0, word);
        if (word !== bank_image[0]) begin
          errors++;
          $display("- %s: read during the load gave %h, expected %h", name, word, bank_image[0]);
        end
        if (move_geometry) begin
          reg_width = 13'd100;
          reg_height = 13'd100;
        end
      end
    join
    reg_width = 13'(w);
    reg_height = 13'(h);
    read_back(w, h);
  endtask

  // Start a frame k edges after the last beat of the next small map
  task automatic order_case(input int map, input int k);
    int start;
    int cuts;
    string table_name;
    if (k <= 1) begin
      table_name = $sformatf("tiny%0d", map + 1);
    end else if (k == 2) begin
      table_name = $sformatf("tiny%0d_mix", map);
    end else begin
      table_name = $sformatf("tiny%0d", map);
    end
    $readmemh({vectors, "/", table_name, "_la.hex"}, la_table);
    load_file($sformatf("tiny%0d", map + 1));
    wait_blank();
    cuts = cut_events;
    start = cycle + 8;
    fork
      begin
        while (cycle < start) begin
          @(negedge clk);
        end
        send_frame(100, 100, 0, 0, 0);
      end
      begin
        while (cycle < start + k - 2) begin
          @(negedge clk);
        end
        send_beats(0, 2, 0, 1'b0);
      end
    join
    repeat (PIPE + 2) @(negedge clk);
    if (k == 1) begin
      expect_cut++;
    end
    if (k <= 1 && last_edge - sof_edge != k) begin
      errors++;
      $display("- last beat at edge %0d, sof at %0d, planned %0d apart", last_edge, sof_edge, k);
    end
    $display("- last beat %0d edges after the sof capture: La from %s, %0d cut events",
             last_edge - sof_edge, table_name, cut_events - cuts);
  endtask

  // Send a whole small map and check a frame with it
  task automatic tiny_frame(input int map);
    $readmemh({vectors, "/", $sformatf("tiny%0d", map), "_la.hex"}, la_table);
    load_file($sformatf("tiny%0d", map));
    wait_blank();
    send_beats(0, 2, 1, 1'b0);
    send_frame(100, 100, 0, 0, 1);
    repeat (PIPE + 2) @(negedge clk);
  endtask

  initial begin
    logic [31:0] word_before [2];
    logic [31:0] word_after [2];

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/rtl_c/vectors";
    end
    $display("- vectors from %s", vectors);

    // Reset
    repeat (16) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Frames through the pixel path
    $display("- frames");
    frame_case("frame_a", 400, 400, 3, 2, 2, 1'b0);
    frame_case("frame_b", 1100, 150, 0, 0, 3, 1'b1);

    // Full-size maps
    $display("- full-size maps");
    full_case("full_a", 3840, 4320, 1'b0);
    full_case("full_b", 7680, 2160, 1'b1);

    // sof around the last beat
    $display("- sof around a beat");
    set_geometry(100, 100);
    tiny_frame(0);
    for (int k = -3; k <= 3; k++) begin
      order_case(k + 3, k);
    end

    // Map length errors
    $display("- map length");
    tiny_frame(7);
    table_read(0, 1, word_before[0]);
    table_read(1, 1, word_before[1]);
    load_file("tiny6");
    wait_blank();
    send_beats(0, 1, 0, 1'b1);
    expect_length += 1;
    load_file("tiny5");
    beats[2] = {1'b0, beats[0][63:0]};
    beats[3] = beats[1];
    beats[1][64] = 1'b0;
    send_beats(0, 4, 1, 1'b0);
    expect_length += 2;
    table_read(0, 1, word_after[0]);
    table_read(1, 1, word_after[1]);
    if (word_after[0] !== word_before[0] || word_after[1] !== word_before[1]) begin
      errors++;
      $display("- a beat past the geometry was written");
    end
    tiny_frame(4);

    // Core reset in the middle of a map, starting in a table fire cycle
    $display("- core reset");
    load_file("tiny2");
    wait_blank();
    send_beats(0, 1, 0, 1'b0);
    tbl_req = 1'b1;
    tbl_bank = 2'd3;
    tbl_index = 8'd0;
    @(negedge clk);
    while (!tbl_fire) begin
      @(negedge clk);
    end
    rst = 1'b1;
    @(negedge clk);
    tbl_req = 1'b0;
    repeat (15) begin
      if (map_ready !== 1'b0 || tbl_fire !== 1'b0) begin
        errors++;
        $display("- map_ready or tbl_fire high in reset");
      end
      @(negedge clk);
    end
    rst = 1'b0;
    tiny_frame(3);

    // Verdict
    repeat (10) @(negedge clk);
    $display("- %0d pixels checked, %0d cut events (expected %0d), %0d length events (expected %0d)",
             checked, cut_events, expect_cut, length_events, expect_length);
    if (cut_events != expect_cut || length_events != expect_length) begin
      errors++;
    end
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
