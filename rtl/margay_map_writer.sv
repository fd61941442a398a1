// Map stream writer
module margay_map_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        vblank,
  input  logic        v_s0,
  input  logic        sof_s0,
  input  logic        read_s2,
  input  logic [12:0] reg_width,
  input  logic [12:0] reg_height,
  input  logic        map_valid,
  input  logic        map_last,
  input  logic [63:0] map_data,
  output logic        map_ready,
  output logic        beat_pending,
  output logic        beat_load,
  output logic        beat_row,
  output logic        beat_write,
  output logic [7:0]  beat_addr,
  output logic [31:0] beat_even,
  output logic [31:0] beat_odd,
  output logic        ev_map_cut,
  output logic        ev_map_length
);

  logic [63:0] entry_data [2];
  logic        entry_last [2];
  logic [1:0]  fill;
  logic        head;
  logic        tail;
  logic        push;
  logic        pop;
  logic        beat_last;
  logic [63:0] beat_data;
  logic [5:0]  reg_width_tiles;
  logic [5:0]  reg_height_tiles;
  logic [4:0]  reg_row_beats;
  logic [6:0]  reg_rows;
  logic        map_open;
  logic [4:0]  map_row_beats;
  logic [6:0]  map_rows;
  logic [4:0]  row_beats_now;
  logic [6:0]  rows_now;
  logic [4:0]  beat_index;
  logic [6:0]  row_index;
  logic [7:0]  word;
  logic [7:0]  row_base;
  logic        past_end;
  logic        row_end;
  logic        map_end;
  logic        in_transfer;
  logic        port_open;

  // Capture beats at the pins in a two-entry buffer
  // The free entry follows the pins every cycle and is kept when a transfer
  // happens, so only the pointers depend on map_valid.
  assign push = map_valid & map_ready;
  assign pop = (fill != 2'd0) & !read_s2;

  always_ff @(posedge clk) begin
    if (fill != 2'd2) begin
      entry_data[tail] <= map_data;
      entry_last[tail] <= map_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 2'd0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      fill <= fill + 2'(push) - 2'(pop);
      if (push) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= !head;
      end
    end
  end

  assign beat_last = entry_last[head];
  assign beat_data = entry_data[head];
  assign beat_pending = fill != 2'd0;
  assign beat_load = pop;

  // Derive the geometry of the next map from the register file
  always_comb begin
    reg_width_tiles = 6'((reg_width - 13'd1) >> 7);
    reg_height_tiles = 6'((reg_height - 13'd1) >> 7);
  end

  always_ff @(posedge clk) begin
    reg_row_beats <= 5'((7'(reg_width_tiles) + 7'd5) >> 2);
    reg_rows <= 7'(reg_height_tiles) + 7'd2;
  end

  // Locate the head beat in its map
  always_comb begin
    row_beats_now = map_open ? map_row_beats : reg_row_beats;
    rows_now = map_open ? map_rows : reg_rows;
    row_end = beat_index == row_beats_now - 5'd1;
    map_end = row_end && (row_index == rows_now - 7'd1);
  end

  // Step beat, row and word counters
  // A row of odd index is followed by an even row one base further on, and
  // an even row by the odd row at the same base.
  always_ff @(posedge clk) begin
    if (rst) begin
      map_open <= 1'b0;
      beat_index <= 5'd0;
      row_index <= 7'd0;
      word <= 8'd0;
      row_base <= 8'd0;
      past_end <= 1'b0;
    end else if (pop) begin
      if (beat_last) begin
        map_open <= 1'b0;
        beat_index <= 5'd0;
        row_index <= 7'd0;
        word <= 8'd0;
        row_base <= 8'd0;
        past_end <= 1'b0;
      end else begin
        map_open <= 1'b1;
        if (!past_end) begin
          if (row_end) begin
            beat_index <= 5'd0;
            row_index <= row_index + 7'd1;
            past_end <= map_end;
            if (row_index[0]) begin
              word <= word + 8'd1;
              row_base <= word + 8'd1;
            end else begin
              word <= row_base;
            end
          end else begin
            beat_index <= beat_index + 5'd1;
            word <= word + 8'd1;
          end
        end
      end
    end
  end

  // Copy the geometry at the first beat
  always_ff @(posedge clk) begin
    if (pop && !map_open) begin
      map_row_beats <= reg_row_beats;
      map_rows <= reg_rows;
    end
  end

  // Report cut and mislength maps
  // A map is in transfer when the newest beat taken, buffered or written,
  // was not its last.
  assign in_transfer = (fill != 2'd0) ? !entry_last[!tail] : map_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_map_cut <= 1'b0;
      ev_map_length <= 1'b0;
    end else begin
      ev_map_cut <= v_s0 && sof_s0 && in_transfer;
      ev_map_length <= pop && (past_end || (beat_last && !map_end));
    end
  end

  // Open the port in vertical blanking while the buffer has room
  // v_s0 closes it one edge after a pixel is captured, before the control's
  // blanking level can fall. Room is judged as if the open port took a beat
  // at this edge, so map_valid stays out of this path.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_open <= 1'b0;
    end else begin
      port_open <= vblank && !v_s0 && ((fill + 2'(port_open) - 2'(pop)) <= 2'd1);
    end
  end

  // Close the port while the synchronized reset is high
  // The register clears only at the first edge in reset, one cycle after
  // rst rises, so the gate keeps that edge from taking a beat.
  assign map_ready = port_open & !rst;

  // Address the head beat and split it into even and odd columns
  always_comb begin
    beat_row = row_index[0];
    beat_write = !past_end;
    beat_addr = word;
    beat_even = {beat_data[47:32], beat_data[15:0]};
    beat_odd = {beat_data[63:48], beat_data[31:16]};
  end

endmodule
