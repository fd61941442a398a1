// Margay-PQE top-level testbench
module margay_pqe_tb;

  // Design constants
  localparam int LATENCY = 29;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int SYNC_STAGES = 2;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int CORE_ACCESS_LIMIT = 8;
  localparam int TABLE_WORD_LIMIT = 12;
  localparam int VBLANK_START = 25;
  localparam int DECISION_DELAY = 2;
  localparam int MIN_VBLANK = 16384;
  localparam logic [31:0] ID_VALUE = 32'h4D50_5145;

  // Register offsets
  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_CONTROL = 16'h04;
  localparam logic [15:0] REG_FRAME_WIDTH = 16'h08;
  localparam logic [15:0] REG_FRAME_HEIGHT = 16'h0C;
  localparam logic [15:0] REG_BAND_OFFSET = 16'h10;
  localparam logic [15:0] REG_BAND_SCALE = 16'h14;
  localparam logic [15:0] REG_MAP_GEOMETRY = 16'h18;
  localparam logic [15:0] REG_STATUS = 16'h20;
  localparam logic [15:0] REG_FRAME_COUNT = 16'h24;
  localparam logic [15:0] REG_TABLE_SELECT = 16'h28;
  localparam logic [15:0] REG_TABLE_DATA_LO = 16'h2C;
  localparam logic [15:0] REG_TABLE_DATA_HI = 16'h30;

  // Status bits
  localparam int ST_VBLANK = 0;
  localparam int ST_MAP_CUT = 8;
  localparam int ST_SHORT_FRAME = 9;
  localparam int ST_LONG_FRAME = 10;
  localparam int ST_MAP_LENGTH = 11;
  localparam int ST_TABLE_BLANK = 12;
  localparam int ST_MAP_STALE = 13;
  localparam logic [31:0] STICKY_MASK = 32'h0000_1F00;
  localparam logic [31:0] CLEAR_MASK = 32'h0000_3F00;

  // Table numbers
  localparam int TBL_CURVE_EVEN = 0;
  localparam int TBL_CURVE_ODD = 1;
  localparam int TBL_PQ_R = 2;
  localparam int TBL_PQ_G = 3;
  localparam int TBL_PQ_B = 4;
  localparam int TBL_MAP_EE = 8;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Vector storage
  localparam int MAX_PIXELS = 1 << 16;
  localparam int MAX_BEATS = 512;
  localparam int TABLE_LINES = 608;
  localparam int MAX_SWEEP_WORDS = 4;
  localparam int MAX_SWEEP_PIXELS = 64;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic pix_in_valid = 1'b0;
  logic pix_in_sof = 1'b0;
  logic pix_in_eol = 1'b0;
  logic [59:0] pix_in_data = '0;
  wire pix_out_valid;
  wire pix_out_sof;
  wire pix_out_eol;
  wire [35:0] pix_out_data;

  logic map_valid = 1'b0;
  logic map_last = 1'b0;
  logic [63:0] map_data = '0;
  wire map_ready;

  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hF;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  margay_pqe dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_in_data(pix_in_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .pix_out_data(pix_out_data),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_last(map_last),
    .map_data(map_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 0.941;
  real half_high_ns = 0.471;
  real half_low_ns = 0.470;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 2000000;
  bit finished = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
      $error("testbench failed");
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endtask

  // Pseudo-random numbers that do not depend on the simulator
  int unsigned rand_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(next_random() % limit);
  endfunction

  // Generate both clocks in one process so that their rising edges coincide
  initial begin
    forever begin
      #(half_low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  always @(negedge clk) begin
    if (!finished && cycle > watchdog_cycles) begin
      $display("BENCH FAIL [%s] watchdog at cycle %0d", test_name, cycle);
      $error("watchdog");
      $finish;
    end
  end

  // Model the two-stage reset synchronizers of both domains
  logic [1:0] core_sync = 2'b00;
  logic [1:0] axi_sync = 2'b00;
  logic core_reset_edge = 1'b1;
  logic axi_reset_edge = 1'b1;

  always @(posedge clk) begin
    core_reset_edge <= !core_sync[1];
    core_sync <= {core_sync[0], rst_n};
  end

  always @(posedge axi_clk) begin
    axi_reset_edge <= !axi_sync[1];
    axi_sync <= {axi_sync[0], axi_rst_n};
  end

  // ------------------------------------------------------------------
  // Case vectors
  // ------------------------------------------------------------------

  logic [32:0] info_mem [0:2];
  logic [64:0] table_mem [0:1][0:TABLE_LINES];
  logic [64:0] table_file [0:TABLE_LINES];
  logic [32:0] cfg_mem [0:8];
  logic [32:0] status_mem [0:1];
  logic [67:0] map_mem [0:MAX_BEATS];
  logic [63:0] pix_mem [0:MAX_PIXELS];
  logic [39:0] exp_mem [0:MAX_PIXELS];
  logic [39:0] exp_cut_mem [0:MAX_PIXELS];
  logic [32:0] banks_mem [0:1024];
  logic [32:0] written_mem [0:1024];
  logic [75:0] sweep_mem [0:MAX_SWEEP_WORDS];
  logic [39:0] swept_file [0:MAX_SWEEP_PIXELS];
  logic [39:0] swept_mem [0:MAX_SWEEP_WORDS - 1][0:MAX_SWEEP_PIXELS - 1];
  bit banks_present = 1'b0;
  bit cut_present = 1'b0;
  bit swept_present = 1'b0;
  int sweep_words = 0;
  logic [31:0] status_expected = '0;

  string case_name = "";
  string case_root = "tests/cases";
  int case_frames = 0;
  int case_table_sets = 0;

  typedef struct {
    int width;
    int height;
    int band_offset;
    int band_scale;
    int control;
    int pixels;
    int beats;
    int table_set;
  } frame_cfg_t;

  frame_cfg_t frame_cfg;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Stop the run on a missing vector file
  task automatic require_file(input string path);
    if (!file_exists(path)) begin
      $display("BENCH FAIL [%s] missing vector file %s", test_name, path);
      $error("missing vector file");
      $finish;
    end
  endtask

  // Read vector files in one place
  string load_name = "";
  int load_number = 0;
  bit case_request = 1'b0;
  bit frame_request = 1'b0;

  initial
    forever begin
      wait (case_request || frame_request);
      if (case_request)
        read_case(load_name);
      else
        read_frame(load_number);
      case_request = 1'b0;
      frame_request = 1'b0;
    end

  task automatic load_case(input string name);
    load_name = name;
    case_request = 1'b1;
    wait (!case_request);
  endtask

  task automatic load_frame(input int frame);
    load_number = frame;
    frame_request = 1'b1;
    wait (!frame_request);
  endtask

  task automatic read_case(input string name);
    string path;
    case_name = name;
    path = $sformatf("%s/%s/info.hex", case_root, name);
    require_file(path);
    foreach (info_mem[i])
      info_mem[i] = {1'b1, 32'hFFFF_FFFF};
    $readmemh(path, info_mem);
    if (info_mem[0][32] || info_mem[1][32] || !info_mem[2][32])
      fail($sformatf("%s does not hold exactly two lines", path));
    case_frames = int'(info_mem[0][31:0]);
    case_table_sets = int'(info_mem[1][31:0]);
    if (case_frames < 1 || case_frames > 16 || case_table_sets < 1 || case_table_sets > 2)
      fail($sformatf("%s: %0d frames and %0d table sets", path, case_frames, case_table_sets));
    for (int set = 0; set < case_table_sets; set++) begin
      path = $sformatf("%s/%s/tables%0d.hex", case_root, name, set);
      require_file(path);
      for (int i = 0; i <= TABLE_LINES; i++)
        table_file[i] = {1'b1, 64'hFFFF_FFFF_FFFF_FFFF};
      $readmemh(path, table_file);
      for (int i = 0; i <= TABLE_LINES; i++)
        table_mem[set][i] = table_file[i];
      if (!table_mem[set][TABLE_LINES][64])
        fail($sformatf("%s has more than %0d lines", path, TABLE_LINES));
      for (int i = 0; i < TABLE_LINES; i++) begin
        if (table_mem[set][i][64])
          fail($sformatf("%s line %0d missing", path, i));
        else if (i >= 512 && table_mem[set][i][63:46] != 0)
          fail($sformatf("%s line %0d wider than 46 bits", path, i));
      end
    end

    // Swept table words {table, index, word}
    path = $sformatf("%s/%s/sweep.hex", case_root, name);
    sweep_words = 0;
    if (file_exists(path)) begin
      foreach (sweep_mem[i])
        sweep_mem[i] = {4'hF, 72'hFF_FFFF_FFFF_FFFF_FFFF};
      $readmemh(path, sweep_mem);
      while (sweep_words < MAX_SWEEP_WORDS && sweep_mem[sweep_words][75:72] != 4'hF)
        sweep_words++;
      if (sweep_words == 0 || sweep_mem[sweep_words][75:72] != 4'hF)
        fail($sformatf("%s holds no word or more than %0d", path, MAX_SWEEP_WORDS));
      for (int k = 0; k < sweep_words; k++)
        if (sweep_mem[k][75:72] > TBL_PQ_B || sweep_mem[k][71:64] >= table_words(int'(sweep_mem[k][75:72])))
          fail($sformatf("%s line %0d names no curve or PQ word", path, k));
    end
    note($sformatf("case %s: %0d frames, %0d table sets, %0d swept words", name, case_frames, case_table_sets,
                   sweep_words));
  endtask

  task automatic read_frame(input int frame);
    string path;
    string base;
    base = $sformatf("%s/%s/frame%0d", case_root, case_name, frame);
    path = {base, "_cfg.hex"};
    require_file(path);
    foreach (cfg_mem[i])
      cfg_mem[i] = {1'b1, 32'hFFFF_FFFF};
    $readmemh(path, cfg_mem);
    for (int i = 0; i < 8; i++)
      if (cfg_mem[i][32])
        fail($sformatf("%s line %0d missing", path, i));
    if (!cfg_mem[8][32])
      fail($sformatf("%s has more than 8 lines", path));
    frame_cfg.width = int'(cfg_mem[0][31:0]);
    frame_cfg.height = int'(cfg_mem[1][31:0]);
    frame_cfg.band_offset = int'(cfg_mem[2][31:0]);
    frame_cfg.band_scale = int'(cfg_mem[3][31:0]);
    frame_cfg.control = int'(cfg_mem[4][31:0]);
    frame_cfg.pixels = int'(cfg_mem[5][31:0]);
    frame_cfg.beats = int'(cfg_mem[6][31:0]);
    frame_cfg.table_set = int'(cfg_mem[7][31:0]);
    if (frame_cfg.width < 2 || frame_cfg.width > 8191 || frame_cfg.height < 1 || frame_cfg.height > 8191
        || frame_cfg.band_offset > 16'hFFFF || frame_cfg.band_scale > 12'hFFF || frame_cfg.control > 1)
      fail($sformatf("%s: setting out of its field", path));
    if (frame_cfg.pixels < 1 || frame_cfg.pixels > MAX_PIXELS - 1) begin
      fail($sformatf("%s: pixel count %0d out of range", path, frame_cfg.pixels));
      frame_cfg.pixels = 1;
    end
    if (frame_cfg.beats < 0 || frame_cfg.beats > MAX_BEATS - 1) begin
      fail($sformatf("%s: beat count %0d out of range", path, frame_cfg.beats));
      frame_cfg.beats = 0;
    end
    if (!(frame_cfg.table_set inside {0, 1, 15}) || (frame_cfg.table_set != 15 && frame_cfg.table_set >= case_table_sets))
      fail($sformatf("%s: table set %0d", path, frame_cfg.table_set));

    // Pixels and expected codes
    path = {base, "_pix.hex"};
    require_file(path);
    for (int i = 0; i <= frame_cfg.pixels; i++)
      pix_mem[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh(path, pix_mem);
    path = {base, "_exp.hex"};
    require_file(path);
    for (int i = 0; i <= frame_cfg.pixels; i++)
      exp_mem[i] = 40'hFF_FFFF_FFFF;
    $readmemh(path, exp_mem);
    for (int i = 0; i < frame_cfg.pixels; i++) begin
      if (pix_mem[i][63:62] != 2'b00)
        fail($sformatf("%s_pix.hex line %0d missing or malformed", base, i));
      if (exp_mem[i][39:38] != 2'b00)
        fail($sformatf("%s_exp.hex line %0d missing or malformed", base, i));
      if (pix_mem[i][61:60] != exp_mem[i][37:36])
        fail($sformatf("%s: flags of pixel %0d differ between the pixel and code files", base, i));
    end
    if (pix_mem[frame_cfg.pixels][63:62] != 2'b11 || exp_mem[frame_cfg.pixels][39:38] != 2'b11)
      fail($sformatf("%s: pixel files longer than %0d lines", base, frame_cfg.pixels));
    if (pix_mem[0][61] != 1'b1)
      fail($sformatf("%s: first pixel has no sof", base));

    // Codes for a map cut by the sof
    path = {base, "_exp_cut.hex"};
    cut_present = file_exists(path);
    if (cut_present) begin
      for (int i = 0; i <= frame_cfg.pixels; i++)
        exp_cut_mem[i] = 40'hFF_FFFF_FFFF;
      $readmemh(path, exp_cut_mem);
      for (int i = 0; i < frame_cfg.pixels; i++)
        if (exp_cut_mem[i][39:38] != 2'b00)
          fail($sformatf("%s_exp_cut.hex line %0d missing or malformed", base, i));
    end

    // Codes with each swept word in place
    swept_present = sweep_words > 0 && file_exists($sformatf("%s_exp_table%0d.hex", base, sweep_mem[0][75:72]));
    if (swept_present) begin
      if (frame_cfg.pixels > MAX_SWEEP_PIXELS - 1)
        fail($sformatf("%s: %0d pixels, too many for a swept frame", base, frame_cfg.pixels));
      for (int k = 0; k < sweep_words; k++) begin
        path = $sformatf("%s_exp_table%0d.hex", base, sweep_mem[k][75:72]);
        require_file(path);
        foreach (swept_file[i])
          swept_file[i] = 40'hFF_FFFF_FFFF;
        $readmemh(path, swept_file);
        for (int i = 0; i < MAX_SWEEP_PIXELS; i++)
          swept_mem[k][i] = swept_file[i];
        for (int i = 0; i < frame_cfg.pixels; i++)
          if (swept_file[i][39:38] != 2'b00 || swept_file[i][37:36] != exp_mem[i][37:36])
            fail($sformatf("%s line %0d missing or malformed", path, i));
        if (swept_file[frame_cfg.pixels][39:38] != 2'b11)
          fail($sformatf("%s longer than %0d lines", path, frame_cfg.pixels));
      end
    end

    // Map beats
    if (frame_cfg.beats > 0) begin
      path = {base, "_map.hex"};
      require_file(path);
      for (int i = 0; i <= frame_cfg.beats; i++)
        map_mem[i] = {4'hF, 64'hFFFF_FFFF_FFFF_FFFF};
      $readmemh(path, map_mem);
      for (int i = 0; i < frame_cfg.beats; i++)
        if (map_mem[i][67:65] != 3'b000)
          fail($sformatf("%s_map.hex line %0d missing or malformed", base, i));
      if (map_mem[frame_cfg.beats][67:65] != 3'b111)
        fail($sformatf("%s_map.hex longer than %0d lines", base, frame_cfg.beats));
    end

    // Sticky status after the frame
    path = {base, "_status.hex"};
    require_file(path);
    foreach (status_mem[i])
      status_mem[i] = {1'b1, 32'hFFFF_FFFF};
    $readmemh(path, status_mem);
    if (status_mem[0][32] || !status_mem[1][32])
      fail($sformatf("%s does not hold exactly one line", path));
    status_expected = status_mem[0][31:0];

    // Bank contents and the words the case writes
    path = {base, "_banks.hex"};
    banks_present = file_exists(path);
    if (banks_present) begin
      for (int i = 0; i <= 1024; i++)
        banks_mem[i] = {1'b1, 32'hFFFF_FFFF};
      $readmemh(path, banks_mem);
      path = {base, "_written.hex"};
      require_file(path);
      for (int i = 0; i <= 1024; i++)
        written_mem[i] = {1'b1, 32'hFFFF_FFFF};
      $readmemh(path, written_mem);
      for (int i = 0; i < 1024; i++)
        if (banks_mem[i][32] || written_mem[i][32] || written_mem[i][31:1] != 0)
          fail($sformatf("%s_banks.hex or _written.hex line %0d missing or malformed", base, i));
    end
    note($sformatf("frame %0d of %s: %0dx%0d, %0d pixels, %0d map beats, table set %0d",
                   frame, case_name, frame_cfg.width, frame_cfg.height, frame_cfg.pixels,
                   frame_cfg.beats, frame_cfg.table_set));
  endtask

  // Take the vectors beside this source file, so that a patched copy reads its own, unless +cases names a folder
  task automatic find_case_root();
    string source;
    string suffix;
    source = `__FILE__;
    suffix = "tb/margay_pqe_tb.sv";
    if (source.len() > suffix.len() && source.substr(source.len() - suffix.len(), source.len() - 1) == suffix)
      case_root = {source.substr(0, source.len() - suffix.len() - 1), "tests/cases"};
    void'($value$plusargs("cases=%s", case_root));
    $display("vectors from %s", case_root);
  endtask

  // Count the lines of the loaded pixel file
  function automatic int file_lines();
    int lines;
    lines = 0;
    for (int i = 0; i < frame_cfg.pixels; i++)
      if (pix_mem[i][60])
        lines++;
    return lines;
  endfunction

  // ------------------------------------------------------------------
  // Models of registers, tables and map banks
  // ------------------------------------------------------------------

  logic [31:0] reg_control = 32'h1;
  logic [31:0] reg_width = 32'd3840;
  logic [31:0] reg_height = 32'd2160;
  logic [31:0] reg_band_offset = 32'h0;
  logic [31:0] reg_band_scale = 32'h100;
  logic [31:0] reg_table_select = 32'h0;
  int table_index = 0;

  task automatic reset_register_model();
    reg_control = 32'h1;
    reg_width = 32'd3840;
    reg_height = 32'd2160;
    reg_band_offset = 32'h0;
    reg_band_scale = 32'h100;
    reg_table_select = 32'h0;
    table_index = 0;
  endtask

  logic [63:0] table_model [0:4][0:255];
  bit table_known [0:4][0:255];
  int tables_from_set = -1;

  logic [31:0] bank_model [0:3][0:255];
  bit bank_known [0:3][0:255];
  bit map_from_case = 1'b0;

  function automatic int table_words(input int table_number);
    if (table_number <= TBL_CURVE_ODD)
      return 256;
    return 32;
  endfunction

  function automatic logic [63:0] table_mask(input int table_number);
    if (table_number <= TBL_CURVE_ODD)
      return 64'hFFFF_FFFF_FFFF_FFFF;
    return 64'h0000_3FFF_FFFF_FFFF;
  endfunction

  function automatic logic [63:0] case_table_word(input int set, input int table_number, input int index);
    int line;
    if (table_number == TBL_CURVE_EVEN)
      line = index;
    else if (table_number == TBL_CURVE_ODD)
      line = 256 + index;
    else
      line = 512 + 32 * (table_number - TBL_PQ_R) + index;
    return table_mem[set][line][63:0];
  endfunction

  // Check that the tables hold the set that the vectors assume
  function automatic bit tables_match(input int set);
    if (set < 0)
      return 1'b0;
    for (int t = 0; t <= TBL_PQ_B; t++)
      for (int i = 0; i < table_words(t); i++)
        if (!table_known[t][i] || table_model[t][i] != case_table_word(set, t, i))
          return 1'b0;
    return 1'b1;
  endfunction

  // Map geometry
  function automatic int map_cols(input int width);
    return ((width - 1) >> 7) + 2;
  endfunction

  function automatic int map_rows(input int height);
    return ((height - 1) >> 7) + 2;
  endfunction

  function automatic int map_bpr(input int width);
    return (map_cols(width) + 3) >> 2;
  endfunction

  function automatic logic [31:0] geometry_value(input int width, input int height);
    return {11'd0, 5'(map_bpr(width)), 1'b0, 7'(map_rows(height)), 1'b0, 7'(map_cols(width))};
  endfunction

  // MAP_STALE model, cycle by cycle. A pixel captured at edge c reads the map banks in cycle c + 2, and a beat
  // transferred at edge t is written in cycle t, or waits in the buffer while pixels read the banks.
  localparam int MAP_READ_STAGE = 2;
  bit stale_reads [longint];
  bit stale_transfers [longint];
  logic [31:0] stale_clears [longint];
  bit stale_written = 1'b0;
  int stale_waiting = 0;
  logic stale_bit = 1'b0;
  logic stale_history [0:4095];
  longint stale_events = 0;
  longint stale_beats = 0;
  longint stale_last_event = -1;

  // Map writer and sticky status models
  int writer_beat = 0;
  int writer_rows = 0;
  int writer_bpr = 1;
  bit writer_in_map = 1'b0;
  logic [31:0] sticky_model = '0;
  logic [31:0] sticky_either = '0;

  task automatic writer_reset();
    writer_beat = 0;
    writer_in_map = 1'b0;
  endtask

  // Apply one transferred beat to the bank model
  task automatic writer_take(input logic last, input logic [63:0] data);
    int row;
    int word;
    int parity;
    if (!writer_in_map) begin
      writer_rows = map_rows(int'(reg_height[12:0]));
      writer_bpr = map_bpr(int'(reg_width[12:0]));
      writer_beat = 0;
      writer_in_map = 1'b1;
    end
    if (writer_beat < writer_rows * writer_bpr) begin
      row = writer_beat / writer_bpr;
      word = (row >> 1) * writer_bpr + writer_beat % writer_bpr;
      parity = row % 2;
      stale_transfers[cycle + 1] = 1'b1;
      if (word < 256) begin
        bank_model[2 * parity][word] = {data[47:32], data[15:0]};
        bank_model[2 * parity + 1][word] = {data[63:48], data[31:16]};
        bank_known[2 * parity][word] = 1'b1;
        bank_known[2 * parity + 1][word] = 1'b1;
      end
    end else begin
      sticky_model[ST_MAP_LENGTH] = 1'b1;
    end
    if (last && writer_beat != writer_rows * writer_bpr - 1)
      sticky_model[ST_MAP_LENGTH] = 1'b1;
    writer_beat++;
    if (last)
      writer_in_map = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Pixel path model and checker
  // ------------------------------------------------------------------

  typedef struct {
    longint drive_cycle;
    logic sof;
    logic eol;
    logic [35:0] code;
    bit check_data;
    int frame;
    int index;
  } expected_t;

  expected_t expected_queue [$];

  bit monitor_on = 1'b0;
  int ready_violations = 0;
  longint pixels_out = 0;
  longint data_checked = 0;
  int min_latency = 1000;
  int max_latency = -1;
  int data_mismatches = 0;
  longint idle_checked = 0;
  longint idle_in_reset = 0;
  int idle_mismatches = 0;
  longint first_out_cycle = -1;
  longint last_out_cycle = -1;

  // Input-side frame tracking; a change made at a falling edge applies from the next rising edge
  bit frame_open = 1'b0;
  bit frame_open_before = 1'b0;
  longint frame_change_cycle = 0;
  int lines_captured = 0;
  int shadow_height = 0;
  longint capture_latest = -100000;
  longint capture_before = -100000;
  int frames_captured = 0;

  // Vertical blanking per cycle: 0 active, 1 blank, 2 in core reset, where the blanking rule does not apply
  byte vblank_history [0:4095];

  function automatic bit frame_open_at(input longint at);
    return at >= frame_change_cycle ? frame_open : frame_open_before;
  endfunction

  function automatic longint capture_at(input longint at);
    return capture_latest <= at ? capture_latest : capture_before;
  endfunction

  function automatic byte vblank_state(input longint at);
    if (!core_sync[1] || core_reset_edge)
      return 2;
    if (frame_open_at(at) || capture_at(at) > at - VBLANK_START)
      return 0;
    return 1;
  endfunction

  function automatic bit window_is(input longint first, input longint last, input byte state);
    if (last - first > 4000 || first < 0)
      return 1'b0;
    for (longint c = first; c <= last; c++)
      if (vblank_history[c % 4096] != state)
        return 1'b0;
    return 1'b1;
  endfunction

  // Drive one pixel at this falling edge and expect it LATENCY + 1 cycles later
  task automatic drive_pixel(input logic [63:0] word, input logic [39:0] expected_word,
                             input bit check_data, input int frame, input int index);
    expected_t entry;
    pix_in_valid = 1'b1;
    pix_in_sof = word[61];
    pix_in_eol = word[60];
    pix_in_data = word[59:0];
    if (!core_sync[1])
      return;
    stale_reads[cycle + 1 + MAP_READ_STAGE] = word[61];
    entry.drive_cycle = cycle;
    entry.sof = word[61];
    entry.eol = word[60];
    entry.code = expected_word[35:0];
    entry.check_data = check_data;
    entry.frame = frame;
    entry.index = index;
    expected_queue.push_back(entry);
    capture_before = capture_at(cycle);
    capture_latest = cycle + 1;
    frame_open_before = frame_open_at(cycle);
    frame_change_cycle = cycle + 1;
    if (word[61]) begin
      if (frame_open)
        sticky_model[ST_SHORT_FRAME] = 1'b1;
      if (writer_in_map && writer_beat > 0)
        sticky_model[ST_MAP_CUT] = 1'b1;
      frame_open = 1'b1;
      lines_captured = 0;
      shadow_height = int'(reg_height[12:0]);
      frames_captured++;
    end else if (!frame_open) begin
      sticky_model[ST_LONG_FRAME] = 1'b1;
    end
    if (word[60] && frame_open) begin
      lines_captured++;
      if (lines_captured >= shadow_height)
        frame_open = 1'b0;
    end
  endtask

  // Take random flags from the random data, since valid qualifies them
  task automatic idle_pixel();
    pix_in_valid = 1'b0;
    pix_in_data = {next_random(), next_random()};
    pix_in_sof = pix_in_data[59];
    pix_in_eol = pix_in_data[58];
  endtask

  // Clear the models at each reset edge, before the falling edge that drives the next input
  always @(posedge clk) begin
    if (!core_sync[1]) begin
      frame_open = 1'b0;
      frame_open_before = 1'b0;
      lines_captured = 0;
      sticky_model = '0;
      sticky_either = '0;
      frames_captured = 0;
      writer_in_map = 1'b0;
      writer_beat = 0;
      capture_latest = -100000;
      capture_before = -100000;
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_sync[1])
      reset_register_model();
  end

  // Step the MAP_STALE model at edge cycle + 1, from the cycle that ends here
  always @(posedge clk) begin
    bit read;
    bit sof_read;
    bit event_now;
    bit write;
    if (!core_sync[1]) begin
      stale_written = 1'b0;
      stale_bit = 1'b0;
      stale_waiting = 0;
      stale_reads.delete();
      stale_transfers.delete();
    end else begin
      read = stale_reads.exists(cycle);
      sof_read = read && stale_reads[cycle];
      event_now = sof_read && !stale_written;
      write = stale_waiting > 0 && !read;
      if (read && stale_waiting > 0)
        fail($sformatf("a map beat waits in the buffer for a pixel read in cycle %0d", cycle));
      if (write) begin
        stale_waiting--;
        stale_written = 1'b1;
        stale_beats++;
      end
      if (sof_read)
        stale_written = 1'b0;
      if (event_now) begin
        stale_bit = 1'b1;
        stale_events++;
        stale_last_event = cycle;
      end else if (stale_clears.exists(cycle) && stale_clears[cycle][ST_MAP_STALE]) begin
        stale_bit = 1'b0;
      end
      if (stale_transfers.exists(cycle + 1))
        stale_waiting++;
      stale_reads.delete(cycle);
    end
    stale_transfers.delete(cycle + 1);
    stale_clears.delete(cycle);
    stale_history[(cycle + 1) % 4096] = stale_bit;
  end

  // Check every output at every falling clk edge
  // The monitor starts at the first edge in reset, the third after power-up. The model's synchronizer starts in
  // reset, but the design's holds an unknown value until rst_n has passed both stages.
  always @(negedge clk) begin
    vblank_history[cycle % 4096] = vblank_state(cycle);
    if (core_reset_edge && cycle > SYNC_STAGES)
      monitor_on = 1'b1;
    if (monitor_on)
      check_outputs();
  end

  // Require the whole bus at 0 in a cycle without a pixel
  task automatic check_idle_bus(input string when);
    idle_checked++;
    if (pix_out_data === '0 && pix_out_sof === 1'b0 && pix_out_eol === 1'b0)
      return;
    idle_mismatches++;
    if (idle_mismatches <= 4)
      fail($sformatf("pix_out_data %h, sof %b, eol %b %s, expected all 0", pix_out_data, pix_out_sof,
                     pix_out_eol, when));
    else
      errors++;
  endtask

  task automatic check_outputs();
    expected_t head;
    int latency;
    if (core_reset_edge) begin
      if (pix_out_valid !== 1'b0)
        fail("pix_out_valid is not 0 in core reset");
      if (map_ready !== 1'b0)
        fail("map_ready is not 0 in core reset");
      idle_in_reset++;
      check_idle_bus("in core reset");
      while (expected_queue.size() > 0 && expected_queue[0].drive_cycle < cycle)
        void'(expected_queue.pop_front());
      return;
    end
    if ($isunknown(pix_out_valid) || $isunknown(map_ready)) begin
      fail("pix_out_valid or map_ready unknown");
      return;
    end

    // Close the map port before the first edge in reset
    // The synchronizer output is high in this cycle, so the next edge is in reset and must take no beat.
    if (!core_sync[1]) begin
      if (map_ready !== 1'b0)
        fail($sformatf("map_ready is 1 in cycle %0d, before the first edge in core reset", cycle));
    end else begin
      // Follow vertical blanking one cycle late
      if (map_ready === 1'b1 && vblank_history[(cycle - 1) % 4096] == 0) begin
        ready_violations++;
        if (ready_violations <= 3)
          note($sformatf("map_ready is 1 in cycle %0d after a cycle outside vertical blanking (last pixel captured at %0d)",
                         cycle, capture_at(cycle)));
      end
      if (map_ready === 1'b0 && vblank_history[(cycle - 1) % 4096] == 1) begin
        ready_violations++;
        if (ready_violations <= 3)
          note($sformatf("map_ready is 0 in cycle %0d after a cycle of vertical blanking (last pixel captured at %0d)",
                         cycle, capture_at(cycle)));
      end
    end

    if (pix_out_valid === 1'b0)
      check_idle_bus("while pix_out_valid is 0");

    if (pix_out_valid === 1'b1) begin
      if (expected_queue.size() == 0) begin
        fail("output pixel with no pixel in flight");
        return;
      end
      head = expected_queue.pop_front();
      latency = int'(cycle - head.drive_cycle) - 1;
      if (latency < min_latency)
        min_latency = latency;
      if (latency > max_latency)
        max_latency = latency;
      if (latency != LATENCY)
        fail($sformatf("frame %0d pixel %0d latency %0d, specified %0d", head.frame, head.index, latency, LATENCY));
      if (pix_out_sof !== head.sof || pix_out_eol !== head.eol)
        fail($sformatf("frame %0d pixel %0d flags sof %b eol %b, expected %b %b",
                       head.frame, head.index, pix_out_sof, pix_out_eol, head.sof, head.eol));
      if (head.check_data) begin
        data_checked++;
        if (pix_out_data !== head.code) begin
          data_mismatches++;
          if (data_mismatches <= 8)
            fail($sformatf("frame %0d pixel %0d codes %h %h %h, expected %h %h %h", head.frame, head.index,
                           pix_out_data[35:24], pix_out_data[23:12], pix_out_data[11:0],
                           head.code[35:24], head.code[23:12], head.code[11:0]));
          else
            errors++;
        end
      end
      pixels_out++;
      if (first_out_cycle < 0)
        first_out_cycle = cycle;
      last_out_cycle = cycle;
    end else if (expected_queue.size() > 0 && cycle - expected_queue[0].drive_cycle - 1 >= LATENCY) begin
      head = expected_queue.pop_front();
      fail($sformatf("frame %0d pixel %0d did not come out after %0d cycles", head.frame, head.index, LATENCY));
    end
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite master and protocol checks
  // ------------------------------------------------------------------

  int axi_jitter = 0;
  int address_lag = -1;
  longint write_edge = -1;
  longint read_edge = -1;
  int ready_delay = -1;
  bit axi_aborted = 1'b0;
  longint axi_handshake_cycle = 0;
  longint axi_response_cycle = 0;
  int axi_response_cycles = 0;
  int axi_worst_cycles = 0;
  bit read_behind_write = 1'b0;

  // Advance to the falling clk edge before the next rising axi_clk edge
  task automatic axi_step();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  // Advance to the falling clk edge before a given rising edge of clk, which must also be one of axi_clk
  task automatic step_to_edge(input longint edge_number);
    while (cycle < edge_number - 1)
      @(negedge clk);
    if (cycle != edge_number - 1 || axi_clk !== 1'b0)
      fail($sformatf("edge %0d is past or not a rising edge of axi_clk", edge_number));
  endtask

  function automatic int jitter();
    if (axi_jitter == 0)
      return 0;
    return random_below(axi_jitter + 1);
  endfunction

  function automatic int response_wait();
    if (ready_delay >= 0)
      return ready_delay;
    return jitter();
  endfunction

  // Drop every channel when the bench resets the AXI domain
  task automatic axi_abort_channels();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_aborted = 1'b1;
  endtask

  // Serve one write; the body exists once to keep the simulator's model small
  logic [15:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = 4'hF;
  logic [1:0] write_response = '0;
  bit write_request = 1'b0;

  initial
    forever begin
      wait (write_request);
      serve_write(write_address, write_data, write_response, write_strobe);
      write_request = 1'b0;
    end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
  endtask

  task automatic serve_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                             input logic [3:0] strobe);
    int aw_wait;
    int w_wait;
    int b_wait;
    int waited;
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    bit b_now;
    aw_wait = jitter();
    w_wait = jitter();
    if (address_lag >= 0) begin
      aw_wait = address_lag;
      w_wait = 0;
    end
    b_wait = response_wait();
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    response = 2'b11;
    axi_aborted = 1'b0;

    // A timed write has its later handshake at write_edge
    if (write_edge >= 0) begin
      step_to_edge(write_edge - 2 * (aw_wait > w_wait ? aw_wait : w_wait));
      write_edge = -1;
    end else begin
      axi_step();
    end

    // Address and data
    while (!(aw_done && w_done)) begin
      if (!axi_rst_n) begin
        axi_abort_channels();
        return;
      end
      if (!aw_done && aw_wait == 0) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (!w_done && w_wait == 0) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      if (b_wait == 0)
        s_axi_bready = 1'b1;
      aw_now = s_axi_awvalid && s_axi_awready === 1'b1;
      w_now = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_step();
      if (aw_now) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 16'(next_random());
      end
      if (w_now) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = next_random();
      end
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
      if (b_wait > 0)
        b_wait--;
      waited++;
      if (waited > 400) begin
        fail($sformatf("write to %h not accepted", address));
        axi_abort_channels();
        return;
      end
    end
    axi_handshake_cycle = cycle - 1;
    if (address == REG_STATUS)
      stale_clears[axi_handshake_cycle + DECISION_DELAY] = data;

    // Response
    waited = 0;
    forever begin
      if (!axi_rst_n) begin
        axi_abort_channels();
        return;
      end
      if (b_wait == 0)
        s_axi_bready = 1'b1;
      b_now = s_axi_bvalid === 1'b1 && s_axi_bready;
      if (b_now)
        response = s_axi_bresp;
      axi_step();
      if (b_now)
        break;
      if (b_wait > 0)
        b_wait--;
      waited++;
      if (waited > 400) begin
        fail($sformatf("no write response from %h", address));
        axi_abort_channels();
        return;
      end
    end
    s_axi_bready = 1'b0;
    axi_response_cycle = cycle - 1;
    axi_response_cycles = int'(axi_response_cycle - axi_handshake_cycle) / 2;
  endtask

  // Serve one read
  logic [15:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;
  bit read_request = 1'b0;

  initial
    forever begin
      wait (read_request);
      serve_read(read_address, read_data, read_response);
      read_request = 1'b0;
    end

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    response = read_response;
  endtask

  task automatic serve_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int ar_wait;
    int r_wait;
    int waited;
    bit ar_now;
    bit r_now;
    ar_wait = jitter();
    r_wait = response_wait();
    waited = 0;
    response = 2'b11;
    data = 32'hDEAD_BEEF;
    axi_aborted = 1'b0;
    if (read_edge >= 0) begin
      step_to_edge(read_edge - 2 * ar_wait);
      read_edge = -1;
    end else begin
      axi_step();
    end

    // Address
    forever begin
      if (!axi_rst_n) begin
        axi_abort_channels();
        return;
      end
      if (ar_wait == 0) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
      end
      if (r_wait == 0)
        s_axi_rready = 1'b1;
      ar_now = s_axi_arvalid && s_axi_arready === 1'b1;
      axi_step();
      if (ar_now)
        break;
      if (ar_wait > 0)
        ar_wait--;
      if (r_wait > 0)
        r_wait--;
      waited++;
      if (waited > 400) begin
        fail($sformatf("read of %h not accepted", address));
        axi_abort_channels();
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'(next_random());
    axi_handshake_cycle = cycle - 1;

    // Data
    waited = 0;
    forever begin
      if (!axi_rst_n) begin
        axi_abort_channels();
        return;
      end
      if (r_wait == 0)
        s_axi_rready = 1'b1;
      r_now = s_axi_rvalid === 1'b1 && s_axi_rready;
      if (r_now) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      axi_step();
      if (r_now)
        break;
      if (r_wait > 0)
        r_wait--;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no read data from %h", address));
        axi_abort_channels();
        return;
      end
    end
    s_axi_rready = 1'b0;
    axi_response_cycle = cycle - 1;
    axi_response_cycles = int'(axi_response_cycle - axi_handshake_cycle) / 2;
  endtask

  task automatic check_access_time(input string what);
    if (axi_jitter == 0 && ready_delay < 0 && axi_response_cycles > CORE_ACCESS_LIMIT)
      fail($sformatf("%s took %0d axi_clk cycles, limit %0d", what, axi_response_cycles, CORE_ACCESS_LIMIT));
    if (axi_response_cycles > axi_worst_cycles)
      axi_worst_cycles = axi_response_cycles;
  endtask

  // Register write that must answer OKAY, mirrored in the model
  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (axi_aborted)
      return;
    if (response !== OKAY)
      fail($sformatf("write %h to %h answered %b", data, address, response));
    if (address == REG_STATUS)
      check_access_time("STATUS write");
    case (address)
      REG_CONTROL: reg_control = {31'd0, data[0]};
      REG_FRAME_WIDTH: reg_width = {19'd0, data[12:0]};
      REG_FRAME_HEIGHT: reg_height = {19'd0, data[12:0]};
      REG_BAND_OFFSET: reg_band_offset = {16'd0, data[15:0]};
      REG_BAND_SCALE: reg_band_scale = {20'd0, data[11:0]};
      REG_TABLE_SELECT: begin
        reg_table_select = {20'd0, data[11:0]};
        table_index = int'(data[7:0]);
      end
      REG_STATUS: begin
        sticky_model = sticky_model & ~(data & STICKY_MASK);
        sticky_either = sticky_either & ~(data & STICKY_MASK);
      end
      default: ;
    endcase
  endtask

  function automatic logic [31:0] model_register(input logic [15:0] address);
    case (address)
      REG_CONTROL: return reg_control;
      REG_FRAME_WIDTH: return reg_width;
      REG_FRAME_HEIGHT: return reg_height;
      REG_BAND_OFFSET: return reg_band_offset;
      REG_BAND_SCALE: return reg_band_scale;
      REG_TABLE_SELECT: return {20'd0, reg_table_select[11:8], 8'(table_index)};
      default: return 32'h0;
    endcase
  endfunction

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (axi_aborted)
      return;
    if (response !== OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (!axi_aborted && data !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Compare VBLANK with the cycle in which the STATUS read was decided
  task automatic check_vblank_bit(input string what, input logic value);
    longint decided;
    byte state;
    decided = axi_handshake_cycle + DECISION_DELAY;

    // A read that arrived with a write waits for it, so only a steady stretch decides it
    if (read_behind_write) begin
      if (window_is(decided, axi_response_cycle, 1) && value !== 1'b1)
        fail($sformatf("%s: VBLANK is 0 in vertical blanking", what));
      if (window_is(decided, axi_response_cycle, 0) && value !== 1'b0)
        fail($sformatf("%s: VBLANK is 1 during a frame", what));
      return;
    end
    state = vblank_history[decided % 4096];
    if (state != 2 && value !== (state == 1))
      fail($sformatf("%s: VBLANK %b in a STATUS read decided in cycle %0d, expected %0d (last pixel captured at %0d)",
                     what, value, decided, state, capture_at(decided)));
  endtask

  // Compare MAP_STALE with the model in the cycle in which the STATUS read was decided
  task automatic check_stale_bit(input string what, input logic value);
    longint decided;
    bit steady;
    decided = axi_handshake_cycle + DECISION_DELAY;
    if (cycle - decided > 4000) begin
      fail($sformatf("%s: STATUS read decided in cycle %0d, too long ago for the MAP_STALE history", what, decided));
      return;
    end

    // A read that arrived with a write waits for it, so only a steady stretch decides it
    if (read_behind_write) begin
      steady = 1'b1;
      for (longint c = decided; c <= axi_response_cycle; c++)
        if (stale_history[c % 4096] !== stale_history[decided % 4096])
          steady = 1'b0;
      if (steady && value !== stale_history[decided % 4096])
        fail($sformatf("%s: MAP_STALE %b, expected %b", what, value, stale_history[decided % 4096]));
      return;
    end
    if (value !== stale_history[decided % 4096])
      fail($sformatf("%s: MAP_STALE %b in a STATUS read decided in cycle %0d, expected %b (last event in cycle %0d)",
                     what, value, decided, stale_history[decided % 4096], stale_last_event));
  endtask

  // Hold the model to what the scenario means to show
  task automatic stale_model_is(input string what, input logic value);
    if (stale_bit !== value)
      fail($sformatf("%s: the bench model gives MAP_STALE %b, the scenario %b", what, stale_bit, value));
  endtask

  task automatic expect_stale(input string what, input logic value);
    stale_model_is(what, value);
    check_status(what);
  endtask

  // Read STATUS and compare with the sticky model and the blanking history
  task automatic check_status(input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(REG_STATUS, data, response);
    if (axi_aborted)
      return;
    check_access_time("STATUS read");
    if (response !== OKAY) begin
      fail($sformatf("%s: STATUS read answered %b", what, response));
      return;
    end
    if (((data ^ sticky_model) & STICKY_MASK & ~sticky_either) != 0)
      fail($sformatf("%s: STATUS sticky bits %h, expected %h", what, data & STICKY_MASK, sticky_model));
    if (data[31:14] != 0 || data[7:1] != 0)
      fail($sformatf("%s: STATUS reserved bits set in %h", what, data));
    check_vblank_bit(what, data[ST_VBLANK]);
    check_stale_bit(what, data[ST_MAP_STALE]);
    sticky_model = (sticky_model & ~sticky_either) | (data & sticky_either);
    sticky_either = '0;
  endtask

  // Compare the sticky bits that the vectors predict for the frame
  task automatic check_status_file(input string what);
    logic [31:0] mask;
    mask = (1 << ST_SHORT_FRAME) | (1 << ST_LONG_FRAME) | (1 << ST_MAP_LENGTH);
    if ((sticky_model & mask) != (status_expected & mask))
      fail($sformatf("%s: bench model predicts sticky bits %h, vector file %h", what, sticky_model & mask,
                     status_expected & mask));
    check_status(what);
  endtask

  task automatic clear_status();
    write_reg(REG_STATUS, CLEAR_MASK);
  endtask

  // AXI channel checks at every rising axi_clk edge
  logic b_hold = 1'b0;
  logic [1:0] b_hold_response = '0;
  logic r_hold = 1'b0;
  logic [1:0] r_hold_response = '0;
  logic [31:0] r_hold_data = '0;
  bit axi_check_on = 1'b0;
  int writes_open = 0;
  int reads_open = 0;
  bit core_read_open = 1'b0;
  bit core_write_open = 1'b0;

  function automatic bit core_read_address(input logic [15:0] address);
    return address inside {REG_STATUS, REG_FRAME_COUNT, REG_TABLE_DATA_LO};
  endfunction

  function automatic bit core_write_address(input logic [15:0] address);
    return address inside {REG_STATUS, REG_TABLE_DATA_HI};
  endfunction

  always @(posedge axi_clk) begin
    bit aw_hs;
    bit ar_hs;
    bit b_hs;
    bit r_hs;
    aw_hs = s_axi_awvalid && s_axi_awready === 1'b1;
    ar_hs = s_axi_arvalid && s_axi_arready === 1'b1;
    b_hs = s_axi_bvalid === 1'b1 && s_axi_bready;
    r_hs = s_axi_rvalid === 1'b1 && s_axi_rready;
    if (axi_check_on) begin
      if (axi_reset_edge) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail("an AXI channel is ready in reset");
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          fail("an AXI response is valid in reset");
      end else if (!axi_sync[1]) begin
        // The synchronizer output rose at the last edge, so this edge is the first in reset and takes no request
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail("an AXI channel is ready into the first edge in AXI reset");
      end else if (axi_sync[1]) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          fail("AXI handshake output unknown");
        if (b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_hold_response))
          fail("write response changed before bready");
        if (r_hold && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_hold_response || s_axi_rdata !== r_hold_data))
          fail("read response changed before rready");
        if (s_axi_bvalid === 1'b1 && !(s_axi_bresp inside {OKAY, SLVERR}))
          fail($sformatf("illegal bresp %b", s_axi_bresp));
        if (s_axi_rvalid === 1'b1 && !(s_axi_rresp inside {OKAY, SLVERR}))
          fail($sformatf("illegal rresp %b", s_axi_rresp));
        if (s_axi_rvalid === 1'b1 && s_axi_rresp === SLVERR && s_axi_rdata !== 32'h0)
          fail("refused read returns data other than 0");
        if (s_axi_bvalid === 1'b1 && writes_open == 0)
          fail("write response with no write open");
        if (s_axi_rvalid === 1'b1 && reads_open == 0)
          fail("read response with no read open");
        if ((core_read_open && !r_hs || core_write_open && !b_hs) && (aw_hs || ar_hs))
          fail("a request accepted while a core access is pending");
      end
    end
    if (!axi_sync[1]) begin
      writes_open <= 0;
      reads_open <= 0;
      core_read_open <= 1'b0;
      core_write_open <= 1'b0;
    end else begin
      writes_open <= writes_open + (aw_hs ? 1 : 0) - (b_hs ? 1 : 0);
      reads_open <= reads_open + (ar_hs ? 1 : 0) - (r_hs ? 1 : 0);
      if (ar_hs)
        read_behind_write <= aw_hs || s_axi_awvalid || s_axi_wvalid || writes_open != 0;
      if (ar_hs && core_read_address(s_axi_araddr))
        core_read_open <= 1'b1;
      else if (r_hs)
        core_read_open <= 1'b0;
      if (aw_hs && core_write_address(s_axi_awaddr))
        core_write_open <= 1'b1;
      else if (b_hs)
        core_write_open <= 1'b0;
    end
    b_hold <= axi_sync[1] && s_axi_bvalid === 1'b1 && !s_axi_bready;
    b_hold_response <= s_axi_bresp;
    r_hold <= axi_sync[1] && s_axi_rvalid === 1'b1 && !s_axi_rready;
    r_hold_response <= s_axi_rresp;
    r_hold_data <= s_axi_rdata;
  end

  // ------------------------------------------------------------------
  // Table access
  // ------------------------------------------------------------------

  // Response that the blanking rule gives a curve or PQ access, 2'b11 where a core reset leaves it open
  function automatic logic [1:0] blanking_response(input longint handshake, input longint response_cycle);
    longint decided;
    decided = handshake + DECISION_DELAY;
    if (response_cycle - handshake > 4000)
      return 2'b11;
    for (longint c = handshake; c <= response_cycle; c++)
      if (vblank_history[c % 4096] == 2)
        return 2'b11;
    if (vblank_history[decided % 4096] == 1 && vblank_history[(decided + 1) % 4096] == 1)
      return OKAY;
    return SLVERR;
  endfunction

  task automatic check_blanking_response(input string what, input int table_number, input int index,
                                         input logic [1:0] response);
    logic [1:0] expected;
    if (table_number > TBL_PQ_B || index >= table_words(table_number))
      return;
    expected = blanking_response(axi_handshake_cycle, axi_response_cycle);
    if (expected !== 2'b11 && response !== expected)
      fail($sformatf("%s of table %0d word %0d with its handshake at edge %0d answered %b, expected %b (last pixel captured at %0d)",
                     what, table_number, index, axi_handshake_cycle, response, expected,
                     capture_at(axi_handshake_cycle + DECISION_DELAY)));
  endtask

  task automatic select_table(input int table_number, input int index);
    write_reg(REG_TABLE_SELECT, {20'd0, 4'(table_number), 8'(index)});
  endtask

  // Write one table word through the staging register
  task automatic table_write(input int table_number, input int index, input logic [63:0] word,
                             output logic [1:0] response, input bit select = 1'b1);
    logic [1:0] low_response;
    response = 2'b11;
    if (select)
      select_table(table_number, index);
    axi_write(REG_TABLE_DATA_LO, word[31:0], low_response);
    if (axi_aborted)
      return;
    if (low_response !== OKAY)
      fail($sformatf("TABLE_DATA_LO write answered %b", low_response));
    axi_write(REG_TABLE_DATA_HI, word[63:32], response);
    if (axi_aborted)
      return;
    check_access_time("table write");
    check_blanking_response("write", table_number, table_index, response);
    if (response === OKAY) begin
      if (table_number <= TBL_PQ_B && table_index < table_words(table_number)) begin
        table_model[table_number][table_index] = word & table_mask(table_number);
        table_known[table_number][table_index] = 1'b1;
      end
      table_index = (table_index + 1) % 256;
    end else if (response !== SLVERR) begin
      fail($sformatf("table write answered %b", response));
    end
  endtask

  // Read one table word, both halves
  task automatic table_read(input int table_number, input int index, output logic [63:0] word,
                            output logic [1:0] response, input bit select = 1'b1, input bit high = 1'b1);
    logic [31:0] low;
    logic [31:0] high_word;
    logic [1:0] high_response;
    word = '0;
    if (select)
      select_table(table_number, index);
    axi_read(REG_TABLE_DATA_LO, low, response);
    if (axi_aborted)
      return;
    if (table_number < TBL_MAP_EE) begin
      check_access_time("table read");
      check_blanking_response("read", table_number, table_index, response);
    end
    high_word = 32'h0;
    if (high) begin
      axi_read(REG_TABLE_DATA_HI, high_word, high_response);
      if (axi_aborted)
        return;
      if (high_response !== OKAY)
        fail($sformatf("TABLE_DATA_HI read answered %b", high_response));
    end
    word = {high_word, low};
    if (response === OKAY)
      table_index = (table_index + 1) % 256;
    else if (response === SLVERR && word !== 64'h0)
      fail("refused table read returns data other than 0");
  endtask

  task automatic table_check(input int table_number, input int index, input string what);
    logic [63:0] word;
    logic [1:0] response;
    table_read(table_number, index, word, response);
    if (axi_aborted)
      return;
    if (response !== OKAY)
      fail($sformatf("%s: read of table %0d word %0d answered %b", what, table_number, index, response));
    else if (table_known[table_number][index] && word !== table_model[table_number][index])
      fail($sformatf("%s: table %0d word %0d reads %h, expected %h", what, table_number, index,
                     word, table_model[table_number][index]));
  endtask

  // Load a whole table set in one blanking, as firmware does
  task automatic load_tables(input int set);
    logic [1:0] response;
    longint start;
    int words;
    start = cycle;
    words = 0;
    for (int t = 0; t <= TBL_PQ_B; t++) begin
      select_table(t, 0);
      for (int i = 0; i < table_words(t); i++) begin
        table_write(t, i, case_table_word(set, t, i), response, 1'b0);
        if (axi_aborted)
          return;
        if (response !== OKAY)
          fail($sformatf("load of table %0d word %0d answered %b", t, i, response));
        words++;
      end
    end
    tables_from_set = set;
    note($sformatf("table set %0d loaded: %0d words in %0d clk cycles", set, words, cycle - start));
    if (axi_jitter == 0 && cycle - start > 2 * (TABLE_WORD_LIMIT * words + 5 * 6))
      fail($sformatf("table load took %0d clk cycles, limit %0d", cycle - start, 2 * TABLE_WORD_LIMIT * words));
    if (cycle - start > MIN_VBLANK)
      fail($sformatf("table load took %0d clk cycles, more than the minimum vertical blanking", cycle - start));
  endtask

  // Read back every table word
  task automatic verify_tables(input string what);
    logic [63:0] word;
    logic [1:0] response;
    int bad;
    bad = 0;
    for (int t = 0; t <= TBL_PQ_B; t++) begin
      select_table(t, 0);
      for (int i = 0; i < table_words(t); i++) begin
        table_read(t, i, word, response, 1'b0);
        if (response !== OKAY || (table_known[t][i] && word !== table_model[t][i])) begin
          bad++;
          if (bad <= 5)
            fail($sformatf("%s: table %0d word %0d reads %h (%b), expected %h", what, t, i, word, response,
                           table_model[t][i]));
        end
      end
    end
    note($sformatf("%s: 608 table words read back, %0d differ", what, bad));
  endtask

  // Read back the map words that the bench knows, and those the vectors give
  task automatic verify_banks(input string what, input int words_per_bank);
    logic [63:0] word;
    logic [1:0] response;
    int bad;
    int compared;
    int position;
    bit from_file;
    bad = 0;
    compared = 0;
    for (int b = 0; b < 4; b++) begin
      position = -1;
      for (int i = 0; i < words_per_bank; i++) begin
        from_file = banks_present && map_from_case && written_mem[256 * b + i][0];
        if (!bank_known[b][i] && !from_file)
          continue;
        if (position != i)
          select_table(TBL_MAP_EE + b, i);
        table_read(TBL_MAP_EE + b, i, word, response, 1'b0, i % 16 == 0);
        position = i + 1;
        compared++;
        if (response !== OKAY || word[63:32] !== 32'h0
            || (bank_known[b][i] && word[31:0] !== bank_model[b][i])) begin
          bad++;
          if (bad <= 5)
            fail($sformatf("%s: map bank %0d word %0d reads %h (%b), expected %h", what, b, i, word, response,
                           bank_model[b][i]));
        end
        if (from_file && word[31:0] !== banks_mem[256 * b + i][31:0]) begin
          bad++;
          if (bad <= 5)
            fail($sformatf("%s: map bank %0d word %0d reads %h, vector file %h", what, b, i, word[31:0],
                           banks_mem[256 * b + i][31:0]));
        end
      end
    end
    note($sformatf("%s: %0d map words read back, %0d differ", what, compared, bad));
  endtask

  // ------------------------------------------------------------------
  // Map stream
  // ------------------------------------------------------------------

  longint beat_edge [0:MAX_BEATS];
  int map_gap_percent = 0;
  int beats_taken = 0;

  // Send beats first..first+count-1 of the loaded map
  int beats_first = 0;
  int beats_count = 0;
  bit beats_force_last = 1'b0;
  bit beats_clear_last = 1'b0;
  logic [63:0] beats_flip = '0;
  bit beats_request = 1'b0;

  initial
    forever begin
      wait (beats_request);
      serve_beats(beats_first, beats_count, beats_force_last, beats_clear_last, beats_flip);
      beats_request = 1'b0;
    end

  task automatic send_beats(input int first, input int count, input bit force_last = 1'b0,
                            input bit clear_last = 1'b0, input logic [63:0] flip = 64'h0);
    beats_first = first;
    beats_count = count;
    beats_force_last = force_last;
    beats_clear_last = clear_last;
    beats_flip = flip;
    beats_request = 1'b1;
    wait (!beats_request);
  endtask

  task automatic serve_beats(input int first, input int count, input bit force_last,
                             input bit clear_last, input logic [63:0] flip);
    int i;
    int waited;
    bit now;
    logic last;
    i = first;
    waited = 0;
    beats_taken = 0;
    while (i < first + count) begin
      if (map_gap_percent > 0 && !map_valid && random_below(100) < map_gap_percent) begin
        @(negedge clk);
        continue;
      end
      last = map_mem[i][64];
      if (force_last && i == first + count - 1)
        last = 1'b1;
      if (clear_last)
        last = 1'b0;
      map_valid = 1'b1;
      map_last = last;
      map_data = map_mem[i][63:0] ^ flip;
      now = map_ready === 1'b1;
      if (now) begin
        beat_edge[i] = cycle + 1;
        if (core_sync[1])
          writer_take(last, map_mem[i][63:0] ^ flip);
      end
      @(negedge clk);
      if (now) begin
        beats_taken++;
        i++;
        waited = 0;
        if (map_gap_percent > 0 || i == first + count) begin
          map_valid = 1'b0;
          map_data = {next_random(), next_random()};
        end
      end else if (!rst_n) begin
        break;
      end else begin
        waited++;
        if (waited > 100000) begin
          fail("map beat never accepted");
          break;
        end
      end
    end
    map_valid = 1'b0;
    map_last = 1'b0;
  endtask

  task automatic send_case_map(input int beats);
    longint start;
    start = cycle;
    send_beats(0, beats);
    map_from_case = 1'b1;
    note($sformatf("map of %0d beats sent in %0d clk cycles", beats, cycle - start));
    if (map_gap_percent == 0 && cycle - start > 2 * beats + 40)
      fail($sformatf("map of %0d beats took %0d clk cycles", beats, cycle - start));
  endtask

  // ------------------------------------------------------------------
  // Pixel stream
  // ------------------------------------------------------------------

  int line_blanking [0:3] = '{0, 0, 0, 0};
  int gap_percent = 0;
  bit pixel_stop = 1'b0;

  // Stream pixels first..first+count-1 of the loaded frame
  int stream_frame = 0;
  int stream_first = 0;
  int stream_count = 0;
  bit stream_check = 1'b0;
  bit stream_request = 1'b0;

  initial
    forever begin
      wait (stream_request);
      serve_stream(stream_frame, stream_first, stream_count, stream_check);
      stream_request = 1'b0;
    end

  task automatic stream_pixels(input int frame, input int first, input int count, input bit check_data);
    stream_frame = frame;
    stream_first = first;
    stream_count = count;
    stream_check = check_data;
    stream_request = 1'b1;
    wait (!stream_request);
  endtask

  task automatic serve_stream(input int frame, input int first, input int count, input bit check_data);
    int line;
    line = 0;
    for (int i = first; i < first + count && !pixel_stop; i++) begin
      while (gap_percent > 0 && random_below(100) < gap_percent) begin
        idle_pixel();
        @(negedge clk);
      end
      drive_pixel(pix_mem[i], exp_mem[i], check_data, frame, i);
      @(negedge clk);
      if (pix_mem[i][60]) begin
        for (int b = 0; b < line_blanking[line % 4]; b++) begin
          idle_pixel();
          @(negedge clk);
        end
        line++;
      end
    end
    idle_pixel();
  endtask

  // Wait until every pixel in flight has come out
  task automatic drain(input string what);
    int waited;
    waited = 0;
    while (expected_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 10000) begin
        fail($sformatf("%s: %0d pixels never came out", what, expected_queue.size()));
        expected_queue.delete();
      end
    end
    repeat (4)
      @(negedge clk);
  endtask

  // Poll STATUS until vertical blanking
  task automatic wait_vblank(input string what);
    logic [31:0] data;
    logic [1:0] response;
    int polls;
    polls = 0;
    do begin
      axi_read(REG_STATUS, data, response);
      if (response === OKAY)
        check_vblank_bit(what, data[ST_VBLANK]);
      polls++;
      if (polls > 20000) begin
        fail($sformatf("%s: no vertical blanking", what));
        return;
      end
    end while (response !== OKAY || data[ST_VBLANK] !== 1'b1);
  endtask

  task automatic program_frame();
    write_reg(REG_FRAME_WIDTH, frame_cfg.width);
    write_reg(REG_FRAME_HEIGHT, frame_cfg.height);
    write_reg(REG_BAND_OFFSET, frame_cfg.band_offset);
    write_reg(REG_BAND_SCALE, frame_cfg.band_scale);
    write_reg(REG_CONTROL, frame_cfg.control);
    expect_reg(REG_MAP_GEOMETRY, geometry_value(frame_cfg.width, frame_cfg.height), "MAP_GEOMETRY");
  endtask

  function automatic bit data_checkable();
    return tables_match(tables_from_set) && map_from_case;
  endfunction

  // Registers, status, tables and map of a loaded frame, as firmware sets them up
  task automatic prepare_frame(input int frame);
    if (frame_cfg.beats > 0 || frame_cfg.table_set != 15)
      wait_vblank($sformatf("before frame %0d of %s", frame, case_name));
    program_frame();
    clear_status();
    if (frame_cfg.table_set != 15)
      load_tables(frame_cfg.table_set);
    if (frame_cfg.beats > 0)
      send_case_map(frame_cfg.beats);
  endtask

  // Run one frame of the loaded case and compare its status
  task automatic run_frame(input int frame, input bit read_banks = 1'b0);
    load_frame(frame);
    prepare_frame(frame);
    if (read_banks && banks_present)
      verify_banks($sformatf("map of frame %0d of %s", frame, case_name), 256);
    stream_pixels(frame, 0, frame_cfg.pixels, data_checkable());
    drain($sformatf("frame %0d of %s", frame, case_name));
    check_status_file($sformatf("after frame %0d of %s", frame, case_name));
  endtask

  task automatic run_case(input string name, input bit read_banks = 1'b0);
    load_case(name);
    for (int f = 0; f < case_frames; f++)
      run_frame(f, read_banks);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic core_reset_pulse(input int length);
    rst_n = 1'b0;
    repeat (length)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input int length);
    axi_rst_n = 1'b0;
    repeat (length)
      axi_step();
    axi_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input int axi_length);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (axi_length)
      axi_step();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // Reset both domains at the minimum length and start the checks
  task automatic initial_reset();
    repeat (3)
      @(negedge clk);
    axi_step();
    both_reset_pulse(AXI_RESET_CYCLES);
    reset_register_model();
    writer_reset();
    sticky_model = '0;
    sticky_either = '0;
    for (int t = 0; t <= TBL_PQ_B; t++)
      for (int i = 0; i < 256; i++)
        table_known[t][i] = 1'b0;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 256; i++)
        bank_known[b][i] = 1'b0;
    tables_from_set = -1;
    map_from_case = 1'b0;
    repeat (2)
      @(negedge clk);
    axi_check_on = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  task automatic check_reset_values();
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CONTROL, 32'h1, "CONTROL");
    expect_reg(REG_FRAME_WIDTH, 32'd3840, "FRAME_WIDTH");
    expect_reg(REG_FRAME_HEIGHT, 32'd2160, "FRAME_HEIGHT");
    expect_reg(REG_BAND_OFFSET, 32'h0, "BAND_OFFSET");
    expect_reg(REG_BAND_SCALE, 32'h100, "BAND_SCALE");
    expect_reg(REG_MAP_GEOMETRY, geometry_value(3840, 2160), "MAP_GEOMETRY");
    expect_reg(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT");
    expect_reg(REG_TABLE_SELECT, 32'h0, "TABLE_SELECT");
    expect_reg(REG_TABLE_DATA_HI, 32'h0, "TABLE_DATA_HI");
    check_status("after reset");
  endtask

  // Lines followed by 1, 2 and 40 blanking cycles, then long vertical blanking
  task automatic test_smoke();
    check_reset_values();
    load_case("smoke");
    line_blanking = '{1, 2, 40, 0};
    run_frame(0, 1'b1);
    repeat (3000)
      @(negedge clk);
    check_status("after long vertical blanking");
    expect_reg(REG_FRAME_COUNT, 32'd1, "FRAME_COUNT");

    // The same frame without any blanking
    line_blanking = '{0, 0, 0, 0};
    stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
    drain("smoke again");
    check_status("after the second frame");
    expect_reg(REG_FRAME_COUNT, 32'd2, "FRAME_COUNT");
  endtask

  task automatic test_extremes();
    line_blanking = '{2, 1, 0, 40};
    run_case("extremes");
  endtask

  // Two maps, the next geometry written during a frame, table rewrite
  task automatic test_twomaps();
    logic [1:0] response;
    logic [63:0] word;
    int next_width;
    int next_height;
    load_case("twomaps");
    gap_percent = 3;
    map_gap_percent = 20;
    line_blanking = '{1, 0, 40, 2};
    run_frame(0, 1'b1);

    // Write frame 1's geometry during frame 0, then load its map
    load_frame(1);
    next_width = frame_cfg.width;
    next_height = frame_cfg.height;
    load_frame(0);
    fork
      stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
      begin
        repeat (600)
          @(negedge clk);
        write_reg(REG_FRAME_WIDTH, next_width);
        write_reg(REG_FRAME_HEIGHT, next_height);
      end
    join
    drain("frame 0 with the next geometry");
    load_frame(1);
    wait_vblank("twomaps frame 1");
    clear_status();
    load_tables(frame_cfg.table_set);
    send_case_map(frame_cfg.beats);
    write_reg(REG_BAND_OFFSET, frame_cfg.band_offset);
    write_reg(REG_BAND_SCALE, frame_cfg.band_scale);
    write_reg(REG_CONTROL, frame_cfg.control);
    verify_banks("map of frame 1 of twomaps", 256);
    stream_pixels(1, 0, frame_cfg.pixels, data_checkable());
    drain("frame 1 of twomaps");
    check_status_file("after frame 1 of twomaps");
    gap_percent = 0;
    map_gap_percent = 0;

    // Read every table word back
    wait_vblank("table read-back");
    verify_tables("twomaps");

    // Rewrite a curve word and a PQ word, read them back, restore them
    word = ~table_model[TBL_CURVE_ODD][77];
    table_write(TBL_CURVE_ODD, 77, word, response);
    if (response !== OKAY)
      fail("curve rewrite refused");
    table_check(TBL_CURVE_ODD, 77, "curve rewrite");
    word = ~table_model[TBL_PQ_G][19] & table_mask(TBL_PQ_G);
    table_write(TBL_PQ_G, 19, word, response);
    if (response !== OKAY)
      fail("PQ rewrite refused");
    table_check(TBL_PQ_G, 19, "PQ rewrite");
    table_write(TBL_PQ_G, 19, 64'h0, response);
    table_check(TBL_PQ_G, 19, "PQ rewrite to zero");
    table_write(TBL_CURVE_ODD, 77, case_table_word(tables_from_set, TBL_CURVE_ODD, 77), response);
    table_write(TBL_PQ_G, 19, case_table_word(tables_from_set, TBL_PQ_G, 19), response);
    table_check(TBL_CURVE_ODD, 77, "curve restore");
    table_check(TBL_PQ_G, 19, "PQ restore");
    stream_pixels(1, 0, frame_cfg.pixels, data_checkable());
    drain("twomaps after the rewrite");
    check_status("after twomaps");
  endtask

  // Which beat of the model's map writes a bank word
  function automatic int beat_of_word(input int bank, input int word);
    return (2 * (word / writer_bpr) + bank / 2) * writer_bpr + word % writer_bpr;
  endfunction

  // Full-size map, read back while it loads, and a short frame
  task automatic test_bigmap();
    logic [31:0] data;
    logic [1:0] response;
    logic [63:0] word;
    int lines;
    load_case("bigmap");
    load_frame(0);
    wait_vblank("bigmap");
    program_frame();
    clear_status();
    load_tables(frame_cfg.table_set);

    // Store the inverted map first so that every word changes
    send_beats(0, frame_cfg.beats, 1'b0, 1'b0, 64'hFFFF_FFFF_FFFF_FFFF);
    verify_banks("inverted map", 144);

    // Read map words back while the real map streams in
    fork
      send_case_map(frame_cfg.beats);
      for (int k = 0; k < 24; k++) begin
        int bank;
        int index;
        logic [31:0] previous;
        longint asked;
        bank = k % 4;
        index = (k * 37) % 140;
        previous = bank_model[bank][index];
        select_table(TBL_MAP_EE + bank, index);
        asked = cycle;
        table_read(TBL_MAP_EE + bank, index, word, response, 1'b0, 1'b0);
        if (response !== OKAY)
          fail($sformatf("map read-back during the load answered %b", response));
        else if (word[31:0] !== bank_model[bank][index] && word[31:0] !== ~bank_model[bank][index])
          fail($sformatf("map read-back during the load: bank %0d word %0d reads %h", bank, index, word[31:0]));
        else if (word[31:0] !== bank_model[bank][index] && bank_model[bank][index] !== previous
                 && beat_edge[beat_of_word(bank, index)] < asked)
          fail($sformatf("map read-back returned bank %0d word %0d from before its beat", bank, index));
      end
    join
    verify_banks("full map", 256);

    // Stream the first lines of the tall frame: a short frame
    stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
    drain("bigmap short frame");
    repeat (100)
      @(negedge clk);
    check_status_file("after the short frame");
    read_reg(REG_STATUS, data);
    if (data[ST_VBLANK] !== 1'b0)
      fail("VBLANK set after a frame shorter than configured");

    // The tables stay closed until a frame ends
    table_read(TBL_PQ_R, 3, word, response);
    if (response !== SLVERR)
      fail("table read after a short frame not refused");
    sticky_model[ST_TABLE_BLANK] = 1'b1;
    check_status("after the refused read");

    // The same lines as a complete frame set SHORT_FRAME and reopen the window
    lines = file_lines();
    write_reg(REG_FRAME_HEIGHT, lines);
    stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
    drain("bigmap lines as a whole frame");
    check_status("after the whole frame");
    wait_vblank("after bigmap");
    verify_banks("map after the frames", 256);
  endtask

  // Wide map, then maps of the wrong length
  task automatic test_widemap();
    int lines;
    load_case("widemap");
    load_frame(0);
    prepare_frame(0);
    verify_banks("wide map", 256);
    lines = file_lines();
    write_reg(REG_FRAME_HEIGHT, lines);
    stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
    drain("widemap line");
    check_status("after the wide line");

    // Maps one beat short and one beat long, with the vectors' read-back
    load_case("maplength");
    map_gap_percent = 30;
    for (int f = 0; f < case_frames; f++)
      run_frame(f, 1'b1);
    map_gap_percent = 0;

    // Send two beats past the end of the last map before its map_last
    wait_vblank("map two beats long");
    clear_status();
    send_beats(0, frame_cfg.beats, 1'b0, 1'b1);
    send_beats(frame_cfg.beats - 1, 1, 1'b1);
    verify_banks("map two beats long", 256);
    check_status("after a map two beats long");
    stream_pixels(case_frames - 1, 0, frame_cfg.pixels, data_checkable());
    drain("frame after a map two beats long");
    check_status("after the frame");
  endtask

  // Adaptation off, and settings written during a frame
  task automatic test_adapt_off();
    load_case("adapt_off");
    line_blanking = '{0, 40, 1, 2};
    for (int f = 0; f < case_frames; f++) begin
      load_frame(f);
      prepare_frame(f);
      fork
        stream_pixels(f, 0, frame_cfg.pixels, data_checkable());
        begin
          repeat (300)
            @(negedge clk);
          write_reg(REG_CONTROL, ~frame_cfg.control & 1);
          write_reg(REG_BAND_OFFSET, frame_cfg.band_offset ^ 16'h1234);
          write_reg(REG_BAND_SCALE, frame_cfg.band_scale ^ 12'h0F0);
          write_reg(REG_FRAME_WIDTH, frame_cfg.width / 2);
          write_reg(REG_FRAME_HEIGHT, frame_cfg.height + 1);
        end
      join
      drain($sformatf("adapt_off frame %0d", f));
      check_status_file($sformatf("after adapt_off frame %0d", f));
    end

    // The next sof takes the settings written back in blanking
    program_frame();
    stream_pixels(case_frames - 1, 0, frame_cfg.pixels, data_checkable());
    drain("adapt_off again");
    check_status("after adapt_off again");
  endtask

  // Sustained stream for throughput and activity
  task automatic test_workload();
    longint start_pixels;
    real seconds;
    real rate;
    load_case("workload");
    line_blanking = '{0, 0, 0, 0};
    load_frame(0);
    prepare_frame(0);
    start_pixels = pixels_out;
    first_out_cycle = -1;

    // Each later map goes in as soon as the core opens the blanking window
    for (int f = 0; f < case_frames; f++) begin
      if (f > 0) begin
        int width;
        int height;
        width = frame_cfg.width;
        height = frame_cfg.height;
        load_frame(f);
        if (frame_cfg.width != width || frame_cfg.height != height || frame_cfg.table_set != 15)
          fail("workload frames must share geometry and tables");
        if (frame_cfg.beats > 0)
          send_beats(0, frame_cfg.beats);
      end
      stream_pixels(f, 0, frame_cfg.pixels, data_checkable());
    end
    drain("workload");
    seconds = real'(last_out_cycle - first_out_cycle + 1) * period_ns * 1.0e-9;
    rate = real'(pixels_out - start_pixels) / seconds / 1.0e6;
    note($sformatf("%0d pixels out in %0d cycles", pixels_out - start_pixels, last_out_cycle - first_out_cycle + 1));
    $display("FIGURE mpix_per_s %0.1f", rate);
    if (rate < 995.0)
      fail($sformatf("throughput %0.1f Mpix/s below 995", rate));
    check_status_file("after workload");
  endtask

  // Refused accesses, the start of blanking, extra lines, event phases, cut load
  task automatic test_blanking();
    logic [63:0] word;
    logic [1:0] response;
    int okay_words;
    int last_line;
    load_case("smoke");
    load_frame(0);
    prepare_frame(0);
    last_line = frame_cfg.pixels - frame_cfg.width;

    // A table access during active video is refused and changes nothing
    fork
      stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
      begin
        repeat (300)
          @(negedge clk);
        table_write(TBL_PQ_B, 7, ~table_model[TBL_PQ_B][7], response);
        if (response !== SLVERR)
          fail($sformatf("table write during a frame answered %b", response));
        sticky_model[ST_TABLE_BLANK] = 1'b1;
        table_read(TBL_CURVE_EVEN, 9, word, response);
        if (response !== SLVERR)
          fail($sformatf("table read during a frame answered %b", response));
        expect_reg(REG_TABLE_SELECT, {20'd0, 4'(TBL_CURVE_EVEN), 8'd9}, "INDEX after refused accesses");
        check_status("during the frame");
      end
    join
    drain("frame with refused accesses");
    check_status("after the frame with refused accesses");
    table_check(TBL_PQ_B, 7, "word after a refused write");
    clear_status();

    // An access as soon as STATUS shows blanking
    stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
    wait_vblank("start of blanking");
    table_write(TBL_PQ_R, 0, case_table_word(tables_from_set, TBL_PQ_R, 0), response);
    if (response !== OKAY)
      fail("table write at the start of blanking refused");
    drain("frame before the early access");

    // A line past the configured frame closes the window again
    fork
      begin
        stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
        repeat (200)
          @(negedge clk);
        stream_pixels(0, last_line, frame_cfg.width, data_checkable());
      end
      begin
        wait_vblank("between the frame and the extra line");
        while (capture_latest < cycle)
          @(negedge clk);
        table_read(TBL_PQ_G, 1, word, response);
        if (response !== SLVERR)
          fail("table read during a line past the frame not refused");
        sticky_model[ST_TABLE_BLANK] = 1'b1;
      end
    join
    drain("frame with an extra line");
    check_status("after the extra line");
    clear_status();

    // Events in both phases of the clock ratio
    for (int phase = 0; phase < 2; phase++) begin
      axi_step();
      repeat (phase)
        @(negedge clk);
      drive_pixel(pix_mem[last_line], exp_mem[last_line], data_checkable(), 0, last_line);
      @(negedge clk);
      idle_pixel();
      drain("stray pixel");
      check_status($sformatf("after a stray pixel in phase %0d", phase));
      clear_status();
      stream_pixels(0, 0, last_line, data_checkable());
      drain("short frame");
      axi_step();
      repeat (phase)
        @(negedge clk);
      stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
      drain("frame after a short one");
      check_status($sformatf("after a sof in phase %0d", phase));
      clear_status();
    end

    // A load cut by a sof: OKAY words are written, SLVERR words unchanged
    wait_vblank("cut load");
    okay_words = 0;
    fork
      begin
        select_table(TBL_CURVE_EVEN, 0);
        for (int i = 0; i < 256; i++) begin
          table_write(TBL_CURVE_EVEN, table_index, ~case_table_word(tables_from_set, TBL_CURVE_EVEN, table_index),
                      response, 1'b0);
          if (response === OKAY)
            okay_words++;
          else
            sticky_model[ST_TABLE_BLANK] = 1'b1;
        end
      end
      begin
        repeat (2000)
          @(negedge clk);
        stream_pixels(0, 0, frame_cfg.pixels, 1'b0);
      end
    join
    drain("frame that cuts a load");
    note($sformatf("cut load: %0d of 256 words written", okay_words));
    if (okay_words == 0 || okay_words == 256)
      fail("the frame did not cut the load");
    for (int i = 0; i < 256; i += 5)
      table_check(TBL_CURVE_EVEN, i, "cut load");
    table_check(TBL_CURVE_EVEN, okay_words - 1, "last word of the cut load");
    table_check(TBL_CURVE_EVEN, okay_words, "first refused word of the cut load");
    check_status("after the cut load");
    load_tables(tables_from_set);
    stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
    drain("frame after the restored tables");

    // Frames one line short and one line long, lines of other widths
    run_case("shortlong");
  endtask

  // A sof in each cycle around the last beat of a map
  task automatic test_mapsync();
    logic [67:0] first_map [0:1];
    longint base;
    bit beat_done [0:1];
    int next_beat;
    bit cut;
    load_case("mapsof");
    run_frame(0);
    first_map[0] = map_mem[0];
    first_map[1] = map_mem[1];
    for (int trial = 0; trial < 21; trial++) begin
      int offset;
      longint offer [0:1];
      offset = trial % 7 - 3;

      // Restore frame 0's map
      load_frame(1);
      wait_vblank("mapsof trial");
      clear_status();
      map_mem[2] = map_mem[0];
      map_mem[3] = map_mem[1];
      map_mem[0] = first_map[0];
      map_mem[1] = first_map[1];
      send_beats(0, 2);
      map_mem[0] = map_mem[2];
      map_mem[1] = map_mem[3];
      repeat (6)
        @(negedge clk);
      axi_step();
      repeat ((trial / 7) % 2)
        @(negedge clk);

      // Offer the beats back to back from base - 1, or the first one early, and drive the sof at base + offset
      base = cycle + 4;
      offer[0] = trial < 14 ? base - 1 : base - 4;
      offer[1] = trial < 14 ? base - 1 : base;
      beat_done[0] = 1'b0;
      beat_done[1] = 1'b0;
      next_beat = 0;
      cut = 1'b0;
      while (cycle <= base + offset || next_beat < 2 && cycle < base + 1) begin
        if (next_beat < 2 && cycle >= offer[next_beat]) begin
          map_valid = 1'b1;
          map_last = map_mem[next_beat][64];
          map_data = map_mem[next_beat][63:0];
          if (map_ready === 1'b1) begin
            beat_edge[next_beat] = cycle + 1;
            writer_take(map_mem[next_beat][64], map_mem[next_beat][63:0]);
            beat_done[next_beat] = 1'b1;
          end
        end
        if (cycle == base + offset)
          drive_pixel(pix_mem[0], exp_mem[0], 1'b1, 1, 0);
        @(negedge clk);
        if (cycle > base + offset)
          idle_pixel();
        if (next_beat < 2 && beat_done[next_beat]) begin
          next_beat++;
          map_valid = 1'b0;
        end
      end
      if (!cut_present)
        fail("mapsof frame 1 has no codes for a cut map");
      if (frames_captured != 2 + 2 * trial)
        fail($sformatf("sof of trial %0d was not driven", trial));

      // Expect the cut map unless the last beat came by the edge after the capture
      cut = !beat_done[1] || beat_edge[1] > base + offset + 2;
      if (cut)
        for (int i = 0; i < frame_cfg.pixels; i++)
          exp_mem[i] = exp_cut_mem[i];
      foreach (expected_queue[k])
        if (expected_queue[k].frame == 1 && expected_queue[k].index == 0)
          expected_queue[k].code = exp_mem[0][35:0];
      note($sformatf("sof offset %0d: sof captured at %0d, last beat %s, %s map expected", offset,
                     base + offset + 1, beat_done[1] ? $sformatf("at %0d", beat_edge[1]) : "after the frame",
                     cut ? "cut" : "whole"));

      // Rest of frame 1, and the last beat if the sof cut the map
      fork
        stream_pixels(1, 1, frame_cfg.pixels - 1, 1'b1);
        if (next_beat < 2)
          send_beats(next_beat, 2 - next_beat);
      join
      drain("mapsof frame 1");
      note($sformatf("sof offset %0d: %0d codes differ so far", offset, data_mismatches));
      stale_model_is($sformatf("frame 1 with sof offset %0d", offset), 1'b0);
      check_status($sformatf("after frame 1 with sof offset %0d", offset));

      // Frame 2 keeps the whole of frame 1's map
      load_frame(2);
      clear_status();
      stream_pixels(2, 0, frame_cfg.pixels, 1'b1);
      drain("mapsof frame 2");
      stale_model_is($sformatf("mapsof frame 2 after sof offset %0d", offset), !cut);
      check_status_file("after mapsof frame 2");
    end

    // Repeat the two corner rows below themselves and stream the frame three times as one of 384 lines.
    // Lines 256 to 383 then read rows 2 and 3, which hold rows 0 and 1, so they expect the codes of lines 0 to 127.
    wait_vblank("tall frame");
    write_reg(REG_FRAME_HEIGHT, 3 * frame_cfg.height);
    clear_status();
    send_beats(0, 2, 1'b0, 1'b1);
    send_beats(0, 2);
    verify_banks("map of the tall frame", 4);
    stream_pixels(2, 0, frame_cfg.pixels, 1'b1);
    pix_mem[0][61] = 1'b0;
    stream_pixels(2, 0, frame_cfg.pixels, 1'b0);
    stream_pixels(2, 0, frame_cfg.pixels, 1'b1);
    pix_mem[0][61] = 1'b1;
    drain("tall frame");
    wait_vblank("after the tall frame");
    check_status("after the tall frame");
  endtask

  // Resets alone and together, in traffic and around table accesses
  task automatic test_resets();
    logic [1:0] response;
    logic [31:0] data;
    int lines;

    // No output before the first input
    repeat (200)
      @(negedge clk);
    if (pixels_out != 0)
      fail("output pixels before the first input");
    check_reset_values();
    load_case("twomaps");
    run_frame(0);

    // Core reset alone in mid-frame, with AXI busy on core registers
    fork
      stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
      begin
        repeat (1500)
          @(negedge clk);
        core_reset_pulse(CORE_RESET_CYCLES);
        pixel_stop = 1'b1;
      end
      begin
        repeat (1490)
          @(negedge clk);
        repeat (12) begin
          axi_read(REG_FRAME_COUNT, data, response);
          if (!(response inside {OKAY, SLVERR}))
            fail($sformatf("FRAME_COUNT read around a core reset answered %b", response));
        end
        expect_reg(REG_ID, ID_VALUE, "ID during a core reset");
      end
    join
    pixel_stop = 1'b0;
    drain("frame cut by a core reset");
    expect_reg(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after a core reset");
    check_status("after a core reset");

    // A pixel and a core access in the first cycle after the core reset ends
    core_reset_pulse(CORE_RESET_CYCLES);
    @(negedge clk);
    fork
      begin
        @(negedge clk);
        stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
      end
      begin
        @(negedge clk);
        check_status("right after a core reset");
      end
    join
    drain("frame right after a core reset");
    expect_stale("first frame after a core reset, no beat after it", 1'b1);

    // Core reset during a map: the next beat starts a new map
    wait_vblank("map before a core reset");
    send_beats(0, 1, 1'b0, 1'b1, 64'h0123_4567_89AB_CDEF);
    core_reset_pulse(CORE_RESET_CYCLES);
    @(negedge clk);
    map_from_case = 1'b0;
    send_case_map(frame_cfg.beats);
    verify_banks("map after a core reset during a map", 256);
    check_status("after the map");
    stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
    drain("frame after the map");
    expect_stale("first frame after a core reset, a map after it", 1'b0);

    // AXI reset alone in mid-frame: pixels and map port go on
    fork
      stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
      begin
        repeat (700)
          @(negedge clk);
        fork
          begin
            axi_read(REG_CONTROL, data, response);
            axi_read(REG_STATUS, data, response);
          end
          begin
            repeat (2)
              axi_step();
            axi_reset_pulse(AXI_RESET_CYCLES);
          end
        join
        axi_abort_channels();
        axi_aborted = 1'b0;

        // An access in the first cycle after the AXI reset ends
        expect_reg(REG_CONTROL, 32'h1, "CONTROL right after an AXI reset");
        expect_reg(REG_FRAME_WIDTH, 32'd3840, "FRAME_WIDTH after an AXI reset");
        expect_reg(REG_FRAME_HEIGHT, 32'd2160, "FRAME_HEIGHT after an AXI reset");
        expect_reg(REG_BAND_OFFSET, 32'h0, "BAND_OFFSET after an AXI reset");
        expect_reg(REG_BAND_SCALE, 32'h100, "BAND_SCALE after an AXI reset");
        expect_reg(REG_TABLE_SELECT, 32'h0, "TABLE_SELECT after an AXI reset");
        program_frame();
      end
    join
    drain("frame across an AXI reset");
    expect_stale("frame without a map, AXI reset after its sof", 1'b1);
    expect_reg(REG_FRAME_COUNT, frames_captured, "FRAME_COUNT after an AXI reset");
    axi_reset_pulse(AXI_RESET_CYCLES);
    write_reg(REG_BAND_SCALE, frame_cfg.band_scale);
    expect_reg(REG_BAND_SCALE, frame_cfg.band_scale, "BAND_SCALE written right after an AXI reset");

    // A whole map, then a core reset of minimum length: the core cannot tell it from a cut map
    wait_vblank("whole map before a core reset");
    program_frame();
    clear_status();
    send_case_map(frame_cfg.beats);
    core_reset_pulse(CORE_RESET_CYCLES);
    repeat (2)
      @(negedge clk);
    stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
    drain("frame after a whole map and a core reset");
    expect_stale("frame after a whole map and a core reset", 1'b1);

    // An AXI reset alone keeps the beats written before it
    wait_vblank("whole map before an AXI reset");
    clear_status();
    send_case_map(frame_cfg.beats);
    axi_reset_pulse(AXI_RESET_CYCLES);
    program_frame();
    stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
    drain("frame after a whole map and an AXI reset");
    expect_stale("frame after a whole map and an AXI reset", 1'b0);

    // Each reset in each cycle of a table write
    for (int which = 0; which < 3; which++)
      for (int offset = 0; offset < 26; offset++)
        reset_during_table_write(which, offset, 11);

    // Core reset in each cycle of a table read
    for (int offset = 0; offset < 20; offset++) begin
      select_table(TBL_PQ_R, 11);
      fork
        begin
          axi_read(REG_TABLE_DATA_LO, data, response);
          if (response === OKAY && data !== table_model[TBL_PQ_R][11][31:0])
            fail($sformatf("table read across a core reset returns %h", data));
          else if (!(response inside {OKAY, SLVERR}))
            fail($sformatf("table read across a core reset answered %b", response));
        end
        begin
          repeat (offset)
            @(negedge clk);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      repeat (3)
        @(negedge clk);
    end

    // Both resets together at the minimum length, then a whole frame
    both_reset_pulse(AXI_RESET_CYCLES);
    @(negedge clk);
    writer_reset();
    load_frame(0);
    program_frame();
    load_tables(0);
    send_case_map(frame_cfg.beats);
    stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
    drain("final frame");
    check_status("end of the reset test");
  endtask

  // One reset during the high half of a table write, then read the word back
  task automatic reset_during_table_write(input int which, input int offset, input int index);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [1:0] response;
    logic [1:0] write_response;
    bit response_seen;
    old_word = table_model[TBL_PQ_R][index];
    new_word = {next_random(), next_random()} & table_mask(TBL_PQ_R);
    if (new_word[45:32] == old_word[45:32] || new_word[31:0] == old_word[31:0])
      new_word = ~old_word & table_mask(TBL_PQ_R);
    select_table(TBL_PQ_R, index);
    write_reg(REG_TABLE_DATA_LO, new_word[31:0]);
    write_response = 2'b11;
    response_seen = 1'b0;
    fork
      begin
        axi_write(REG_TABLE_DATA_HI, new_word[63:32], write_response);
        response_seen = !axi_aborted;
      end
      begin
        repeat (offset)
          @(negedge clk);
        if (which == 0)
          core_reset_pulse(CORE_RESET_CYCLES);
        else if (which == 1)
          axi_reset_pulse(AXI_RESET_CYCLES);
        else
          both_reset_pulse(AXI_RESET_CYCLES);
      end
    join
    axi_abort_channels();
    axi_aborted = 1'b0;
    repeat (3)
      @(negedge clk);
    if (response_seen && !(write_response inside {OKAY, SLVERR}))
      fail($sformatf("table write across a reset answered %b", write_response));
    table_read(TBL_PQ_R, index, word, response);
    if (response !== OKAY) begin
      fail($sformatf("read-back after reset %0d at offset %0d answered %b", which, offset, response));
      return;
    end
    if (response_seen && write_response === OKAY && word !== new_word)
      fail($sformatf("reset %0d at offset %0d: OKAY, but the word reads %h, written %h", which, offset, word, new_word));
    else if (response_seen && write_response === SLVERR && word !== old_word)
      fail($sformatf("reset %0d at offset %0d: SLVERR, but the word changed to %h from %h", which, offset, word, old_word));
    else if (word !== old_word && word !== new_word)
      fail($sformatf("reset %0d at offset %0d: word %h is neither %h nor %h", which, offset, word, old_word, new_word));
    table_model[TBL_PQ_R][index] = word;
    note($sformatf("reset %0d at offset %0d: response %s, word %s", which, offset,
                     response_seen ? (write_response === OKAY ? "OKAY" : "SLVERR") : "dropped",
                     word === new_word ? "written" : "unchanged"));
  endtask

  // Register file and AXI rules
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [63:0] word;
    logic [15:0] unmapped [0:5];
    logic [15:0] writable [0:5];
    int refused_tables [0:6];
    check_reset_values();

    // Field widths and the geometry it derives
    write_reg(REG_FRAME_WIDTH, 32'hFFFF_FFFF);
    expect_reg(REG_FRAME_WIDTH, 32'h1FFF, "FRAME_WIDTH field");
    expect_reg(REG_MAP_GEOMETRY, geometry_value(8191, 2160), "MAP_GEOMETRY at the widest frame");
    write_reg(REG_FRAME_HEIGHT, 32'hFFFF_FFFF);
    expect_reg(REG_FRAME_HEIGHT, 32'h1FFF, "FRAME_HEIGHT field");
    expect_reg(REG_MAP_GEOMETRY, geometry_value(8191, 8191), "MAP_GEOMETRY at the largest frame");
    for (int k = 0; k < 8; k++) begin
      int width;
      int height;
      width = 2 + random_below(8190);
      height = 1 + random_below(8191);
      if (k == 0) begin
        width = 2;
        height = 1;
      end else if (k == 1) begin
        width = 129;
        height = 128;
      end
      write_reg(REG_FRAME_WIDTH, width);
      write_reg(REG_FRAME_HEIGHT, height);
      expect_reg(REG_MAP_GEOMETRY, geometry_value(width, height), "MAP_GEOMETRY");
    end
    write_reg(REG_FRAME_WIDTH, 32'h1FFF);
    write_reg(REG_FRAME_HEIGHT, 32'h1FFF);
    write_reg(REG_BAND_OFFSET, 32'hFFFF_FFFF);
    expect_reg(REG_BAND_OFFSET, 32'hFFFF, "BAND_OFFSET field");
    write_reg(REG_BAND_SCALE, 32'hFFFF_FFFF);
    expect_reg(REG_BAND_SCALE, 32'hFFF, "BAND_SCALE field");
    write_reg(REG_CONTROL, 32'hFFFF_FFFE);
    expect_reg(REG_CONTROL, 32'h0, "CONTROL field");
    write_reg(REG_CONTROL, 32'hFFFF_FFFF);
    expect_reg(REG_CONTROL, 32'h1, "CONTROL field");
    write_reg(REG_TABLE_SELECT, 32'hFFFF_FFFF);
    expect_reg(REG_TABLE_SELECT, 32'hFFF, "TABLE_SELECT fields");

    // Read-only registers and unmapped addresses
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    write_reg(REG_MAP_GEOMETRY, 32'h0);
    expect_reg(REG_MAP_GEOMETRY, geometry_value(8191, 8191), "MAP_GEOMETRY after a write");
    write_reg(REG_FRAME_COUNT, 32'hFFFF);
    expect_reg(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'h1, "STATUS after writing ones");
    unmapped = '{16'h1C, 16'h34, 16'h40, 16'h100, 16'h8000, 16'hFFFC};
    foreach (unmapped[k]) begin
      write_reg(unmapped[k], 32'hA5A5_5A5A);
      expect_reg(unmapped[k], 32'h0, "unmapped address");
    end
    expect_reg(REG_TABLE_SELECT, 32'hFFF, "TABLE_SELECT after unmapped writes");

    // Byte strobes are ignored
    axi_write(REG_BAND_OFFSET, 32'h0000_1234, response, 4'b0000);
    if (response !== OKAY)
      fail("write with no strobes answered SLVERR");
    expect_reg(REG_BAND_OFFSET, 32'h1234, "BAND_OFFSET written with no strobes");
    reg_band_offset = 32'h1234;

    // A write and a read of one register in the same cycle
    fork
      axi_write(REG_BAND_SCALE, 32'h0ABC, response);
      axi_read(REG_BAND_SCALE, read_data, read_response);
    join
    if (read_data !== 32'h0ABC)
      fail($sformatf("read in the cycle of a write returns %h, expected the new value", read_data));
    reg_band_scale = 32'h0ABC;
    fork
      axi_write(REG_STATUS, STICKY_MASK, response);
      axi_read(REG_STATUS, read_data, read_response);
    join
    if (read_response !== OKAY || read_data !== 32'h1)
      fail($sformatf("STATUS read in the cycle of its write returns %h (%b)", read_data, read_response));

    // Handshakes with random delays
    axi_jitter = 3;
    for (int k = 0; k < 16; k++) begin
      data = next_random();
      write_reg(REG_BAND_OFFSET, data);
      expect_reg(REG_BAND_OFFSET, {16'd0, data[15:0]}, "BAND_OFFSET with delays");
    end
    axi_jitter = 0;

    // Write data three cycles ahead of its address: only the addressed register changes
    writable = '{REG_CONTROL, REG_FRAME_WIDTH, REG_FRAME_HEIGHT, REG_BAND_OFFSET, REG_BAND_SCALE, REG_TABLE_SELECT};
    for (int k = 0; k < 6; k++) begin
      write_reg(writable[k], next_random() | 32'h2);
      address_lag = 3;
      write_reg(writable[(k + 1) % 6], next_random() | 32'h2);
      address_lag = -1;
      foreach (writable[j])
        expect_reg(writable[j], model_register(writable[j]), "register after a write with early data");
    end

    // Table numbers and indexes that are refused
    load_case("adapt_off");
    load_frame(0);
    load_tables(0);
    refused_tables = '{5, 6, 7, 12, 13, 14, 15};
    foreach (refused_tables[k]) begin
      table_write(refused_tables[k], 3, 64'h1234_5678_9ABC_DEF0, response);
      if (response !== SLVERR)
        fail($sformatf("write to table %0d answered %b", refused_tables[k], response));
      table_read(refused_tables[k], 3, word, response);
      if (response !== SLVERR)
        fail($sformatf("read of table %0d answered %b", refused_tables[k], response));
      expect_reg(REG_TABLE_SELECT, {20'd0, 4'(refused_tables[k]), 8'd3}, "INDEX after a refused access");
    end
    for (int t = TBL_PQ_R; t <= TBL_PQ_B; t++) begin
      table_write(t, 32, 64'h1, response);
      if (response !== SLVERR)
        fail($sformatf("write to PQ table %0d word 32 answered %b", t, response));
      table_read(t, 255, word, response);
      if (response !== SLVERR)
        fail($sformatf("read of PQ table %0d word 255 answered %b", t, response));
    end
    table_write(TBL_MAP_EE + 1, 0, 64'h1, response);
    if (response !== SLVERR)
      fail("write to a map bank not refused");
    expect_reg(REG_TABLE_SELECT, {20'd0, 4'(TBL_MAP_EE + 1), 8'd0}, "INDEX after a refused map write");
    check_status("after refused accesses");

    // Bits above a table's width, and INDEX wrap
    table_write(TBL_PQ_B, 31, 64'hFFFF_FFFF_FFFF_FFFF, response);
    expect_reg(REG_TABLE_SELECT, {20'd0, 4'(TBL_PQ_B), 8'd32}, "INDEX after a write at 31");
    table_check(TBL_PQ_B, 31, "PQ word written with ones");
    expect_reg(REG_TABLE_DATA_HI, 32'h3FFF, "high half of a PQ word");
    table_write(TBL_CURVE_ODD, 255, 64'hFEDC_BA98_7654_3210, response);
    expect_reg(REG_TABLE_SELECT, {20'd0, 4'(TBL_CURVE_ODD), 8'd0}, "INDEX wrap after 255");
    table_check(TBL_CURVE_ODD, 255, "curve word 255");
    table_read(TBL_MAP_EE + 2, 4, word, response);
    if (response !== OKAY || word[63:32] !== 32'h0)
      fail($sformatf("map bank read answered %b with high half %h", response, word[63:32]));

    // A request waits while the response of a core access is not taken
    ready_delay = 12;
    fork
      axi_read(REG_STATUS, read_data, read_response);
      begin
        repeat (3)
          axi_step();
        axi_write(REG_TABLE_SELECT, {20'd0, 4'(TBL_PQ_R), 8'd9}, response);
      end
    join
    fork
      axi_write(REG_TABLE_DATA_HI, 32'h0, response);
      begin
        repeat (3)
          axi_step();
        axi_read(REG_CONTROL, read_data, read_response);
      end
    join
    ready_delay = -1;
    table_index = 10;
    table_model[TBL_PQ_R][9] = {18'd0, 14'd0, table_model[TBL_PQ_R][9][31:0]};
    table_known[TBL_PQ_R][9] = 1'b0;
    expect_reg(REG_TABLE_SELECT, {20'd0, 4'(TBL_PQ_R), 8'd10}, "TABLE_SELECT after the waiting requests");

    // Slow response ready on table reads
    axi_jitter = 6;
    for (int k = 0; k < 4; k++)
      table_check(TBL_PQ_B, 31, "read with a slow master");
    axi_jitter = 0;

    // A frame confirms the tables and registers
    load_tables(0);
    program_frame();
    send_case_map(frame_cfg.beats);
    stream_pixels(0, 0, frame_cfg.pixels, data_checkable());
    drain("frame after the AXI test");
    check_status("end of the AXI test");
  endtask

  // ------------------------------------------------------------------
  // Cycles of vertical blanking
  // ------------------------------------------------------------------

  // Kinds of sweep point: the swept words 0 to 3, then the map
  localparam int SWEEP_MAP = MAX_SWEEP_WORDS;
  localparam int CODES_BASE = 0;
  localparam int CODES_SECOND_MAP = MAX_SWEEP_WORDS + 1;
  localparam int CODES_FIRST_BEAT = MAX_SWEEP_WORDS + 2;
  localparam int EXTRA_GAP = 40;

  logic [39:0] sweep_codes [0:CODES_FIRST_BEAT][0:MAX_SWEEP_PIXELS - 1];
  logic [63:0] sweep_pixel_words [0:MAX_SWEEP_PIXELS - 1];
  logic [67:0] sweep_maps [0:1][0:1];
  int sweep_pixels = 0;
  longint axi_edge_reference = 0;
  longint sweep_last = 0;
  bit sweep_open_before = 1'b0;

  function automatic string relative(input longint value);
    if (value > 0)
      return $sformatf("+%0d", value);
    return $sformatf("%0d", value);
  endfunction

  function automatic string from_decision(input longint value);
    if (value == 0)
      return "d";
    return {"d", relative(value)};
  endfunction

  function automatic string response_name(input logic [1:0] response);
    if (response === OKAY)
      return "OKAY";
    if (response === SLVERR)
      return "SLVERR";
    return $sformatf("%b", response);
  endfunction

  function automatic bit is_axi_edge(input longint edge_number);
    return (edge_number - axi_edge_reference) % 2 == 0;
  endfunction

  // Blanking in cycle m, with the last valid pixel captured at edge sweep_last
  function automatic bit rule_vblank(input longint m);
    if (m < sweep_last)
      return sweep_open_before;
    return m >= sweep_last + VBLANK_START;
  endfunction

  // A curve or PQ access is served when blanking holds in its decision cycle and the next one
  function automatic logic [1:0] rule_table_response(input longint handshake);
    longint decided;
    decided = handshake + DECISION_DELAY;
    return rule_vblank(decided) && rule_vblank(decided + 1) ? OKAY : SLVERR;
  endfunction

  // A beat offered from cycle `offered` moves at the first edge after a cycle with map_ready,
  // and map_ready follows blanking one cycle late
  function automatic longint rule_beat_edge(input longint offered);
    longint edge_number;
    edge_number = offered + 1;
    while (!rule_vblank(edge_number - 2))
      edge_number++;
    return edge_number;
  endfunction

  task automatic use_codes(input int variant);
    for (int i = 0; i <= sweep_pixels; i++)
      exp_mem[i] = sweep_codes[variant][i];
  endtask

  task automatic send_sweep_map(input int number, input int first, input int count, input bit force_last = 1'b0,
                                input bit clear_last = 1'b0);
    map_mem[0] = sweep_maps[number][0];
    map_mem[1] = sweep_maps[number][1];
    send_beats(first, count, force_last, clear_last);
  endtask

  // Stream the configured frame from cycle `start` on, and the pixel past its last line at edge sweep_last
  task automatic stream_sweep_frame(input longint start, input bit extra, input logic [39:0] extra_code);
    while (cycle < start)
      @(negedge clk);
    stream_pixels(0, 0, sweep_pixels, 1'b1);
    if (extra) begin
      while (cycle < sweep_last - 1)
        @(negedge clk);
      drive_pixel(pix_mem[sweep_pixels], extra_code, 1'b1, 0, sweep_pixels);
      @(negedge clk);
      idle_pixel();
    end
  endtask

  // One sweep point: a table write or a map that starts `offset` cycles after the last capture
  task automatic sweep_point(input int kind, input int offset, input bit extra, input int phase);
    int table_number;
    int index;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [1:0] response;
    logic [1:0] expected;
    logic [1:0] restore_response;
    logic [31:0] data;
    logic [1:0] read_response;
    logic [39:0] extra_code;
    longint start;
    longint status_edge;
    longint first_edge;
    longint second_edge;
    string label;
    label = "last line";
    if (extra)
      label = "pixel past the last line";
    if (kind < SWEEP_MAP)
      label = {label, ", table write from ", relative(offset)};
    else
      label = {label, ", map from ", relative(offset)};

    // Load the low half first, so that one write makes the access
    if (kind < SWEEP_MAP) begin
      table_number = int'(sweep_mem[kind][75:72]);
      index = int'(sweep_mem[kind][71:64]);
      old_word = table_model[table_number][index];
      new_word = sweep_mem[kind][63:0];
      select_table(table_number, index);
      write_reg(REG_TABLE_DATA_LO, new_word[31:0]);
    end

    // Move the last capture by one cycle where the handshake or the map's phase needs it
    start = cycle + 4;
    sweep_last = start + sweep_pixels + (extra ? EXTRA_GAP : 0);
    if (kind < SWEEP_MAP ? !is_axi_edge(sweep_last + offset) : is_axi_edge(sweep_last) != (phase == 0)) begin
      start++;
      sweep_last++;
    end
    sweep_open_before = extra;
    status_edge = is_axi_edge(sweep_last + offset) ? sweep_last + offset : sweep_last + offset + 1;

    // A word written by edge sweep_last + 1 reaches the pixel past the last line, and so does a beat
    // transferred at that edge.
    use_codes(CODES_BASE);
    extra_code = sweep_codes[CODES_BASE][sweep_pixels];
    if (kind < SWEEP_MAP) begin
      expected = rule_table_response(sweep_last + offset);
      if (expected === OKAY && sweep_last + offset + DECISION_DELAY <= sweep_last - 2)
        extra_code = sweep_codes[1 + kind][sweep_pixels];
    end else if (rule_beat_edge(sweep_last + offset) <= sweep_last + 1) begin
      extra_code = sweep_codes[CODES_FIRST_BEAT][sweep_pixels];
    end

    fork
      stream_sweep_frame(start, extra, extra_code);
      if (kind < SWEEP_MAP) begin
        // Send the data one axi_clk cycle ahead after an extra pixel, so that the address completes the handshake
        address_lag = extra ? 1 : -1;
        write_edge = sweep_last + offset;
        axi_write(REG_TABLE_DATA_HI, new_word[63:32], response);
        address_lag = -1;
      end else begin
        fork
          begin
            while (cycle < sweep_last + offset)
              @(negedge clk);
            send_sweep_map(1, 0, 2);
          end
          begin
            read_edge = status_edge;
            axi_read(REG_STATUS, data, read_response);
          end
        join
      end
    join
    if (capture_latest != sweep_last)
      fail($sformatf("%s: last pixel captured at edge %0d, planned %0d", label, capture_latest, sweep_last));

    // Judge the response, or the beats and VBLANK, by the rule
    if (kind < SWEEP_MAP) begin
      if (axi_handshake_cycle != sweep_last + offset)
        fail($sformatf("%s: handshake at edge %0d, planned %0d", label, axi_handshake_cycle, sweep_last + offset));
      check_blanking_response("swept write", table_number, index, response);
      if (response !== expected)
        fail($sformatf("%s: table %0d word %0d written with its handshake at %s answered %s, expected %s",
                       label, table_number, index, relative(axi_handshake_cycle - sweep_last),
                       response_name(response), response_name(expected)));
      note($sformatf("sweep, %s: table %0d handshake %s decided %s %s", label, table_number,
                     relative(axi_handshake_cycle - sweep_last),
                     relative(axi_handshake_cycle + DECISION_DELAY - sweep_last), response_name(response)));
      if (response === OKAY) begin
        table_model[table_number][index] = new_word & table_mask(table_number);
        table_index = (index + 1) % 256;
      end else begin
        sticky_model[ST_TABLE_BLANK] = 1'b1;
      end
      expect_reg(REG_TABLE_SELECT, {20'd0, 4'(table_number), 8'(table_index)}, $sformatf("%s: INDEX", label));
    end else begin
      first_edge = rule_beat_edge(sweep_last + offset);
      second_edge = rule_beat_edge(first_edge);
      if (beat_edge[0] != first_edge || beat_edge[1] != second_edge)
        fail($sformatf("%s: beats at %s and %s, expected %s and %s", label, relative(beat_edge[0] - sweep_last),
                       relative(beat_edge[1] - sweep_last), relative(first_edge - sweep_last),
                       relative(second_edge - sweep_last)));
      if (read_response !== OKAY || data[ST_VBLANK] !== rule_vblank(status_edge + DECISION_DELAY))
        fail($sformatf("%s: STATUS read at %s answered %b with VBLANK %b, expected %b", label,
                       relative(status_edge - sweep_last), read_response, data[ST_VBLANK],
                       rule_vblank(status_edge + DECISION_DELAY)));
      check_vblank_bit(label, data[ST_VBLANK]);
      check_stale_bit(label, data[ST_MAP_STALE]);
      note($sformatf("sweep, %s: beats at %s and %s, STATUS read %s VBLANK %b", label,
                     relative(beat_edge[0] - sweep_last), relative(beat_edge[1] - sweep_last),
                     relative(status_edge - sweep_last),
                     data[ST_VBLANK]));
    end
    drain(label);

    // Read the word back and stream the next frame
    if (kind < SWEEP_MAP) begin
      table_check(table_number, index, label);
      use_codes(response === OKAY ? 1 + kind : CODES_BASE);
    end else begin
      use_codes(CODES_SECOND_MAP);
    end
    stream_pixels(0, 0, sweep_pixels, 1'b1);
    drain($sformatf("frame after %s", label));

    // Put the word or the map back
    if (kind < SWEEP_MAP && response === OKAY) begin
      table_write(table_number, index, old_word, restore_response);
      if (restore_response !== OKAY)
        fail($sformatf("%s: restore write answered %b", label, restore_response));
    end
    if (kind == SWEEP_MAP)
      send_sweep_map(0, 0, 2);
    check_status(label);
    clear_status();
  endtask

  // A STATUS write that clears one sticky bit, decided in cycle d, against its event in cycle d + shift
  task automatic status_clear_point(input int bit_number, input int shift);
    longint handshake;
    longint event_cycle;
    longint capture;
    logic [1:0] response;
    string label;
    string event_name;
    event_name = "MAP_CUT";
    if (bit_number == ST_LONG_FRAME)
      event_name = "LONG_FRAME";
    else if (bit_number == ST_SHORT_FRAME)
      event_name = "SHORT_FRAME";
    label = $sformatf("STATUS clear against %s at d", event_name);
    if (shift != 0)
      label = {label, relative(shift)};

    // Open a frame of two lines, or a map of two beats, or close a frame
    use_codes(CODES_BASE);
    if (bit_number == ST_SHORT_FRAME)
      stream_pixels(0, 0, frame_cfg.width, 1'b1);
    else if (bit_number == ST_MAP_CUT)
      send_sweep_map(1, 0, 1);
    else
      stream_pixels(0, 0, sweep_pixels, 1'b1);

    // MAP_CUT is an event of the cycle after the sof's capture, the others of the capture's own cycle
    handshake = cycle + 8;
    if (!is_axi_edge(handshake))
      handshake++;
    event_cycle = handshake + DECISION_DELAY + shift;
    capture = bit_number == ST_MAP_CUT ? event_cycle - 1 : event_cycle;
    if (bit_number == ST_MAP_CUT)
      use_codes(CODES_FIRST_BEAT);
    fork
      begin
        write_edge = handshake;
        axi_write(REG_STATUS, 32'd1 << bit_number, response);
      end
      if (bit_number == ST_LONG_FRAME) begin
        while (cycle < capture - 1)
          @(negedge clk);
        drive_pixel(pix_mem[sweep_pixels], sweep_codes[CODES_BASE][sweep_pixels], 1'b1, 0, sweep_pixels);
        @(negedge clk);
        idle_pixel();
      end else begin
        while (cycle < capture - 1)
          @(negedge clk);
        stream_pixels(0, 0, sweep_pixels, 1'b1);
      end
    join
    if (axi_handshake_cycle != handshake || response !== OKAY)
      fail($sformatf("%s: STATUS write with its handshake at %0d answered %b, planned at %0d", label,
                     axi_handshake_cycle, response, handshake));
    if (capture_latest != capture + (bit_number == ST_LONG_FRAME ? 0 : sweep_pixels - 1))
      fail($sformatf("%s: event pixel not captured at edge %0d", label, capture));
    drain(label);

    // Finish the cut map, then restore the first one
    if (bit_number == ST_MAP_CUT) begin
      send_sweep_map(1, 1, 1);
      send_sweep_map(0, 0, 2);
    end

    // The clear wins only over an event before its decision cycle
    sticky_model[bit_number] = shift >= 0;
    check_status(label);
    if (shift >= 0)
      note($sformatf("%s: bit set", label));
    else
      note($sformatf("%s: bit cleared", label));
    clear_status();
  endtask

  // Bank words read back around a STATUS clear against MAP_LENGTH
  localparam int LENGTH_WORDS = 8;

  // A STATUS write that clears MAP_LENGTH, decided in cycle d, against a beat whose event is in cycle d + shift
  task automatic map_length_clear_point(input bit overlong, input int shift);
    longint handshake;
    longint transfer;
    int beat;
    logic [1:0] response;
    string label;
    if (overlong)
      label = {"STATUS clear against MAP_LENGTH from a beat past the end at ", from_decision(shift)};
    else
      label = {"STATUS clear against MAP_LENGTH from an early map_last at ", from_decision(shift)};

    // Send the whole second map without map_last, so that the next beat runs past its end
    if (overlong)
      send_sweep_map(1, 0, 2, 1'b0, 1'b1);

    // MAP_LENGTH is an event of the cycle after the beat's transfer edge
    handshake = cycle + 8;
    if (!is_axi_edge(handshake))
      handshake++;
    transfer = handshake + DECISION_DELAY + shift - 1;
    beat = overlong ? 1 : 0;
    fork
      begin
        write_edge = handshake;
        axi_write(REG_STATUS, 32'd1 << ST_MAP_LENGTH, response);
      end
      begin
        while (cycle < transfer - 1)
          @(negedge clk);

        // Invert the beat past the end, so that a write of it changes the banks
        if (overlong)
          send_beats(1, 1, 1'b1, 1'b0, 64'hFFFF_FFFF_FFFF_FFFF);
        else
          send_sweep_map(1, 0, 1, 1'b1);
      end
    join
    if (axi_handshake_cycle != handshake || response !== OKAY)
      fail($sformatf("%s: STATUS write with its handshake at %0d answered %b, planned at %0d", label,
                     axi_handshake_cycle, response, handshake));
    if (beat_edge[beat] != transfer)
      fail($sformatf("%s: beat transferred at edge %0d, planned %0d", label, beat_edge[beat], transfer));

    // The clear wins only over an event before its decision cycle
    sticky_model[ST_MAP_LENGTH] = shift >= 0;
    check_status(label);
    if (shift >= 0)
      note($sformatf("%s: beat at edge %s, bit set", label,
                     from_decision(beat_edge[beat] - handshake - DECISION_DELAY)));
    else
      note($sformatf("%s: beat at edge %s, bit cleared", label,
                     from_decision(beat_edge[beat] - handshake - DECISION_DELAY)));

    // An early map_last leaves the first map's second row, and a beat past the end writes nothing
    verify_banks(label, LENGTH_WORDS);
    use_codes(overlong ? CODES_SECOND_MAP : CODES_FIRST_BEAT);
    stream_pixels(0, 0, sweep_pixels, 1'b1);
    drain($sformatf("frame after %s", label));
    send_sweep_map(0, 0, 2);
    check_status(label);
    clear_status();
  endtask

  // ------------------------------------------------------------------
  // Frames without a new map (MAP_STALE)
  // ------------------------------------------------------------------

  // Stream the sweep frame with one variant of its codes and let it drain
  task automatic stale_frame(input int variant, input string what);
    use_codes(variant);
    stream_pixels(0, 0, sweep_pixels, 1'b1);
    drain(what);
  endtask

  // Frames after a whole map, after none, after a cut map, after a short map and after a beat past the end
  task automatic stale_map_kinds();
    wait_vblank("MAP_STALE after each kind of map");
    clear_status();
    send_sweep_map(0, 0, 2);
    stale_frame(CODES_BASE, "frame after a whole map");
    expect_stale("frame after a whole map", 1'b0);
    stale_frame(CODES_BASE, "frame after no map");
    expect_stale("frame after no map", 1'b1);
    clear_status();

    // A map cut by the sof wrote its first beat
    send_sweep_map(1, 0, 1);
    stale_frame(CODES_FIRST_BEAT, "frame after a cut map");
    if (!sticky_model[ST_MAP_CUT])
      fail("frame after a cut map: the bench model gives no MAP_CUT");
    expect_stale("frame after a cut map", 1'b0);
    send_sweep_map(1, 1, 1);
    send_sweep_map(0, 0, 2);
    clear_status();

    // A map ended early by map_last
    send_sweep_map(1, 0, 1, 1'b1);
    stale_frame(CODES_FIRST_BEAT, "frame after a short map");
    if (!sticky_model[ST_MAP_LENGTH])
      fail("frame after a short map: the bench model gives no MAP_LENGTH");
    expect_stale("frame after a short map", 1'b0);
    clear_status();

    // A whole map left open by its sof, then only a beat past its end, which is not written
    send_sweep_map(1, 0, 2, 1'b0, 1'b1);
    stale_frame(CODES_SECOND_MAP, "frame after a map without map_last");
    expect_stale("frame after a map without map_last", 1'b0);
    clear_status();
    send_beats(1, 1, 1'b1, 1'b0, 64'hFFFF_FFFF_FFFF_FFFF);
    stale_frame(CODES_SECOND_MAP, "frame after a beat past the end");
    if (!sticky_model[ST_MAP_LENGTH])
      fail("frame after a beat past the end: the bench model gives no MAP_LENGTH");
    expect_stale("frame after a beat past the end", 1'b1);
    send_sweep_map(0, 0, 2);
    clear_status();
  endtask

  // Offer the first beat of the second map from cycle offer_at on, and take it where map_ready allows
  task automatic offer_first_beat(input longint offer_at, inout bit taken, inout longint transfer);
    if (taken || cycle < offer_at)
      return;
    map_valid = 1'b1;
    map_last = map_mem[0][64];
    map_data = map_mem[0][63:0];
    if (map_ready === 1'b1) begin
      transfer = cycle + 1;
      beat_edge[0] = transfer;
      writer_take(map_mem[0][64], map_mem[0][63:0]);
      taken = 1'b1;
    end
  endtask

  // The sweep frame from the next edge on, or a pixel past the last line and the frame `stray` cycles after it,
  // with the first beat of the second map offered `offer_delay` cycles after this falling edge
  task automatic stale_beat_at(input int offer_delay, input int stray, output longint sof_edge, output longint transfer);
    longint offer_at;
    bit taken;
    taken = 1'b0;
    transfer = -1;
    offer_at = cycle + offer_delay;
    map_mem[0] = sweep_maps[1][0];
    map_mem[1] = sweep_maps[1][1];
    if (stray > 0) begin
      offer_first_beat(offer_at, taken, transfer);
      drive_pixel(pix_mem[sweep_pixels], sweep_codes[CODES_FIRST_BEAT][sweep_pixels], 1'b1, 0, sweep_pixels);
      @(negedge clk);
      idle_pixel();
      repeat (stray - 1) begin
        if (taken)
          map_valid = 1'b0;
        offer_first_beat(offer_at, taken, transfer);
        @(negedge clk);
      end
    end
    sof_edge = cycle + 1;
    for (int i = 0; i < sweep_pixels; i++) begin
      if (taken)
        map_valid = 1'b0;
      offer_first_beat(offer_at, taken, transfer);
      drive_pixel(pix_mem[i], exp_mem[i], 1'b1, 0, i);
      @(negedge clk);
    end
    idle_pixel();
    map_valid = 1'b0;
    map_last = 1'b0;
  endtask

  // One beat at the edge after the sof's capture counts for that frame, and the next frame has none
  task automatic stale_beat_after_sof();
    longint sof_edge;
    longint transfer;
    wait_vblank("MAP_STALE with a beat at c + 1");
    clear_status();
    send_sweep_map(0, 0, 2);
    stale_frame(CODES_BASE, "frame before the beat at c + 1");
    wait_vblank("beat at c + 1");
    clear_status();
    use_codes(CODES_FIRST_BEAT);
    stale_beat_at(1, 0, sof_edge, transfer);
    if (transfer != sof_edge + 1)
      fail($sformatf("beat at c + 1: sof captured at %0d, beat at %0d", sof_edge, transfer));
    drain("frame with a beat at c + 1");
    note($sformatf("sof captured at edge %0d, one beat at %0d", sof_edge, transfer));
    expect_stale("frame with a beat at c + 1", 1'b0);
    clear_status();
    stale_frame(CODES_FIRST_BEAT, "frame after the beat at c + 1");
    expect_stale("frame after the beat at c + 1", 1'b1);
    send_sweep_map(1, 1, 1);
    send_sweep_map(0, 0, 2);
    clear_status();
  endtask

  // Try to hold a beat in the buffer across the sof's read: a pixel past the last line one to three cycles ahead
  // of the sof, and one beat offered so that it moves at the last edge that map_ready allows
  task automatic stale_beat_between_reads();
    longint sof_edge;
    longint transfer;
    for (int stray = 1; stray <= 3; stray++)
      for (int early = 0; early <= 1; early++) begin
        string label;
        label = $sformatf("beat among pixel reads, pixel %0d cycles before the sof, beat offered %0d cycles before it",
                          stray, stray + early);
        wait_vblank(label);
        clear_status();
        use_codes(CODES_FIRST_BEAT);
        stale_beat_at(1 - early, stray, sof_edge, transfer);
        drain(label);
        if (transfer != sof_edge - stray + 1 - early)
          fail($sformatf("%s: beat at %0d, expected %0d", label, transfer, sof_edge - stray + 1 - early));
        note($sformatf("%s: pixel reads in cycles %0d and %0d, beat transferred at edge %0d", label,
                       sof_edge - stray + MAP_READ_STAGE, sof_edge + MAP_READ_STAGE, transfer));
        expect_stale(label, 1'b0);
        send_sweep_map(1, 1, 1);
        send_sweep_map(0, 0, 2);
        clear_status();
      end
  endtask

  // A STATUS write that clears MAP_STALE, decided in cycle d, against the event in cycle d + shift, and a STATUS
  // read decided in cycle d against the event in cycle d + shift
  task automatic stale_clear_point(input bit read_only, input int shift);
    longint handshake;
    longint capture;
    logic [31:0] data;
    logic [1:0] response;
    string label;
    label = {read_only ? "STATUS read" : "STATUS clear", " against MAP_STALE at ", from_decision(shift)};
    use_codes(CODES_BASE);
    handshake = cycle + 8;
    if (!is_axi_edge(handshake))
      handshake++;
    capture = handshake + DECISION_DELAY + shift - MAP_READ_STAGE;
    fork
      if (read_only) begin
        read_edge = handshake;
        axi_read(REG_STATUS, data, response);
      end else begin
        write_edge = handshake;
        axi_write(REG_STATUS, 32'd1 << ST_MAP_STALE, response);
      end
      begin
        while (cycle < capture - 1)
          @(negedge clk);
        stream_pixels(0, 0, sweep_pixels, 1'b1);
      end
    join
    if (axi_handshake_cycle != handshake || response !== OKAY)
      fail($sformatf("%s: handshake at %0d answered %b, planned at %0d", label, axi_handshake_cycle, response,
                     handshake));
    if (stale_last_event != capture + MAP_READ_STAGE)
      fail($sformatf("%s: event in cycle %0d, planned %0d", label, stale_last_event, capture + MAP_READ_STAGE));

    // A read returns the events before its decision cycle, and a clear wins only over those
    if (read_only) begin
      check_stale_bit(label, data[ST_MAP_STALE]);
      if (data[ST_MAP_STALE] !== (shift < 0))
        fail($sformatf("%s: MAP_STALE reads %b", label, data[ST_MAP_STALE]));
    end
    drain(label);
    expect_stale(label, read_only || shift >= 0);
    note($sformatf("%s: bit %s", label, stale_bit ? "set" : "cleared"));
    clear_status();
  endtask

  // Table writes, map beats and STATUS around the start and the end of vertical blanking
  task automatic test_blankcycles();
    int points;
    logic [63:0] word;
    logic [1:0] response;
    load_case("blankcycles");
    line_blanking = '{0, 0, 0, 0};
    run_frame(0);

    // Keep the frame's pixels and codes, the two maps and the codes with each swept word
    if (!swept_present || sweep_words != MAX_SWEEP_WORDS)
      fail("blankcycles needs codes for four swept words");
    sweep_pixels = frame_cfg.width * frame_cfg.height;
    if (frame_cfg.pixels != sweep_pixels + 1 || file_lines() != frame_cfg.height + 1 || frame_cfg.beats != 2)
      fail("blankcycles frame 0 must hold one frame of two map beats and one pixel past its last line");
    for (int i = 0; i <= sweep_pixels; i++) begin
      sweep_pixel_words[i] = pix_mem[i];
      sweep_codes[CODES_BASE][i] = exp_mem[i];
      for (int k = 0; k < MAX_SWEEP_WORDS; k++)
        sweep_codes[1 + k][i] = swept_mem[k][i];
    end
    sweep_maps[0][0] = map_mem[0];
    sweep_maps[0][1] = map_mem[1];
    load_frame(1);
    if (!cut_present || frame_cfg.beats != 2 || frame_cfg.pixels != sweep_pixels + 1)
      fail("blankcycles frame 1 must hold the same frame with a second map and its first-beat codes");
    for (int i = 0; i <= sweep_pixels; i++) begin
      if (pix_mem[i] !== sweep_pixel_words[i])
        fail($sformatf("blankcycles frame 1 pixel %0d differs from frame 0", i));
      sweep_codes[CODES_SECOND_MAP][i] = exp_mem[i];
      sweep_codes[CODES_FIRST_BEAT][i] = exp_cut_mem[i];
    end
    sweep_maps[1][0] = map_mem[0];
    sweep_maps[1][1] = map_mem[1];
    axi_step();
    axi_edge_reference = cycle + 1;
    clear_status();

    // Start of blanking after the last line of a frame
    points = 0;
    for (int kind = 0; kind < SWEEP_MAP; kind++)
      for (int offset = 0; offset <= 40; offset++) begin
        sweep_point(kind, offset, 1'b0, 0);
        points++;
      end
    for (int phase = 0; phase < 2; phase++)
      for (int offset = 0; offset <= 40; offset++) begin
        sweep_point(SWEEP_MAP, offset, 1'b0, phase);
        points++;
      end

    // End and restart of blanking around a pixel past the last line
    for (int kind = 0; kind < SWEEP_MAP; kind++)
      for (int offset = -4; offset <= 40; offset++) begin
        sweep_point(kind, offset, 1'b1, 0);
        points++;
      end
    for (int phase = 0; phase < 2; phase++)
      for (int offset = 0; offset <= 40; offset++) begin
        sweep_point(SWEEP_MAP, offset, 1'b1, phase);
        points++;
      end
    note($sformatf("%0d sweep points", points));

    // A STATUS clear against each event from two cycles before its decision to two after
    for (int shift = -2; shift <= 2; shift++) begin
      status_clear_point(ST_LONG_FRAME, shift);
      status_clear_point(ST_SHORT_FRAME, shift);
      status_clear_point(ST_MAP_CUT, shift);
    end

    // MAP_STALE after each kind of map, around the sof, and against STATUS clears and reads
    stale_map_kinds();
    stale_beat_after_sof();
    stale_beat_between_reads();
    wait_vblank("MAP_STALE against STATUS accesses");
    stale_frame(CODES_BASE, "frame that takes the restored map");
    clear_status();
    for (int shift = -2; shift <= 2; shift++) begin
      stale_clear_point(1'b0, shift);
      stale_clear_point(1'b1, shift);
    end

    // Take the first words of every bank into the model, so that a stray beat write shows in the read-back
    wait_vblank("bank words before the MAP_LENGTH clears");
    for (int b = 0; b < 4; b++) begin
      select_table(TBL_MAP_EE + b, 0);
      for (int i = 0; i < LENGTH_WORDS; i++) begin
        table_read(TBL_MAP_EE + b, i, word, response, 1'b0, 1'b0);
        if (response !== OKAY || bank_known[b][i] && word[31:0] !== bank_model[b][i])
          fail($sformatf("map bank %0d word %0d reads %h (%b) before the MAP_LENGTH clears, expected %h", b, i,
                         word[31:0], response, bank_model[b][i]));
        bank_model[b][i] = word[31:0];
        bank_known[b][i] = 1'b1;
      end
    end

    // A STATUS clear against MAP_LENGTH of a map cut short and of a beat past its end
    for (int shift = -2; shift <= 2; shift++) begin
      map_length_clear_point(1'b0, shift);
      map_length_clear_point(1'b1, shift);
    end
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    find_case_root();
    half_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    half_low_ns = period_ns - half_high_ns;
    rand_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (rand_state == 0)
      rand_state = 1;
    $display("[%s] seed %0d, clk %0.3f ns, axi_clk %0.3f ns", test_name, seed, period_ns, 2.0 * period_ns);

    initial_reset();
    note("reset done");
    case (test_name)
      "smoke": test_smoke();
      "extremes": test_extremes();
      "twomaps": test_twomaps();
      "bigmap": test_bigmap();
      "widemap": test_widemap();
      "adapt_off": test_adapt_off();
      "workload": test_workload();
      "blanking": test_blanking();
      "mapsync": test_mapsync();
      "resets": test_resets();
      "axi": test_axi();
      "blankcycles": test_blankcycles();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain("end of run");
    finished = 1'b1;

    // Figures
    if (max_latency >= 0) begin
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE min_latency_cycles %0d", min_latency);
      $display("FIGURE max_latency_cycles %0d", max_latency);
    end
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d pixels out, %0d checked bit-exact, %0d mismatches, slowest core access %0d axi_clk cycles",
                   pixels_out, data_checked, data_mismatches, axi_worst_cycles));
    note($sformatf("%0d idle output cycles checked, %0d of them in core reset, %0d with a bus other than 0",
                   idle_checked, idle_in_reset, idle_mismatches));
    note($sformatf("MAP_STALE model: %0d events, %0d beats written, none held by a pixel read", stale_events,
                   stale_beats));
    if (pixels_out == 0)
      fail("no pixel came out");
    if (data_checked == 0)
      fail("no pixel was checked bit-exact");
    if (idle_checked == 0)
      fail("no idle output cycle was checked");
    if (ready_violations > 0)
      fail($sformatf("map_ready did not follow vertical blanking in %0d cycles", ready_violations));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
      $error("testbench failed");
    end
    $finish;
  end

endmodule
