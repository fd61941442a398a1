// Core control and table engine
module margay_core_ctrl
  import margay_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Pixel pipeline
  input  logic [S_PQ_ADDR-1:0] valid_pipe,
  input  logic                 sof_s0,
  input  logic                 eol_s0,

  // Register file, AXI domain
  input  logic                 adapt_en,
  input  logic [12:0]          frame_width,
  input  logic [12:0]          frame_height,
  input  logic [15:0]          band_offset,
  input  logic [11:0]          band_scale,

  // Shadow settings and blanking
  output logic                 shadow_adapt_en,
  output logic [12:0]          shadow_width,
  output logic [12:0]          shadow_height,
  output logic [15:0]          shadow_band_offset,
  output logic [11:0]          shadow_band_scale,
  output logic                 vblank,

  // Map events
  input  logic                 ev_map_cut,
  input  logic                 ev_map_length,
  input  logic                 ev_map_stale,

  // Core access from the AXI domain
  input  logic                 core_req,
  input  logic [1:0]           core_op,
  input  logic                 core_write,
  input  logic [3:0]           core_table,
  input  logic [7:0]           core_index,
  input  logic [63:0]          core_wdata,
  input  logic [5:0]           core_clear,
  output logic                 core_done,
  output logic                 core_ok,
  output logic [63:0]          core_rdata,

  // Table ports, one request per unit
  output logic [4:0]           tbl_req,
  output logic                 tbl_write,
  output logic [1:0]           tbl_bank,
  output logic [7:0]           tbl_index,
  output logic [63:0]          tbl_wdata,
  input  logic [4:0]           tbl_fire,
  input  logic [4:0][63:0]     tbl_rdata
);

  // Table units
  localparam int UNIT_CURVE = 0;
  localparam int UNIT_PQ_R = 1;
  localparam int UNIT_PQ_G = 2;
  localparam int UNIT_PQ_B = 3;
  localparam int UNIT_MAP = 4;

  // Core operations
  localparam logic [1:0] OP_TABLE = 2'd0;
  localparam logic [1:0] OP_STATUS = 2'd1;
  localparam logic [1:0] OP_FRAME_COUNT = 2'd2;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_WAIT,
    ENGINE_READ
  } engine_state_t;

  logic          sof_in;
  logic          eol_in;
  logic [12:0]   line_now;
  logic [12:0]   height_now;
  logic          last_eol;
  logic [12:0]   line_count;
  logic          frame_done;
  logic          frame_done_next;
  logic          drained;
  logic [5:0]    sticky;
  logic [5:0]    events;
  logic [15:0]   frame_count;
  logic          table_blank;
  logic [4:0]    unit_select;
  logic          table_legal;
  logic          start;
  logic          go;
  logic          write_commit;
  logic          answer;
  logic          answer_ok;
  logic [63:0]   answer_data;
  logic [63:0]   table_rdata;
  logic [31:0]   status_word;
  engine_state_t state;
  engine_state_t state_next;

  // Track lines of the configured frame
  // The sof pixel already counts against the new height, which the shadow
  // takes only at the edge that moves it out of stage 0.
  always_comb begin
    sof_in = valid_pipe[0] & sof_s0;
    eol_in = valid_pipe[0] & eol_s0;
    line_now = sof_in ? 13'd0 : line_count;
    height_now = sof_in ? frame_height : shadow_height;
    last_eol = eol_in & (line_now == height_now - 13'd1);
    frame_done_next = last_eol | (frame_done & !sof_in);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_count <= 13'd0;
      frame_done <= 1'b1;
    end else begin
      if (valid_pipe[0]) begin
        line_count <= line_now + 13'(eol_s0);
      end
      frame_done <= frame_done_next;
    end
  end

  // Find vertical blanking
  // drained says that after this edge no valid pixel is left in stages 1 to
  // S_PQ_ADDR, the last PQ table read. Stage 0 is added without a register
  // so that blanking ends in the cycle in which a pixel is captured.
  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b1;
    end else begin
      drained <= frame_done_next & !(|valid_pipe);
    end
  end

  always_comb begin
    vblank = drained & !valid_pipe[0];
  end

  // Copy the settings at sof
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_adapt_en <= 1'b1;
      shadow_width <= 13'd3840;
      shadow_height <= 13'd2160;
      shadow_band_offset <= 16'd0;
      shadow_band_scale <= 12'h100;
    end else if (sof_in) begin
      shadow_adapt_en <= adapt_en;
      shadow_width <= frame_width;
      shadow_height <= frame_height;
      shadow_band_offset <= band_offset;
      shadow_band_scale <= band_scale;
    end
  end

  // Count frames
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 16'd0;
    end else if (sof_in) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // Collect sticky status
  // An event in the same cycle as a write-1-to-clear keeps its bit.
  always_comb begin
    events[0] = ev_map_cut;
    events[1] = sof_in & !frame_done;
    events[2] = valid_pipe[0] & !sof_s0 & frame_done;
    events[3] = ev_map_length;
    events[4] = table_blank;
    events[5] = ev_map_stale;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= 6'd0;
    end else if (start & core_write & (core_op == OP_STATUS)) begin
      sticky <= (sticky & ~core_clear) | events;
    end else begin
      sticky <= sticky | events;
    end
  end

  always_comb begin
    status_word = {18'd0, sticky, 7'd0, vblank};
  end

  // Decode the requested table
  always_comb begin
    unit_select = 5'd0;
    table_legal = 1'b0;
    case (core_table)
      TABLE_CURVE_EVEN, TABLE_CURVE_ODD: begin
        unit_select[UNIT_CURVE] = 1'b1;
        table_legal = 1'b1;
      end
      TABLE_PQ_R: begin
        unit_select[UNIT_PQ_R] = 1'b1;
        table_legal = core_index < 8'd32;
      end
      TABLE_PQ_G: begin
        unit_select[UNIT_PQ_G] = 1'b1;
        table_legal = core_index < 8'd32;
      end
      TABLE_PQ_B: begin
        unit_select[UNIT_PQ_B] = 1'b1;
        table_legal = core_index < 8'd32;
      end
      TABLE_MAP_EE, TABLE_MAP_EO, TABLE_MAP_OE, TABLE_MAP_OO: begin
        unit_select[UNIT_MAP] = 1'b1;
        table_legal = !core_write;
      end
      default: ;
    endcase
  end

  // Drive the table ports
  // The request drops in any cycle without blanking, AXI request or with
  // reset, so a unit never grants in such a cycle and the engine can give
  // up in that same cycle without racing a grant.
  always_comb begin
    go = vblank & core_req & !rst;
    tbl_req = (state == ENGINE_WAIT) & go ? unit_select : 5'd0;
    tbl_write = core_write;
    tbl_bank = unit_select[UNIT_MAP] ? core_table[1:0] : {1'b0, core_table == TABLE_CURVE_ODD};
    tbl_index = core_index;
    tbl_wdata = core_wdata;
  end

  always_comb begin
    table_rdata = 64'd0;
    for (int unit = 0; unit < 5; unit++) begin
      if (unit_select[unit]) begin
        table_rdata = tbl_rdata[unit];
      end
    end
  end

  // Step the engine
  always_comb begin
    start = core_req & !core_done & (state == ENGINE_IDLE);
    write_commit = core_write & (|tbl_fire);
    state_next = state;
    answer = 1'b0;
    answer_ok = 1'b0;
    answer_data = 64'd0;
    table_blank = 1'b0;
    case (state)
      ENGINE_IDLE: begin
        if (start) begin
          case (core_op)
            OP_STATUS: begin
              answer = 1'b1;
              answer_ok = 1'b1;
              answer_data = {32'd0, status_word};
            end
            OP_FRAME_COUNT: begin
              answer = 1'b1;
              answer_ok = 1'b1;
              answer_data = {48'd0, frame_count};
            end
            OP_TABLE: begin
              if (!table_legal) begin
                answer = 1'b1;
              end else if (!vblank) begin
                answer = 1'b1;
                table_blank = 1'b1;
              end else begin
                state_next = ENGINE_WAIT;
              end
            end
            default: answer = 1'b1;
          endcase
        end
      end
      ENGINE_WAIT: begin
        if (|tbl_fire) begin
          state_next = core_write ? ENGINE_IDLE : ENGINE_READ;
        end else if (!go) begin
          state_next = ENGINE_IDLE;
          answer = 1'b1;
          table_blank = core_req & !vblank;
        end
      end
      ENGINE_READ: begin
        state_next = ENGINE_IDLE;
        answer = 1'b1;
        answer_ok = 1'b1;
        answer_data = table_rdata;
      end
      default: state_next = ENGINE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ENGINE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Answer the AXI request
  // done and ok are kept out of the core reset and clear only when the
  // request falls. A table write and its OKAY are decided at the same edge,
  // so a core reset that follows can never turn a written word into SLVERR.
  always_ff @(posedge clk) begin
    if (!core_req) begin
      core_done <= 1'b0;
      core_ok <= 1'b0;
    end else if (!core_done) begin
      if (write_commit) begin
        core_done <= 1'b1;
        core_ok <= 1'b1;
      end else if (rst) begin
        core_done <= 1'b1;
        core_ok <= 1'b0;
      end else if (answer) begin
        core_done <= 1'b1;
        core_ok <= answer_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer & answer_ok) begin
      core_rdata <= answer_data;
    end
  end

endmodule
