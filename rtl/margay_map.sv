// Adaptation map
module margay_map (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        gclk,
  input  logic        v_s0,
  input  logic        sof_s0,
  input  logic        sof_s2,
  input  logic        eol_s2,
  input  logic        eol_s0,
  input  logic [12:0] width,
  input  logic [12:0] height,
  input  logic        vblank,
  input  logic [12:0] reg_width,
  input  logic [12:0] reg_height,
  input  logic        map_valid,
  input  logic        map_last,
  input  logic [63:0] map_data,
  output logic        map_ready,
  output logic        ev_map_cut,
  output logic        ev_map_length,
  output logic        ev_map_stale,
  output logic [15:0] la_s9,
  input  logic        tbl_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        tbl_write,
  input  logic [63:0] tbl_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  tbl_bank,
  input  logic [7:0]  tbl_index,
  output logic        tbl_fire,
  output logic [63:0] tbl_rdata
);

  logic        read_s2;
  logic [7:0]  pixel_addr [4];
  logic        half_even_s2;
  logic        half_odd_s2;
  logic [7:0]  col_weight_s2;
  logic [7:0]  row_weight_s2;
  logic        beat_pending;
  logic        beat_load;
  logic        beat_row;
  logic        beat_write;
  logic [7:0]  beat_addr;
  logic [31:0] beat_even;
  logic [31:0] beat_odd;
  logic        table_grant;
  logic [1:0]  table_bank_q;
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [31:0] wdata_even;
  logic [31:0] wdata_odd;
  logic [31:0] bank_rdata [4];
  logic [3:0]  word_held;
  logic [3:0]  word_reuse;
  logic        map_fresh;

  margay_map_position u_position (
    .clk(clk),
    .rst(rst),
    .gclk(gclk),
    .v_s0(v_s0),
    .sof_s0(sof_s0),
    .eol_s0(eol_s0),
    .width(width),
    .height(height),
    .read_s2(read_s2),
    .addr_ee_s2(pixel_addr[0]),
    .addr_eo_s2(pixel_addr[1]),
    .addr_oe_s2(pixel_addr[2]),
    .addr_oo_s2(pixel_addr[3]),
    .half_even_s2(half_even_s2),
    .half_odd_s2(half_odd_s2),
    .col_weight_s2(col_weight_s2),
    .row_weight_s2(row_weight_s2)
  );

  margay_map_writer u_writer (
    .clk(clk),
    .rst(rst),
    .vblank(vblank),
    .v_s0(v_s0),
    .sof_s0(sof_s0),
    .read_s2(read_s2),
    .reg_width(reg_width),
    .reg_height(reg_height),
    .map_valid(map_valid),
    .map_last(map_last),
    .map_data(map_data),
    .map_ready(map_ready),
    .beat_pending(beat_pending),
    .beat_load(beat_load),
    .beat_row(beat_row),
    .beat_write(beat_write),
    .beat_addr(beat_addr),
    .beat_even(beat_even),
    .beat_odd(beat_odd),
    .ev_map_cut(ev_map_cut),
    .ev_map_length(ev_map_length)
  );

  // Grant the table port when no pixel or beat needs the banks
  assign table_grant = tbl_req && !tbl_fire && !read_s2 && !beat_pending;

  // Reuse the word that a bank still holds on its output
  // word_held says that the bank's output holds the word at bank_addr from
  // a pixel read of the line in progress. A beat, a table access, the end
  // of a line and reset clear it, so a pixel reads a bank again only for a
  // new word, and the first pixel of each line reads every bank.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word_reuse[b] = word_held[b] && (pixel_addr[b] == bank_addr[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_held <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (read_s2) begin
          word_held[b] <= !eol_s2;
        end else if (beat_load && beat_write && (beat_row == 1'(b >> 1))) begin
          word_held[b] <= 1'b0;
        end else if (table_grant && (tbl_bank == 2'(b))) begin
          word_held[b] <= 1'b0;
        end
      end
    end
  end

  // Load the bank input registers by priority
  // Bank b has row parity b[1] and column parity b[0], as tbl_bank numbers them.
  // A bank's address changes only with an access to it, so that bank_addr
  // names the word on its output.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 4'd0;
      bank_we <= 4'd0;
      tbl_fire <= 1'b0;
    end else begin
      tbl_fire <= table_grant;
      for (int b = 0; b < 4; b++) begin
        if (read_s2) begin
          bank_ce[b] <= !word_reuse[b];
          bank_we[b] <= 1'b0;
        end else if (beat_load) begin
          bank_ce[b] <= beat_write && (beat_row == 1'(b >> 1));
          bank_we[b] <= beat_write && (beat_row == 1'(b >> 1));
        end else if (table_grant) begin
          bank_ce[b] <= tbl_bank == 2'(b);
          bank_we[b] <= 1'b0;
        end else begin
          bank_ce[b] <= 1'b0;
          bank_we[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_s2) begin
        bank_addr[b] <= pixel_addr[b];
      end else if (beat_load && beat_write && (beat_row == 1'(b >> 1))) begin
        bank_addr[b] <= beat_addr;
      end else if (table_grant && (tbl_bank == 2'(b))) begin
        bank_addr[b] <= tbl_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      wdata_even <= beat_even;
      wdata_odd <= beat_odd;
    end
  end

  // Map banks
  margay_sram_256x32 u_map_ee (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(wdata_even),
    .rdata(bank_rdata[0])
  );

  margay_sram_256x32 u_map_eo (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(wdata_odd),
    .rdata(bank_rdata[1])
  );

  margay_sram_256x32 u_map_oe (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata(wdata_even),
    .rdata(bank_rdata[2])
  );

  margay_sram_256x32 u_map_oo (
    .clk(clk),
    .scan_en(scan_en),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wdata(wdata_odd),
    .rdata(bank_rdata[3])
  );

  // Report a frame that reads a map without a new beat
  // map_fresh says that a beat was written into the banks since the last
  // map read of a sof pixel or since the core reset. A beat is written only
  // in a cycle without a pixel read, and a beat past the map's end is not
  // written, so each written beat counts for the first sof read after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      map_fresh <= 1'b0;
    end else if (beat_load && beat_write) begin
      map_fresh <= 1'b1;
    end else if (read_s2 && sof_s2) begin
      map_fresh <= 1'b0;
    end
  end

  assign ev_map_stale = read_s2 && sof_s2 && !map_fresh;

  // Return the table word of the last grant
  always_ff @(posedge clk) begin
    if (table_grant) begin
      table_bank_q <= tbl_bank;
    end
  end

  assign tbl_rdata = {32'd0, bank_rdata[table_bank_q]};

  margay_map_interp u_interp (
    .gclk(gclk),
    .rdata_ee(bank_rdata[0]),
    .rdata_eo(bank_rdata[1]),
    .rdata_oe(bank_rdata[2]),
    .rdata_oo(bank_rdata[3]),
    .half_even_s2(half_even_s2),
    .half_odd_s2(half_odd_s2),
    .col_weight_s2(col_weight_s2),
    .row_weight_s2(row_weight_s2),
    .la_s9(la_s9)
  );

endmodule
