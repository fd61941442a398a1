// Clock gate activity bench
`timescale 1ns/1ps
module margay_gating_tb;

  // Stage schedule of the implementation plan
  localparam int S_IN = 0;
  localparam int S_LA = 9;
  localparam int S_G = 17;
  localparam int S_RGB_GAINED = 23;
  localparam int S_CODE = 29;
  localparam int GATES = 4;
  localparam int MEMORIES = 9;
  localparam string MEMORY [MEMORIES] = '{
    "u_map.u_map_ee.u_macro", "u_map.u_map_eo.u_macro", "u_map.u_map_oe.u_macro", "u_map.u_map_oo.u_macro",
    "u_curve.u_curve_even.u_macro", "u_curve.u_curve_odd.u_macro",
    "u_pq_r.u_table.u_macro", "u_pq_g.u_table.u_macro", "u_pq_b.u_table.u_macro"
  };

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;

  logic pix_in_valid;
  logic pix_in_sof;
  logic pix_in_eol;
  logic [59:0] pix_in_data;
  logic pix_out_valid;
  logic pix_out_sof;
  logic pix_out_eol;
  logic [35:0] pix_out_data;
  logic map_valid;
  logic map_ready;
  logic map_last;
  logic [63:0] map_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  margay_pqe dut (.*);

  // Probe the gate outputs and the memories' clock pins
  // The layout netlist keeps the instance path as one escaped name.
  logic [GATES:1] gclk;
  logic [MEMORIES-1:0] memory_clk;
`ifdef GATE_NETLIST
  assign gclk[1] = dut.\u_clock_gate_g1.u_icg .GCLK;
  assign gclk[2] = dut.\u_clock_gate_g2.u_icg .GCLK;
  assign gclk[3] = dut.\u_clock_gate_g3.u_icg .GCLK;
  assign gclk[4] = dut.\u_clock_gate_g4.u_icg .GCLK;
  assign memory_clk[0] = dut.\u_map.u_map_ee.u_macro .clk;
  assign memory_clk[1] = dut.\u_map.u_map_eo.u_macro .clk;
  assign memory_clk[2] = dut.\u_map.u_map_oe.u_macro .clk;
  assign memory_clk[3] = dut.\u_map.u_map_oo.u_macro .clk;
  assign memory_clk[4] = dut.\u_curve.u_curve_even.u_macro .clk;
  assign memory_clk[5] = dut.\u_curve.u_curve_odd.u_macro .clk;
  assign memory_clk[6] = dut.\u_pq_r.u_table.u_macro .clk;
  assign memory_clk[7] = dut.\u_pq_g.u_table.u_macro .clk;
  assign memory_clk[8] = dut.\u_pq_b.u_table.u_macro .clk;
`else
  assign gclk[1] = dut.u_clock_gate_g1.u_icg.GCLK;
  assign gclk[2] = dut.u_clock_gate_g2.u_icg.GCLK;
  assign gclk[3] = dut.u_clock_gate_g3.u_icg.GCLK;
  assign gclk[4] = dut.u_clock_gate_g4.u_icg.GCLK;
  assign memory_clk[0] = dut.u_map.u_map_ee.u_macro.clk;
  assign memory_clk[1] = dut.u_map.u_map_eo.u_macro.clk;
  assign memory_clk[2] = dut.u_map.u_map_oe.u_macro.clk;
  assign memory_clk[3] = dut.u_map.u_map_oo.u_macro.clk;
  assign memory_clk[4] = dut.u_curve.u_curve_even.u_macro.clk;
  assign memory_clk[5] = dut.u_curve.u_curve_odd.u_macro.clk;
  assign memory_clk[6] = dut.u_pq_r.u_table.u_macro.clk;
  assign memory_clk[7] = dut.u_pq_g.u_table.u_macro.clk;
  assign memory_clk[8] = dut.u_pq_b.u_table.u_macro.clk;
`endif

  real period_ns;
  real half_high_ns;
  real half_low_ns;
  int rise_count = 0;
  int judge_from = 0;
  int seed;
  int width;
  int height;
  int vblank_cycles;
  string window;
  string vcd_file;
  int window_cycles;
  int dump_depth;
  bit dumping = 1'b0;
  int window_codes = 0;
  int window_unknown = 0;
  event window_start;
  string tables_file;
  string map_file;
  logic [63:0] table_words [608];
  logic [67:0] map_words [256];

  int captures = 0;
  int outputs = 0;
  int drained_edges = 0;
  int reset_edges = 0;
  int judged_edges = 0;
  int first_drained = 0;
  logic reset_meta = 1'bx;
  logic reset_model = 1'bx;
  logic [S_CODE:0] valid_model = 'x;
  logic [GATES:1] enable_next = 'x;
  int due [GATES:1];
  int hit [GATES:1];
  int not_due [GATES:1];
  int busy_not_due [GATES:1];
  int stray [GATES:1];
  int drained_pulses [GATES:1];
  int pulses [GATES:1];
  int gclk_rises [GATES:1];
  bit quiet_blanking = 1'b0;
  int quiet_edges = 0;
  int memory_pulses [MEMORIES];
  int memory_rises [MEMORIES];
  int pipe_mismatches = 0;
  int errors = 0;
  string first_error [$];

  function automatic void fail(input string message);
    errors++;
    if (first_error.size() < 8) begin
      first_error.push_back(message);
      $display("gating: error at clk rise %0d: %s", rise_count, message);
    end
  endfunction

  // Stages clocked by each gate
  function automatic int last_stage(input int gate);
    case (gate)
      1: return S_LA;
      2: return S_G;
      3: return S_RGB_GAINED;
      default: return S_CODE - 1;
    endcase
  endfunction

  function automatic int first_stage(input int gate);
    return gate == 1 ? S_IN + 1 : last_stage(gate - 1) + 1;
  endfunction

  // Enable of a gate for the next edge
  // A gate opens in reset and whenever a valid pixel is about to enter one
  // of its stages, that is, while the stage before one of them holds one.
  function automatic logic gate_enable(input int gate);
    logic open;
    open = reset_model;
    for (int stage = first_stage(gate); stage <= last_stage(gate); stage++)
      open = open | valid_model[stage-1];
    return open;
  endfunction

  // Run both clocks from one process so that their rising edges coincide
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.800;
    half_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    half_low_ns = period_ns - half_high_ns;
    forever begin
      #(half_low_ns);
      rise_count++;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_high_ns);
      clk = 1'b0;
    end
  end

  // Judge each rise in the middle of the high phase
  // Sampling there, not at the edge, keeps the result free of the order of
  // events at the edge and of the delta cycles behind the clock buffers.
  // The ports are read at the edge itself, where they are stable.
  always @(posedge clk) begin
    int rise;
    bit drained;
    logic [GATES:1] enable_now;
    rise = rise_count;
    enable_now = enable_next;

    // Advance the model of the reset synchronizer and the valid pipeline
    valid_model = reset_model ? '0 : {valid_model[S_CODE-1:0], pix_in_valid};
    reset_model = reset_meta;
    reset_meta = !rst_n;
    for (int gate = 1; gate <= GATES; gate++)
      enable_next[gate] = gate_enable(gate);
    if (judge_from == 0 && !$isunknown(enable_next))
      judge_from = rise + 1;

    #(half_high_ns / 2.0);
    drained = (outputs == captures);

    // Hold the memory clocks idle in blanking without beats or table accesses
    if (judge_from != 0 && rise >= judge_from && quiet_blanking) begin
      quiet_edges++;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (memory_clk[memory] !== 1'b0) begin
          memory_pulses[memory]++;
          if (memory_pulses[memory] == 1)
            fail($sformatf("%s pulsed in vertical blanking with no beat or table access (clock %b)",
                           MEMORY[memory], memory_clk[memory]));
        end
      end
    end

    if (judge_from != 0 && rise >= judge_from) begin
      judged_edges++;
      if (drained)
        drained_edges++;
      if (reset_model === 1'b1)
        reset_edges++;
      if (pix_out_valid !== valid_model[S_CODE]) begin
        pipe_mismatches++;
        if (pipe_mismatches == 1)
          fail($sformatf("pix_out_valid is %b where the model of the valid pipeline holds %b", pix_out_valid,
                         valid_model[S_CODE]));
      end
      for (int gate = 1; gate <= GATES; gate++) begin
        if ($isunknown(gclk[gate])) begin
          fail($sformatf("GCLK of g%0d is unknown in the high phase", gate));
          continue;
        end
        if (gclk[gate])
          pulses[gate]++;
        if (enable_now[gate]) begin
          due[gate]++;
          if (gclk[gate])
            hit[gate]++;
          else if (due[gate] - hit[gate] == 1)
            fail($sformatf("g%0d did not pulse, %s", gate,
                           reset_model === 1'b1 ? "the core is in reset" : "a valid pixel entered its stages"));
        end else begin
          not_due[gate]++;
          if (!drained)
            busy_not_due[gate]++;
          if (gclk[gate]) begin
            stray[gate]++;
            if (drained)
              drained_pulses[gate]++;
            if (drained && drained_pulses[gate] == 1)
              fail($sformatf("g%0d pulsed with the pipeline drained", gate));
            else if (!drained && stray[gate] - drained_pulses[gate] == 1)
              fail($sformatf("g%0d pulsed with no valid pixel entering its stages %0d to %0d", gate,
                             first_stage(gate), last_stage(gate)));
          end
        end
      end
    end

    // Count a capture into the pixel-in register
    if (pix_in_valid === 1'b1)
      captures++;
  end

  // Check the low phase and count the pixels out
  always @(negedge clk) begin
    #(half_low_ns / 2.0);
    if (judge_from != 0 && rise_count >= judge_from) begin
      for (int gate = 1; gate <= GATES; gate++)
        if (gclk[gate] !== 1'b0)
          fail($sformatf("GCLK of g%0d is %b in the low phase of clk", gate, gclk[gate]));
      if ($isunknown(pix_out_valid))
        fail("pix_out_valid is unknown");
    end
  end

  always @(negedge clk) begin
    if (pix_out_valid === 1'b1)
      outputs++;
    if (dumping && pix_out_valid === 1'b1) begin
      window_codes++;
      if ($isunknown(pix_out_data))
        window_unknown++;
    end
  end

  // Count every rising edge of each gate output
  for (genvar gate = 1; gate <= GATES; gate++) begin : g_rises
    always @(posedge gclk[gate]) begin
      if (judge_from != 0 && rise_count >= judge_from && gclk[gate] === 1'b1)
        gclk_rises[gate]++;
    end
  end

  // Count every rise of each memory clock in quiet blanking
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory_rises
    always @(posedge memory_clk[memory]) begin
      if (quiet_blanking)
        memory_rises[memory]++;
    end
  end

  // Drive the inputs at the falling edge
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pix_in_valid = 1'b0;
      pix_in_sof = 1'b0;
      pix_in_eol = 1'b0;
    end
  endtask

  task automatic send_line(input bit start_of_frame, input bit open_window);
    logic [63:0] random_word;
    for (int x = 0; x < width; x++) begin
      @(negedge clk);
      pix_in_valid = 1'b1;
      pix_in_sof = start_of_frame && x == 0;
      pix_in_eol = x == width - 1;
      random_word = {$urandom(), $urandom()};
      pix_in_data = random_word[59:0];
      if (open_window && x == S_CODE + 1)
        ->window_start;
    end
  endtask

  // Send a line with 0 to 11 idle cycles after each pixel
  task automatic send_sparse_line();
    logic [63:0] random_word;
    for (int x = 0; x < width; x++) begin
      @(negedge clk);
      pix_in_valid = 1'b1;
      pix_in_sof = 1'b0;
      pix_in_eol = x == width - 1;
      random_word = {$urandom(), $urandom()};
      pix_in_data = random_word[59:0];
      if (x < width - 1)
        idle($urandom_range(11, 0));
    end
  endtask

  // Advance to the falling clk edge before a rising axi_clk edge
  task automatic axi_step();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit response_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    waited = 0;
    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    while (!response_done) begin
      address_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      data_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      response_fire = address_done && data_done && s_axi_bvalid === 1'b1;
      if (response_fire && s_axi_bresp !== 2'b00)
        fail($sformatf("write of 0x%04h answered %b", address, s_axi_bresp));
      axi_step();
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      response_done = response_fire;
      waited++;
      if (waited > 64) begin
        fail($sformatf("write of 0x%04h not answered in 64 axi_clk cycles", address));
        return;
      end
    end
    s_axi_bready = 1'b0;
  endtask

  // Load the curve and PQ tables over AXI
  // Only the power windows need them. Without tables the memories read
  // unknown words, and the datapath behind them would not toggle.
  task automatic load_tables(input string path);
    int word;
    $readmemh(path, table_words);
    if ($isunknown(table_words[607])) begin
      fail($sformatf("cannot read 608 table words from %s", path));
      return;
    end
    word = 0;
    for (int table_number = 0; table_number < 5; table_number++) begin
      int words;
      words = table_number < 2 ? 256 : 32;
      axi_write(16'h0028, table_number << 8);
      for (int index = 0; index < words; index++) begin
        axi_write(16'h002C, table_words[word][31:0]);
        axi_write(16'h0030, table_words[word][63:32]);
        word++;
      end
    end
    $display("gating: %0d table words from %s loaded by clk rise %0d", word, path, rise_count);
  endtask

  // Send a map on the map stream
  task automatic send_map(input string path);
    int beats;
    int waited;
    for (int beat = 0; beat < 256; beat++)
      map_words[beat] = 'x;
    $readmemh(path, map_words);
    beats = 0;
    while (beats < 256 && !$isunknown(map_words[beats]))
      beats++;
    if (beats == 0 || !map_words[beats - 1][64]) begin
      fail($sformatf("cannot read a map ending in map_last from %s", path));
      return;
    end
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      map_valid = 1'b1;
      map_last = map_words[beat][64];
      map_data = map_words[beat][63:0];
      waited = 0;
      while (map_ready !== 1'b1) begin
        @(negedge clk);
        waited++;
        if (waited > 64) begin
          fail("map_ready stayed 0 in vertical blanking");
          map_valid = 1'b0;
          return;
        end
      end
    end
    @(negedge clk);
    map_valid = 1'b0;
    map_last = 1'b0;
    $display("gating: map of %0d beats from %s sent by clk rise %0d", beats, path, rise_count);
  endtask

  // Dump one window of activity for the power estimate
  initial begin
    if (!$value$plusargs("window=%s", window))
      window = "";
    if (!$value$plusargs("window_cycles=%d", window_cycles))
      window_cycles = 400;
    if (!$value$plusargs("dump_depth=%d", dump_depth))
      dump_depth = 2;
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "gating.vcd";
    if (window != "") begin
      @(window_start);
      $display("gating: dumping %0d cycles of %s activity from clk rise %0d to %s", window_cycles, window,
               rise_count, vcd_file);
      // Dump the pins of every cell, not only the nets of the netlist,
      // because the timer takes activity by pin.
      $dumpfile(vcd_file);
      $dumpvars(dump_depth, dut);
      dumping = 1'b1;
      repeat (window_cycles) @(posedge clk);
      $dumpflush;
      @(negedge clk);
      $display("gating: window of %0d cycles written, %0d codes out, %0d of them unknown", window_cycles,
               window_codes, window_unknown);
      $display("GATING WINDOW DONE");
      $finish;
    end
  end

  // Stimulus
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("width=%d", width))
      width = 64;
    if (!$value$plusargs("height=%d", height))
      height = 4;
    if (!$value$plusargs("vblank=%d", vblank_cycles))
      vblank_cycles = 400;
    if (!$value$plusargs("tables=%s", tables_file))
      tables_file = "";
    if (!$value$plusargs("map=%s", map_file))
      map_file = "";
    void'($urandom(seed));

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_eol = 1'b0;
    pix_in_data = '0;
    map_valid = 1'b0;
    map_last = 1'b0;
    map_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("gating: clk %0.3f ns, frame %0d x %0d, vertical blanking %0d cycles, seed %0d", period_ns, width,
             height, vblank_cycles, seed);

    // Hold both resets for the minimum length of the two together
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    if (judge_from == 0)
      fail("the modelled gate enables are still unknown at the end of reset");
    $display("gating: resets released after clk rise %0d, judging from rise %0d", rise_count, judge_from);

    // Set the frame size
    idle(8);
    axi_write(16'h0008, width);
    axi_write(16'h000C, height);
    $display("gating: FRAME_WIDTH %0d and FRAME_HEIGHT %0d written by clk rise %0d", width, height, rise_count);

    // Give the power windows realistic tables, band settings and map
    if (tables_file != "") begin
      load_tables(tables_file);
      axi_write(16'h0010, 32'h0000_0800);
      axi_write(16'h0014, 32'h0000_01A0);
    end
    if (map_file != "")
      send_map(map_file);
    idle(40);

    // Send frame 0 with 3, 0 and 7 idle cycles after its first lines
    $display("gating: frame 0 starts at clk rise %0d", rise_count + 2);
    for (int line = 0; line < height; line++) begin
      send_line(line == 0, window == "active" && line == 1);
      if (line == 0)
        idle(3);
      else if (line == 2)
        idle(7);
      else if (line > 2 && line < height - 1)
        idle(1 + line % 5);
    end
    $display("gating: frame 0 sent, %0d pixels, the last one captured at clk rise %0d", width * height,
             rise_count + 1);

    // Hold a vertical blanking interval
    if (window == "blank" && vblank_cycles < window_cycles + 100)
      vblank_cycles = window_cycles + 100;
    for (int cycle = 0; cycle < vblank_cycles; cycle++) begin
      idle(1);
      if (first_drained == 0 && outputs == captures && captures > 0) begin
        first_drained = rise_count;
        quiet_blanking = 1'b1;
        $display("gating: pipeline drained by clk rise %0d, %0d pixels out", rise_count, outputs);
      end
      if (window == "blank" && first_drained != 0 && rise_count == first_drained + 20)
        ->window_start;
    end
    quiet_blanking = 1'b0;
    if (first_drained == 0)
      fail("the pipeline did not drain in the vertical blanking");

    // Start the next frame with a full line, a sparse line and a full line
    // The sparse line and the gap after it close each gate while pixels are
    // still in the pipeline.
    $display("gating: frame 1 starts at clk rise %0d", rise_count + 2);
    send_line(1'b1, 1'b0);
    idle(2);
    send_sparse_line();
    idle(20);
    send_line(1'b0, 1'b0);
    idle(S_CODE + 40);
    $display("gating: frame 1 lines 0 to 2 sent, %0d pixels captured, %0d out", captures, outputs);

    report();
    $finish;
  end

  // Print the counts and the verdict
  task automatic report();
    int minimum_drained;
    for (int gate = 1; gate <= GATES; gate++)
      $display("gating: g%0d due %0d pulsed_at_due %0d not_due %0d busy_not_due %0d pulsed_not_due %0d drained_pulses %0d",
               gate, due[gate], hit[gate], not_due[gate], busy_not_due[gate], stray[gate], drained_pulses[gate]);
    $display("gating: %0d rises judged from rise %0d, %0d in reset, %0d with the pipeline drained", judged_edges,
             judge_from, reset_edges, drained_edges);
    $display("gating: %0d pixels in, %0d out", captures, outputs);
    for (int memory = 0; memory < MEMORIES; memory++)
      $display("gating: memory %s blank_rises %0d pulsed %0d rose %0d", MEMORY[memory], quiet_edges,
               memory_pulses[memory], memory_rises[memory]);

    // A run that never drains, never sends a pixel or never closes a gate
    // has judged nothing
    minimum_drained = vblank_cycles - S_CODE - 2;
    if (captures != outputs)
      fail($sformatf("%0d pixels captured, %0d came out", captures, outputs));
    if (drained_edges < minimum_drained)
      fail($sformatf("only %0d rises judged with the pipeline drained, at least %0d expected", drained_edges,
                     minimum_drained));
    if (reset_edges == 0)
      fail("no rise was judged in reset");
    if (quiet_edges < minimum_drained)
      fail($sformatf("only %0d rises judged in vertical blanking with no beat or table access, at least %0d expected",
                     quiet_edges, minimum_drained));
    for (int memory = 0; memory < MEMORIES; memory++)
      if (memory_rises[memory] != 0 && memory_pulses[memory] == 0)
        fail($sformatf("%s rose %0d times in vertical blanking outside the high phase of clk", MEMORY[memory],
                       memory_rises[memory]));
    for (int gate = 1; gate <= GATES; gate++) begin
      if (due[gate] == reset_edges)
        fail($sformatf("no pixel was due at g%0d", gate));
      if (busy_not_due[gate] == 0)
        fail($sformatf("g%0d was never due to close with pixels in the pipeline", gate));
      if (gclk_rises[gate] != pulses[gate])
        fail($sformatf("g%0d rose %0d times, %0d in the high phase of clk", gate, gclk_rises[gate], pulses[gate]));
    end

    if (errors == 0) begin
      $display("GATING PASS");
    end else begin
      $display("GATING FAIL: %s (%0d errors)", first_error[0], errors);
      $fatal(1, "gating check failed");
    end
  endtask

endmodule
