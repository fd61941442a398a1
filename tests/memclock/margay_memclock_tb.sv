// Memory clock check around a testbench
`timescale 1ns/1ps
module margay_memclock_tb;

  // Stage schedule of the implementation plan
  localparam int S_MAP_READ = 2;
  localparam int S_CURVE_READ = 10;
  localparam int S_PQ_READ = 23;
  localparam int MEMORIES = 9;
  localparam int BANK_WORDS = 256;
  localparam int REPORTED = 4;

  // Memories in report order: map banks, curve banks, PQ tables
  localparam string NAME [MEMORIES] = '{
    "u_map.u_map_ee.u_macro", "u_map.u_map_eo.u_macro", "u_map.u_map_oe.u_macro", "u_map.u_map_oo.u_macro",
    "u_curve.u_curve_even.u_macro", "u_curve.u_curve_odd.u_macro",
    "u_pq_r.u_table.u_macro", "u_pq_g.u_table.u_macro", "u_pq_b.u_table.u_macro"
  };
  localparam string CELL [MEMORIES] = '{
    "fakeram7_256x32", "fakeram7_256x32", "fakeram7_256x32", "fakeram7_256x32",
    "fakeram_256x64", "fakeram_256x64",
    "fakeram_32x46", "fakeram_32x46", "fakeram_32x46"
  };

  // MEMCLOCK_REUSE wraps the map word reuse testbench instead of the
  // top-level one. Both name the block dut and drive the same ports.
`ifdef MEMCLOCK_REUSE
  margay_reuse_tb bench ();
`else
  margay_pqe_tb bench ();
`endif

  // Probe the macro clock pins and the registers behind beats, table
  // accesses and the frame geometry
  // Pixel reads are modelled from the pixel ports. Beats, table accesses and
  // the geometry come from the beat buffer, the table ports' fire flags and
  // the shadow registers, never from a memory's enable.
  logic [MEMORIES-1:0] macro_clk;
  logic [12:0] shadow_width;
  logic [12:0] shadow_height;
  logic [1:0]  writer_fill;
  logic        writer_past_end;
  logic        writer_row;
  logic        map_table_fire;
  logic [1:0]  map_table_bank;
  logic        curve_table_fire;
  logic        curve_table_bank;
  logic [2:0]  pq_table_fire;

`ifdef GATE_NETLIST
  assign macro_clk[0] = bench.dut.\u_map.u_map_ee.u_macro .clk;
  assign macro_clk[1] = bench.dut.\u_map.u_map_eo.u_macro .clk;
  assign macro_clk[2] = bench.dut.\u_map.u_map_oe.u_macro .clk;
  assign macro_clk[3] = bench.dut.\u_map.u_map_oo.u_macro .clk;
  assign macro_clk[4] = bench.dut.\u_curve.u_curve_even.u_macro .clk;
  assign macro_clk[5] = bench.dut.\u_curve.u_curve_odd.u_macro .clk;
  assign macro_clk[6] = bench.dut.\u_pq_r.u_table.u_macro .clk;
  assign macro_clk[7] = bench.dut.\u_pq_g.u_table.u_macro .clk;
  assign macro_clk[8] = bench.dut.\u_pq_b.u_table.u_macro .clk;
  `include "memclock_probes.svh"
`else
  assign macro_clk[0] = bench.dut.u_map.u_map_ee.u_macro.clk;
  assign macro_clk[1] = bench.dut.u_map.u_map_eo.u_macro.clk;
  assign macro_clk[2] = bench.dut.u_map.u_map_oe.u_macro.clk;
  assign macro_clk[3] = bench.dut.u_map.u_map_oo.u_macro.clk;
  assign macro_clk[4] = bench.dut.u_curve.u_curve_even.u_macro.clk;
  assign macro_clk[5] = bench.dut.u_curve.u_curve_odd.u_macro.clk;
  assign macro_clk[6] = bench.dut.u_pq_r.u_table.u_macro.clk;
  assign macro_clk[7] = bench.dut.u_pq_g.u_table.u_macro.clk;
  assign macro_clk[8] = bench.dut.u_pq_b.u_table.u_macro.clk;
  assign shadow_width = bench.dut.u_core_ctrl.shadow_width;
  assign shadow_height = bench.dut.u_core_ctrl.shadow_height;
  assign writer_fill = bench.dut.u_map.u_writer.fill;
  assign writer_past_end = bench.dut.u_map.u_writer.past_end;
  assign writer_row = bench.dut.u_map.u_writer.row_index[0];
  assign map_table_fire = bench.dut.u_map.tbl_fire;
  assign map_table_bank = bench.dut.u_map.table_bank_q;
  assign curve_table_fire = bench.dut.u_curve.tbl_fire;
  assign curve_table_bank = bench.dut.u_curve.read_bank;
  assign pq_table_fire = {bench.dut.u_pq_b.tbl_fire, bench.dut.u_pq_g.tbl_fire, bench.dut.u_pq_r.tbl_fire};
`endif

  // Register values of the cycle, taken at its falling edge
  logic [12:0] cycle_width;
  logic [12:0] cycle_height;
  logic [1:0]  cycle_fill;
  logic        cycle_past_end;
  logic        cycle_row;
  logic        cycle_map_fire;
  logic [1:0]  cycle_map_bank;
  logic        cycle_curve_fire;
  logic        cycle_curve_bank;
  logic [2:0]  cycle_pq_fire;

  // Model of the core reset synchronizer
  logic reset_meta = 1'bx;
  logic core_reset = 1'bx;

  // Pixels by stage, from the pixel ports
  logic [S_PQ_READ:0] valid_stage = '0;
  logic [S_MAP_READ:0] eol_stage = '0;
  logic sof_stage = 1'b0;
  logic [7:0] word_stage [S_MAP_READ+1][4];

  // Position of the last pixel at stage 0
  logic        restart = 1'b1;
  logic        eol_last = 1'b0;
  logic [12:0] x_position = '0;
  logic [12:0] y_position = '0;

  // What each map bank holds on its output, and why it holds nothing
  logic [3:0] word_valid = '0;
  logic [3:0] valid_without_table = '0;
  logic [7:0] word_last [4];
  string word_gone [4] = '{"since reset", "since reset", "since reset", "since reset"};

  // Accesses that clock the macros at this edge and the next
  logic [MEMORIES-1:0] need_now = '0;
  logic [MEMORIES-1:0] need_next = '0;
  string reason_now [MEMORIES];
  string reason_next [MEMORIES];

  longint edges = 0;
  longint judge_from = 0;
  longint judged = 0;
  longint needed [MEMORIES];
  longint hit [MEMORIES];
  longint stray [MEMORIES];
  longint missed [MEMORIES];
  longint pulses [MEMORIES];
  longint rises [MEMORIES];
  longint rises_judged [MEMORIES];
  longint map_pixels = 0;
  longint map_reused = 0;
  longint map_beats = 0;
  longint map_after_table = 0;
  longint table_accesses [MEMORIES];
  longint pixel_reads [MEMORIES];
  int errors = 0;
  string first_error = "";

  // Name the reuse testbench's case in progress, since its cases share one run
  function automatic string in_case();
`ifdef MEMCLOCK_REUSE
    return $sformatf(" in case %s", bench.case_name);
`else
    return "";
`endif
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error = {message, in_case()};
    if (errors <= 3 * REPORTED)
      $display("memclock: error at edge %0d%s: %s", edges, in_case(), message);
  endfunction

  initial begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      needed[memory] = 0;
      hit[memory] = 0;
      stray[memory] = 0;
      missed[memory] = 0;
      pulses[memory] = 0;
      rises[memory] = 0;
      rises_judged[memory] = 0;
      table_accesses[memory] = 0;
      pixel_reads[memory] = 0;
    end
    for (int bank = 0; bank < 4; bank++)
      word_last[bank] = '0;
  end

  always @(negedge bench.clk) begin
    cycle_width = shadow_width;
    cycle_height = shadow_height;
    cycle_fill = writer_fill;
    cycle_past_end = writer_past_end;
    cycle_row = writer_row;
    cycle_map_fire = map_table_fire;
    cycle_map_bank = map_table_bank;
    cycle_curve_fire = curve_table_fire;
    cycle_curve_bank = curve_table_bank;
    cycle_pq_fire = pq_table_fire;
  end

  // Word of bank (row parity, column parity) for the pixel at (x, y)
  // The geometry is the frame's shadow copy, which the core takes at sof.
  function automatic logic [7:0] map_word(input int bank, input logic [12:0] x, input logic [12:0] y,
                                          input logic [12:0] width);
    logic [12:0] width_last;
    int tile_x;
    int tile_y;
    int row;
    int column;
    int per_row;
    width_last = width - 13'd1;
    per_row = (int'(width_last[12:7]) + 5) >> 2;
    tile_x = int'(x[12:7]);
    tile_y = int'(y[12:7]);
    row = (tile_y % 2 == bank / 2) ? tile_y : tile_y + 1;
    column = (tile_x % 2 == bank % 2) ? tile_x : tile_x + 1;
    return 8'(((row >> 1) * per_row + (column >> 2)) % BANK_WORDS);
  endfunction

  // Step the model at each rising edge, from the cycle that ends there
  always @(posedge bench.clk) begin
    logic in_reset;
    logic [MEMORIES-1:0] request;
    logic [12:0] width_last;
    logic [12:0] height_last;
    logic pin_valid;
    logic pin_sof;
    logic pin_eol;
    logic map_read;
    logic beat;
    int reused;
    int after_table;

    edges++;
    in_reset = core_reset;
    pin_valid = bench.pix_in_valid;
    pin_sof = bench.pix_in_sof;
    pin_eol = bench.pix_in_eol;
    need_now = need_next;
    reason_now = reason_next;
    request = '0;
    reused = 0;
    after_table = 0;

    // Table accesses held in the input registers in this cycle
    // The map bank's held word is gone from the grant's edge on, which is
    // before any pixel of this cycle reads.
    if (cycle_map_fire === 1'b1) begin
      need_now[cycle_map_bank] = 1'b1;
      reason_now[cycle_map_bank] = "a table access";
      word_valid[cycle_map_bank] = 1'b0;
      word_gone[cycle_map_bank] = "since a table access";
      table_accesses[cycle_map_bank]++;
    end
    if (cycle_curve_fire === 1'b1) begin
      need_now[4 + int'(cycle_curve_bank)] = 1'b1;
      reason_now[4 + int'(cycle_curve_bank)] = "a table access";
      table_accesses[4 + int'(cycle_curve_bank)]++;
    end
    for (int table_number = 0; table_number < 3; table_number++) begin
      if (cycle_pq_fire[table_number] === 1'b1) begin
        need_now[6 + table_number] = 1'b1;
        reason_now[6 + table_number] = "a table access";
        table_accesses[6 + table_number]++;
      end
    end

    // Map reads of the pixel at its read stage, or a beat write
    map_read = valid_stage[S_MAP_READ];
    beat = cycle_fill !== 2'd0 && !map_read && cycle_past_end === 1'b0;
    if (map_read) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (!word_valid[bank]) begin
          request[bank] = 1'b1;
          reason_next[bank] = {"a pixel read, the first ", word_gone[bank]};
        end else if (word_stage[S_MAP_READ][bank] != word_last[bank]) begin
          request[bank] = 1'b1;
          reason_next[bank] = $sformatf("a pixel read of word %0d after word %0d", word_stage[S_MAP_READ][bank],
                                        word_last[bank]);
        end else begin
          reused++;
        end

        // Count the reads that only a table access since the last one made necessary
        if (!word_valid[bank] && valid_without_table[bank] && word_stage[S_MAP_READ][bank] == word_last[bank])
          after_table++;
        word_last[bank] = word_stage[S_MAP_READ][bank];
        word_valid[bank] = !eol_stage[S_MAP_READ];
        valid_without_table[bank] = !eol_stage[S_MAP_READ];
        word_gone[bank] = "since a line end";
      end
    end else if (beat) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank / 2 == int'(cycle_row)) begin
          request[bank] = 1'b1;
          reason_next[bank] = "a beat write";
          word_valid[bank] = 1'b0;
          valid_without_table[bank] = 1'b0;
          word_gone[bank] = "since a beat write";
        end
      end
    end

    // Curve and PQ reads of every pixel at their read stages
    for (int memory = 4; memory < MEMORIES; memory++) begin
      if (valid_stage[memory < 6 ? S_CURVE_READ : S_PQ_READ]) begin
        request[memory] = 1'b1;
        reason_next[memory] = "a pixel read";
      end
    end

    // Place the pixel at stage 0 and form its map words
    width_last = cycle_width - 13'd1;
    height_last = cycle_height - 13'd1;
    if (valid_stage[0]) begin
      if (sof_stage || restart) begin
        x_position = '0;
        y_position = '0;
      end else if (eol_last) begin
        x_position = '0;
        y_position = y_position >= height_last ? height_last : y_position + 13'd1;
      end else begin
        x_position = x_position >= width_last ? width_last : x_position + 13'd1;
      end
      restart = 1'b0;
      eol_last = eol_stage[0];
      for (int bank = 0; bank < 4; bank++)
        word_stage[0][bank] = map_word(bank, x_position, y_position, cycle_width);
    end

    // Clear or advance the model at this edge
    if (in_reset !== 1'b0) begin
      request = '0;
      valid_stage = '0;
      eol_stage = '0;
      word_valid = '0;
      valid_without_table = '0;
      word_gone = '{"since reset", "since reset", "since reset", "since reset"};
      restart = 1'b1;
      eol_last = 1'b0;
      x_position = '0;
      y_position = '0;
      sof_stage = 1'b0;
    end else begin
      map_pixels += map_read;
      map_reused += reused;
      map_beats += beat;
      map_after_table += after_table;
      for (int memory = 0; memory < MEMORIES; memory++)
        if (request[memory] && (memory >= 4 || map_read))
          pixel_reads[memory]++;
      valid_stage = {valid_stage[S_PQ_READ-1:0], pin_valid === 1'b1};
      eol_stage = {eol_stage[S_MAP_READ-1:0], pin_eol === 1'b1};
      for (int stage = S_MAP_READ; stage > 0; stage--)
        word_stage[stage] = word_stage[stage - 1];
      sof_stage = pin_sof === 1'b1;
    end
    need_next = request;
    core_reset = reset_meta;
    reset_meta = !bench.rst_n;

    // Judge from the edge after the first edge in reset
    if (judge_from == 0 && in_reset === 1'b1)
      judge_from = edges + 1;

    // Sample the macro clocks in the middle of the high phase
    #(bench.half_high_ns / 2.0);
    if (judge_from != 0 && edges >= judge_from) begin
      judged++;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if ($isunknown(macro_clk[memory])) begin
          fail($sformatf("the clock of %s is unknown in the high phase", NAME[memory]));
          continue;
        end
        if (macro_clk[memory])
          pulses[memory]++;
        if (need_now[memory]) begin
          needed[memory]++;
          if (macro_clk[memory]) begin
            hit[memory]++;
          end else begin
            missed[memory]++;
            if (missed[memory] <= REPORTED)
              fail($sformatf("%s did not pulse for %s", NAME[memory], reason_now[memory]));
          end
        end else if (macro_clk[memory]) begin
          stray[memory]++;
          if (stray[memory] <= REPORTED)
            fail($sformatf("%s pulsed with no access needed", NAME[memory]));
        end
      end
    end
  end

  // Require every macro clock low in the low phase
  always @(negedge bench.clk) begin
    #(bench.half_low_ns / 2.0);
    if (judge_from != 0 && edges >= judge_from)
      for (int memory = 0; memory < MEMORIES; memory++)
        if (macro_clk[memory] !== 1'b0)
          fail($sformatf("the clock of %s is %b in the low phase of clk", NAME[memory], macro_clk[memory]));
  end

  // Count every rise of each macro clock
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_rises
    always @(posedge macro_clk[memory]) begin
      if (macro_clk[memory] === 1'b1) begin
        rises[memory]++;
        if (judge_from != 0 && edges >= judge_from)
          rises_judged[memory]++;
      end
    end
  end

  // Print the counts and the verdict when the testbench finishes
  final begin
    string run_name;
`ifdef MEMCLOCK_REUSE
    run_name = "reuse";
`else
    run_name = bench.test_name;
`endif
    if (judge_from == 0)
      fail("the core was never seen in reset, so no edge was judged");
    for (int memory = 0; memory < MEMORIES; memory++)
      if (rises_judged[memory] != pulses[memory])
        fail($sformatf("the clock of %s rose %0d times, %0d of them in the high phase of clk", NAME[memory],
                       rises_judged[memory], pulses[memory]));
    $display("memclock: run %s, %0d cycles, %0d judged from edge %0d", run_name, edges, judged, judge_from);
    $display("memclock: map pixel reads %0d, bank words reused %0d, beats written %0d", map_pixels, map_reused,
             map_beats);
    $display("memclock: map words read again after a table access %0d", map_after_table);
    for (int memory = 0; memory < MEMORIES; memory++)
      $display("memclock: %s %s cycles %0d needed %0d pulsed_at_needed %0d pulsed_not_needed %0d missed %0d edges %0d pixel_reads %0d table_accesses %0d",
               NAME[memory], CELL[memory], edges, needed[memory], hit[memory], stray[memory], missed[memory],
               rises[memory], pixel_reads[memory], table_accesses[memory]);
    if (errors == 0)
      $display("MEMCLOCK RUN PASS");
    else
      $display("MEMCLOCK RUN FAIL: %s (%0d errors)", first_error, errors);
  end

endmodule
