// AXI4-Lite slave and register file
module margay_axi (
  input  logic        axi_clk,
  input  logic        axi_rst,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Register file
  output logic        adapt_en,
  output logic [12:0] frame_width,
  output logic [12:0] frame_height,
  output logic [15:0] band_offset,
  output logic [11:0] band_scale,

  // Core access
  output logic        core_req,
  output logic [1:0]  core_op,
  output logic        core_write,
  output logic [3:0]  core_table,
  output logic [7:0]  core_index,
  output logic [63:0] core_wdata,
  output logic [5:0]  core_clear,
  input  logic        core_done,
  input  logic        core_ok,
  input  logic [63:0] core_rdata
);

  // Word addresses
  localparam logic [13:0] WORD_ID = 14'h00;
  localparam logic [13:0] WORD_CONTROL = 14'h01;
  localparam logic [13:0] WORD_FRAME_WIDTH = 14'h02;
  localparam logic [13:0] WORD_FRAME_HEIGHT = 14'h03;
  localparam logic [13:0] WORD_BAND_OFFSET = 14'h04;
  localparam logic [13:0] WORD_BAND_SCALE = 14'h05;
  localparam logic [13:0] WORD_MAP_GEOMETRY = 14'h06;
  localparam logic [13:0] WORD_STATUS = 14'h08;
  localparam logic [13:0] WORD_FRAME_COUNT = 14'h09;
  localparam logic [13:0] WORD_TABLE_SELECT = 14'h0a;
  localparam logic [13:0] WORD_TABLE_DATA_LO = 14'h0b;
  localparam logic [13:0] WORD_TABLE_DATA_HI = 14'h0c;

  // Core operations
  localparam logic [1:0] OP_TABLE = 2'd0;
  localparam logic [1:0] OP_STATUS = 2'd1;
  localparam logic [1:0] OP_FRAME_COUNT = 2'd2;

  localparam logic [31:0] BLOCK_ID = 32'h4d50_5145;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_take;
  logic        r_take;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        aw_open;
  logic        w_open;
  logic        ar_open;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        write_part_next;
  logic [13:0] aw_word;
  logic [31:0] w_data;
  logic [13:0] ar_word;
  logic        write_due;
  logic        read_due;
  logic        write_core;
  logic        read_core;
  logic        write_go;
  logic        read_go;
  logic        core_finish;
  logic [7:0]  table_index;
  logic [3:0]  table_select;
  logic [31:0] staging_lo;
  logic [31:0] staging_hi;
  logic [31:0] readback;
  logic [6:0]  map_cols;
  logic [6:0]  map_rows;
  logic [4:0]  map_beats;
  logic [31:0] local_rdata;

  // Detect handshakes at the pins
  always_comb begin
    aw_take = s_axi_awready & s_axi_awvalid;
    w_take = s_axi_wready & s_axi_wvalid;
    ar_take = s_axi_arready & s_axi_arvalid;
    b_take = s_axi_bvalid & s_axi_bready;
    r_take = s_axi_rvalid & s_axi_rready;
  end

  // Keep each request until its response is taken
  // A captured write part closes AR, and a lone read closes AW and W, so at
  // most one access is in progress and a write that meets a read goes first.
  always_comb begin
    aw_full_next = (aw_full & !b_take) | aw_take;
    w_full_next = (w_full & !b_take) | w_take;
    ar_full_next = (ar_full & !r_take) | ar_take;
    write_part_next = aw_full_next | w_full_next;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      aw_open <= 1'b0;
      w_open <= 1'b0;
      ar_open <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      aw_open <= !aw_full_next & (write_part_next | !ar_full_next);
      w_open <= !w_full_next & (write_part_next | !ar_full_next);
      ar_open <= !ar_full_next & !write_part_next;
    end
  end

  // Close the channels while the synchronized reset is high
  // The registers clear only at the first edge in reset, one cycle after
  // axi_rst rises, so the gates keep that edge from taking a request.
  always_comb begin
    s_axi_awready = aw_open & !axi_rst;
    s_axi_wready = w_open & !axi_rst;
    s_axi_arready = ar_open & !axi_rst;
  end

  // Capture address and data
  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_word <= s_axi_awaddr[15:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
    end
    if (ar_take) begin
      ar_word <= s_axi_araddr[15:2];
    end
  end

  // Decode the held request
  always_comb begin
    write_due = aw_full & w_full & !s_axi_bvalid & !core_req;
    read_due = ar_full & !aw_full & !w_full & !s_axi_rvalid & !core_req;
    write_core = (aw_word == WORD_STATUS) | (aw_word == WORD_TABLE_DATA_HI);
    read_core = (ar_word == WORD_STATUS) | (ar_word == WORD_FRAME_COUNT) | (ar_word == WORD_TABLE_DATA_LO);
    write_go = write_due & !(write_core & core_done);
    read_go = read_due & !(read_core & core_done);
    core_finish = core_req & core_done;
  end

  // Write the register file
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      adapt_en <= 1'b1;
      frame_width <= 13'd3840;
      frame_height <= 13'd2160;
      band_offset <= 16'd0;
      band_scale <= 12'h100;
      table_index <= 8'd0;
      table_select <= 4'd0;
      staging_lo <= 32'd0;
      staging_hi <= 32'd0;
    end else if (write_go) begin
      case (aw_word)
        WORD_CONTROL: adapt_en <= w_data[0];
        WORD_FRAME_WIDTH: frame_width <= w_data[12:0];
        WORD_FRAME_HEIGHT: frame_height <= w_data[12:0];
        WORD_BAND_OFFSET: band_offset <= w_data[15:0];
        WORD_BAND_SCALE: band_scale <= w_data[11:0];
        WORD_TABLE_SELECT: begin
          table_index <= w_data[7:0];
          table_select <= w_data[11:8];
        end
        WORD_TABLE_DATA_LO: staging_lo <= w_data;
        WORD_TABLE_DATA_HI: staging_hi <= w_data;
        default: ;
      endcase
    end else if (core_finish & core_ok & (core_op == OP_TABLE)) begin
      table_index <= table_index + 8'd1;
    end
  end

  // Raise the core request and drop it on done
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      core_req <= 1'b0;
      core_op <= OP_TABLE;
      core_write <= 1'b0;
    end else if (write_go & write_core) begin
      core_req <= 1'b1;
      core_op <= (aw_word == WORD_STATUS) ? OP_STATUS : OP_TABLE;
      core_write <= 1'b1;
    end else if (read_go & read_core) begin
      core_req <= 1'b1;
      case (ar_word)
        WORD_STATUS: core_op <= OP_STATUS;
        WORD_FRAME_COUNT: core_op <= OP_FRAME_COUNT;
        default: core_op <= OP_TABLE;
      endcase
      core_write <= 1'b0;
    end else if (core_finish) begin
      core_req <= 1'b0;
    end
  end

  // Hold the command steady with the request
  always_comb begin
    core_table = table_select;
    core_index = table_index;
    core_wdata = {staging_hi, staging_lo};
    core_clear = w_data[13:8];
  end

  // Answer writes
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_go & !write_core) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= RESP_OKAY;
    end else if (core_finish & core_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= core_ok ? RESP_OKAY : RESP_SLVERR;
    end else if (b_take) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Compute the map geometry
  always_comb begin
    map_cols = 7'((frame_width - 13'd1) >> 7) + 7'd2;
    map_rows = 7'((frame_height - 13'd1) >> 7) + 7'd2;
    map_beats = 5'((map_cols + 7'd3) >> 2);
  end

  // Select a local register for reading
  always_comb begin
    case (ar_word)
      WORD_ID: local_rdata = BLOCK_ID;
      WORD_CONTROL: local_rdata = {31'd0, adapt_en};
      WORD_FRAME_WIDTH: local_rdata = {19'd0, frame_width};
      WORD_FRAME_HEIGHT: local_rdata = {19'd0, frame_height};
      WORD_BAND_OFFSET: local_rdata = {16'd0, band_offset};
      WORD_BAND_SCALE: local_rdata = {20'd0, band_scale};
      WORD_MAP_GEOMETRY: local_rdata = {11'd0, map_beats, 1'b0, map_rows, 1'b0, map_cols};
      WORD_TABLE_SELECT: local_rdata = {20'd0, table_select, table_index};
      WORD_TABLE_DATA_HI: local_rdata = readback;
      default: local_rdata = 32'd0;
    endcase
  end

  // Answer reads
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else if (read_go & !read_core) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= local_rdata;
    end else if (core_finish & !core_write) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= core_ok ? RESP_OKAY : RESP_SLVERR;
      s_axi_rdata <= core_ok ? core_rdata[31:0] : 32'd0;
    end else if (r_take) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // Keep the high half of a table read
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      readback <= 32'd0;
    end else if (core_finish & !core_write & (core_op == OP_TABLE)) begin
      readback <= core_ok ? core_rdata[63:32] : 32'd0;
    end
  end

endmodule
