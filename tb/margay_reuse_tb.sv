// Margay-PQE map word reuse testbench
module margay_reuse_tb;

  localparam int LATENCY = 29;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int MAX_LINES = 32768;
  localparam int ERRORS_SHOWN = 5;
  localparam logic [31:0] STATUS_VBLANK = 32'h1;

  // Program operations
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_CASE = 8'h02;
  localparam logic [7:0] OP_PIXEL = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_WRITE = 8'h05;
  localparam logic [7:0] OP_READ = 8'h06;
  localparam logic [7:0] OP_TABLE_WRITE = 8'h07;
  localparam logic [7:0] OP_TABLE_READ = 8'h08;
  localparam logic [7:0] OP_BEAT = 8'h09;
  localparam logic [7:0] OP_WAIT_VBLANK = 8'h0A;
  localparam logic [7:0] OP_DRAIN = 8'h0B;
  localparam logic [7:0] OP_CORE_RESET = 8'h0C;
  localparam logic [7:0] OP_AXI_RESET = 8'h0D;
  localparam logic [7:0] OP_AXI_RESET_LATER = 8'h0E;
  localparam logic [7:0] OP_TABLE_READ_CUT = 8'h0F;
  localparam logic [7:0] OP_BEAT_NEXT = 8'h10;
  localparam logic [7:0] OP_END = 8'h11;

  // Registers
  localparam logic [15:0] REG_STATUS = 16'h20;
  localparam logic [15:0] REG_TABLE_DATA_LO = 16'h2C;
  localparam logic [15:0] REG_TABLE_DATA_HI = 16'h30;
  localparam logic [1:0] OKAY = 2'b00;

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

  // Run state
  real period_ns = 0.800;
  real half_high_ns = 0.400;
  real half_low_ns = 0.400;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  int errors = 0;
  int case_errors = 0;
  int case_number = 0;
  string case_name = "before the program";
  string first_error = "";
  string case_summary [$];
  int unsigned rand_state = 32'h2545_F491;

  task automatic fail(input string message);
    errors++;
    case_errors++;
    if (first_error == "")
      first_error = $sformatf("the first in case %s: %s", case_name, message);
    if (case_errors <= ERRORS_SHOWN)
      $display("reuse: error in case %s, cycle %0d: %s", case_name, cycle, message);
    else if (case_errors == ERRORS_SHOWN + 1)
      $display("reuse: further errors of case %s are counted only", case_name);
  endtask

  task automatic note(input string message);
    $display("reuse: cycle %0d: %s", cycle, message);
  endtask

  function automatic int unsigned next_random();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state;
  endfunction

  // Generate both clocks in one process so that their rising edges coincide
  initial
    forever begin
      #(half_low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_high_ns);
      clk = 1'b0;
    end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Model the two-stage reset synchronizers of both domains
  logic [1:0] core_sync = 2'b00;
  logic [1:0] axi_sync = 2'b00;
  logic core_reset_edge = 1'b1;

  always @(posedge clk) begin
    core_reset_edge <= !core_sync[1];
    core_sync <= {core_sync[0], rst_n};
  end

  always @(posedge axi_clk)
    axi_sync <= {axi_sync[0], axi_rst_n};

  // ------------------------------------------------------------------
  // Program
  // ------------------------------------------------------------------

  logic [127:0] program_mem [0:MAX_LINES];
  string program_path = "tests/cases/reuse/program.hex";
  int program_lines = 0;
  int expected_cases = 0;
  longint expected_out = 0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic finish_run(input string verdict);
    $display("%s", verdict);
    $finish;
  endtask

  // Read the program and hold it to its header
  task automatic load_program();
    void'($value$plusargs("program=%s", program_path));
    if (!file_exists(program_path))
      finish_run($sformatf("REUSE FAIL: missing vector file %s", program_path));
    for (int i = 0; i <= MAX_LINES; i++)
      program_mem[i] = {8'hFF, 120'h0};
    $readmemh(program_path, program_mem);
    if (program_mem[0][127:120] !== OP_HEADER)
      finish_run($sformatf("REUSE FAIL: %s does not start with its header", program_path));
    expected_cases = int'(program_mem[0][63:32]);
    expected_out = longint'(program_mem[0][31:0]);
    program_lines = 0;
    while (program_lines < MAX_LINES && program_mem[program_lines][127:120] !== OP_END) begin
      if ($isunknown(program_mem[program_lines]) || program_mem[program_lines][127:120] > OP_END)
        finish_run($sformatf("REUSE FAIL: %s operation %0d is malformed", program_path, program_lines));
      program_lines++;
    end
    if (program_lines == MAX_LINES)
      finish_run($sformatf("REUSE FAIL: %s has no end line", program_path));
    note($sformatf("%s: %0d operations, %0d cases, %0d pixels to leave the block", program_path, program_lines,
                   expected_cases, expected_out));
  endtask

  // ------------------------------------------------------------------
  // Pixel checker
  // ------------------------------------------------------------------

  typedef struct {
    longint drive_cycle;
    logic sof;
    logic eol;
    logic [35:0] code;
    int x;
    int y;
    int line;
  } expected_t;

  expected_t expected_queue [$];
  bit monitor_on = 1'b0;
  longint pixels_out = 0;
  longint data_checked = 0;
  longint dropped_in_reset = 0;
  longint idle_checked = 0;
  int position_x = 0;
  int position_y = 0;

  task automatic check_idle_bus(input string when);
    idle_checked++;
    if (pix_out_data !== '0 || pix_out_sof !== 1'b0 || pix_out_eol !== 1'b0)
      fail($sformatf("pix_out_data %h, sof %b, eol %b %s, expected all 0", pix_out_data, pix_out_sof, pix_out_eol,
                     when));
  endtask

  task automatic check_outputs();
    expected_t head;
    int latency;

    // In core reset every output is 0 and the pixels in flight are lost
    if (core_reset_edge) begin
      if (pix_out_valid !== 1'b0 || map_ready !== 1'b0)
        fail($sformatf("pix_out_valid %b and map_ready %b in core reset, expected 0", pix_out_valid, map_ready));
      check_idle_bus("in core reset");
      while (expected_queue.size() > 0 && expected_queue[0].drive_cycle < cycle) begin
        void'(expected_queue.pop_front());
        dropped_in_reset++;
      end
      return;
    end
    if ($isunknown(pix_out_valid) || $isunknown(map_ready)) begin
      fail($sformatf("pix_out_valid %b or map_ready %b unknown", pix_out_valid, map_ready));
      return;
    end

    if (pix_out_valid === 1'b1) begin
      if (expected_queue.size() == 0) begin
        fail("output pixel with no pixel in flight");
        return;
      end
      head = expected_queue.pop_front();
      pixels_out++;
      latency = int'(cycle - head.drive_cycle) - 1;
      if (latency != LATENCY)
        fail($sformatf("pixel x %0d y %0d (operation %0d) has latency %0d, specified %0d", head.x, head.y,
                       head.line, latency, LATENCY));
      if (pix_out_sof !== head.sof || pix_out_eol !== head.eol)
        fail($sformatf("pixel x %0d y %0d (operation %0d) has sof %b eol %b, expected %b %b", head.x, head.y,
                       head.line, pix_out_sof, pix_out_eol, head.sof, head.eol));
      data_checked++;
      if (pix_out_data !== head.code)
        fail($sformatf("pixel x %0d y %0d (operation %0d) codes %h %h %h%s, expected %h %h %h", head.x, head.y,
                       head.line, pix_out_data[35:24], pix_out_data[23:12], pix_out_data[11:0],
                       $isunknown(pix_out_data) ? " (unknown bits)" : "",
                       head.code[35:24], head.code[23:12], head.code[11:0]));
    end else begin
      check_idle_bus("while pix_out_valid is 0");
      if (expected_queue.size() > 0 && cycle - expected_queue[0].drive_cycle - 1 >= LATENCY) begin
        head = expected_queue.pop_front();
        fail($sformatf("pixel x %0d y %0d (operation %0d) did not leave after %0d cycles", head.x, head.y,
                       head.line, LATENCY));
      end
    end
  endtask

  // The checks start at the first edge in reset, when the outputs are defined
  always @(negedge clk) begin
    if (core_reset_edge && cycle > 2)
      monitor_on = 1'b1;
    if (monitor_on)
      check_outputs();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      finish_run($sformatf("REUSE FAIL: %0d errors, %s", errors, first_error));
    end
  end

  // Drive one pixel at this falling edge; a pixel in core reset is dropped
  task automatic drive_pixel(input logic [63:0] word, input logic [37:0] expected, input int line);
    expected_t entry;
    pix_in_valid = 1'b1;
    pix_in_sof = word[61];
    pix_in_eol = word[60];
    pix_in_data = word[59:0];
    if (!core_sync[1])
      return;
    if (word[61]) begin
      position_x = 0;
      position_y = 0;
    end
    if (expected[37:36] !== word[61:60])
      fail($sformatf("operation %0d: the flags of the pixel and of its codes differ", line));
    entry.drive_cycle = cycle;
    entry.sof = word[61];
    entry.eol = word[60];
    entry.code = expected[35:0];
    entry.x = position_x;
    entry.y = position_y;
    entry.line = line;
    expected_queue.push_back(entry);
    if (word[60]) begin
      position_x = 0;
      position_y++;
    end else begin
      position_x++;
    end
  endtask

  // Random flags and data with valid low, since valid qualifies them
  task automatic idle_inputs();
    pix_in_valid = 1'b0;
    pix_in_data = {next_random(), next_random()};
    pix_in_sof = pix_in_data[59];
    pix_in_eol = pix_in_data[58];
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expected_queue.size() > 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (expected_queue.size() > 0) begin
      fail($sformatf("%0d pixels never left", expected_queue.size()));
      expected_queue.delete();
    end
    repeat (4)
      @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Map stream
  // ------------------------------------------------------------------

  task automatic send_beat(input logic last, input logic [63:0] data);
    int waited;
    bit now;
    waited = 0;
    map_valid = 1'b1;
    map_last = last;
    map_data = data;
    forever begin
      now = map_ready === 1'b1;
      @(negedge clk);
      if (now)
        break;
      waited++;
      if (waited > 5000) begin
        fail("map beat never accepted");
        break;
      end
    end
    map_valid = 1'b0;
    map_last = 1'b0;
    map_data = {next_random(), next_random()};
  endtask

  // A beat offered in the cycle after a pixel's capture, transferred at the edge at which map_ready falls
  int beat_next_state = 0;
  logic beat_next_last = 1'b0;
  logic [63:0] beat_next_data = '0;

  always @(posedge clk)
    if (beat_next_state == 1 && pix_in_valid === 1'b1 && core_sync[1])
      beat_next_state <= 2;

  always @(negedge clk) begin
    if (beat_next_state == 3) begin
      map_valid = 1'b0;
      map_last = 1'b0;
      beat_next_state = 0;
    end else if (beat_next_state == 2) begin
      if (map_ready !== 1'b1)
        fail("map_ready is not 1 in the cycle after the capture that ends vertical blanking");
      map_valid = 1'b1;
      map_last = beat_next_last;
      map_data = beat_next_data;
      beat_next_state = 3;
    end
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------

  bit axi_reset_busy = 1'b0;
  bit read_address_taken = 1'b0;

  // Move to the falling clk edge before the next rising axi_clk edge, or stay if already there
  task automatic axi_align();
    while (axi_clk !== 1'b0)
      @(negedge clk);
  endtask

  task automatic axi_step();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic axi_wait_free();
    while (axi_reset_busy || !axi_sync[1])
      @(negedge clk);
    axi_align();
  endtask

  task automatic axi_drop_channels();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit completed);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit response_now;
    int waited;
    completed = 1'b0;
    response = 2'bxx;
    axi_wait_free();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_step();
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (!axi_rst_n) begin
        axi_drop_channels();
        return;
      end
      if (++waited > 200) begin
        fail($sformatf("write to %h not accepted", address));
        axi_drop_channels();
        return;
      end
    end
    waited = 0;
    forever begin
      response_now = s_axi_bvalid === 1'b1;
      if (response_now)
        response = s_axi_bresp;
      axi_step();
      if (response_now)
        break;
      if (!axi_rst_n) begin
        axi_drop_channels();
        return;
      end
      if (++waited > 200) begin
        fail($sformatf("no write response from %h", address));
        axi_drop_channels();
        return;
      end
    end
    s_axi_bready = 1'b0;
    completed = 1'b1;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    bit address_now;
    bit data_now;
    int waited;
    completed = 1'b0;
    response = 2'bxx;
    data = 'x;
    read_address_taken = 1'b0;
    axi_wait_free();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      address_now = s_axi_arready === 1'b1;
      axi_step();
      if (address_now)
        break;
      if (!axi_rst_n) begin
        axi_drop_channels();
        return;
      end
      if (++waited > 200) begin
        fail($sformatf("read of %h not accepted", address));
        axi_drop_channels();
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    read_address_taken = 1'b1;
    waited = 0;
    forever begin
      data_now = s_axi_rvalid === 1'b1;
      if (data_now) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      if (!axi_rst_n) begin
        axi_drop_channels();
        return;
      end
      axi_step();
      if (data_now)
        break;
      if (++waited > 2000) begin
        fail($sformatf("no read data from %h", address));
        axi_drop_channels();
        return;
      end
    end
    s_axi_rready = 1'b0;
    completed = 1'b1;
  endtask

  // Register access that must answer OKAY
  task automatic write_okay(input logic [15:0] address, input logic [31:0] data, input string what);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, response, completed);
    if (completed && response !== OKAY)
      fail($sformatf("%s: write %h to %h answered %b", what, data, address, response));
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data, input string what);
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (completed && response !== OKAY)
      fail($sformatf("%s: read of %h answered %b", what, address, response));
  endtask

  // Pulse axi_rst_n at its minimum length, from the falling clk edge before a rising axi_clk edge
  task automatic axi_reset_pulse(input int length);
    axi_align();
    axi_rst_n = 1'b0;
    axi_drop_channels();
    repeat (length)
      axi_step();
    axi_rst_n = 1'b1;
    while (!axi_sync[1] || axi_clk !== 1'b0)
      @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Operations
  // ------------------------------------------------------------------

  function automatic string name_of(input logic [119:0] text);
    string name;
    name = "";
    for (int i = 14; i >= 0; i--)
      if (text[8 * i +: 8] != 8'h00)
        name = $sformatf("%s%c", name, text[8 * i +: 8]);
    return name;
  endfunction

  task automatic start_case(input string name);
    if (case_number > 0)
      case_summary.push_back($sformatf("case %s: %0d errors", case_name, case_errors));
    case_number++;
    case_name = name;
    case_errors = 0;
    note($sformatf("case %0d of %0d: %s", case_number, expected_cases, name));
  endtask

  task automatic table_read(input logic [55:0] a, input logic [63:0] expected, input int line);
    logic [31:0] low;
    logic [31:0] high;
    read_okay(REG_TABLE_DATA_LO, low, "table read");
    read_okay(REG_TABLE_DATA_HI, high, "table read");
    if ({high, low} !== expected)
      fail($sformatf("operation %0d: table %0d word %0d reads %h, expected %h", line, a[11:8], a[7:0],
                     {high, low}, expected));
  endtask

  // A map read whose AXI domain is reset a given number of axi_clk cycles after its address handshake
  task automatic table_read_cut(input logic [55:0] a, input int delay, input int line);
    logic [31:0] low;
    logic [1:0] response;
    bit completed;
    fork
      axi_read(REG_TABLE_DATA_LO, low, response, completed);
      begin
        wait (read_address_taken);
        repeat (delay)
          axi_step();
        axi_reset_busy = 1'b1;
        axi_reset_pulse(AXI_RESET_CYCLES);
        axi_reset_busy = 1'b0;
      end
    join
    if (completed)
      fail($sformatf("operation %0d: the read of table %0d word %0d answered %b before the AXI reset", line,
                     a[11:8], a[7:0], response));
    else
      note($sformatf("read of table %0d word %0d dropped by an AXI reset %0d axi_clk cycles after its address",
                     a[11:8], a[7:0], delay));
  endtask

  task automatic wait_vblank();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_okay(REG_STATUS, status, "STATUS poll");
      polls++;
    end while ((status & STATUS_VBLANK) !== STATUS_VBLANK && polls < 200);
    if (polls >= 200)
      fail("no vertical blanking after 200 STATUS reads");
  endtask

  bit end_reached = 1'b0;
  int later_delay = 0;
  int later_length = 0;

  task automatic run_program();
    logic [7:0] op;
    logic [55:0] a;
    logic [63:0] b;
    logic [31:0] data;
    for (int line = 1; line < program_lines; line++) begin
      op = program_mem[line][127:120];
      a = program_mem[line][119:64];
      b = program_mem[line][63:0];
      if (op != OP_PIXEL)
        idle_inputs();
      case (op)
        OP_CASE: start_case(name_of({a, b}));
        OP_PIXEL: begin
          drive_pixel(b, a[37:0], line);
          @(negedge clk);
        end
        OP_IDLE:
          repeat (int'(a))
            @(negedge clk);
        OP_WRITE: write_okay(a[15:0], b[31:0], $sformatf("operation %0d", line));
        OP_READ: begin
          read_okay(a[15:0], data, $sformatf("operation %0d", line));
          if ((data & b[63:32]) !== b[31:0])
            fail($sformatf("operation %0d: register %h reads %h, expected %h under mask %h", line, a[15:0],
                           data, b[31:0], b[63:32]));
        end
        OP_TABLE_WRITE: begin
          write_okay(REG_TABLE_DATA_LO, b[31:0], $sformatf("operation %0d", line));
          write_okay(REG_TABLE_DATA_HI, b[63:32], $sformatf("operation %0d, table %0d word %0d", line, a[11:8],
                                                            a[7:0]));
        end
        OP_TABLE_READ: table_read(a, b, line);
        OP_BEAT: send_beat(a[0], b);
        OP_WAIT_VBLANK: wait_vblank();
        OP_DRAIN: drain();
        OP_CORE_RESET: begin
          rst_n = 1'b0;
          repeat (int'(a))
            @(negedge clk);
          rst_n = 1'b1;
          while (!core_sync[1])
            @(negedge clk);
          position_x = 0;
          position_y = 0;
          note("core reset done");
        end
        OP_AXI_RESET: begin
          axi_wait_free();
          axi_reset_pulse(int'(a));
          note("AXI reset done");
        end
        OP_AXI_RESET_LATER: begin
          axi_reset_busy = 1'b1;
          later_delay = int'(a);
          later_length = int'(b);
          fork
            begin
              repeat (later_delay)
                @(negedge clk);
              axi_reset_pulse(later_length);
              axi_reset_busy = 1'b0;
              note("AXI reset in mid-line done");
            end
          join_none
        end
        OP_TABLE_READ_CUT: table_read_cut(a, int'(b), line);
        OP_BEAT_NEXT: begin
          beat_next_last = a[0];
          beat_next_data = b;
          beat_next_state = 1;
        end
        default: begin
          fail($sformatf("operation %0d: unknown operation %h", line, op));
          return;
        end
      endcase
    end
    idle_inputs();
    end_reached = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.800;
    half_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    half_low_ns = period_ns - half_high_ns;
    $display("reuse: clk %0.3f ns, axi_clk %0.3f ns", period_ns, 2.0 * period_ns);
    load_program();

    // Both resets at the minimum length, from an unknown start
    repeat (3)
      @(negedge clk);
    axi_align();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_CYCLES)
      axi_step();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    while (!core_sync[1] || !axi_sync[1])
      @(negedge clk);
    note("reset done");

    run_program();
    drain();
    case_summary.push_back($sformatf("case %s: %0d errors", case_name, case_errors));
    case_name = "end of the program";
    foreach (case_summary[i])
      $display("reuse: %s", case_summary[i]);
    note($sformatf("%0d pixels left the block, %0d compared bit-exact, %0d lost in core reset, %0d idle cycles checked",
                   pixels_out, data_checked, dropped_in_reset, idle_checked));
    $display("FIGURE cycles %0d", cycle);

    // Hold the run to the program
    if (!end_reached)
      fail("the program did not reach its end");
    if (case_number != expected_cases)
      fail($sformatf("%0d of %0d cases ran", case_number, expected_cases));
    if (pixels_out != expected_out)
      fail($sformatf("%0d pixels left the block, the program expects %0d", pixels_out, expected_out));
    if (data_checked != pixels_out || data_checked == 0)
      fail($sformatf("%0d of %0d pixels compared", data_checked, pixels_out));
    if (idle_checked == 0)
      fail("no idle output cycle was checked");
    if (errors == 0)
      finish_run("REUSE PASS");
    else
      finish_run($sformatf("REUSE FAIL: %0d errors, %s", errors, first_error));
  end

endmodule
