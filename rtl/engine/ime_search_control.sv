// Slot and search sequencer

module ime_search_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_valid,
  input  logic       slot_coarse,
  input  logic       slot_fine,
  input  logic       slot_fine_buf,
  input  logic       slot_fine_win,
  input  logic [3:0] slot_alignment,
  input  logic [7:0] slice_base,
  input  logic       coarse_done,
  input  logic       stream_done,
  output logic       slot_idle,
  output logic       slot_accept,
  output logic       coarse_start,
  output logic       coarse_active,
  output logic       fine_start,
  output logic       fine_active,
  output logic       fine_mode,
  output logic       stream_start,
  output logic       slice_read,
  output logic [7:0] slice_address,
  output logic [1:0] slice_part,
  output logic       block_realign,
  output logic       ctu_rotate,
  output logic       row_valid,
  output logic       first8,
  output logic       last8,
  output logic       first16,
  output logic       last16,
  output logic       window_read,
  output logic       window_pair,
  output logic [7:0] window_row_base,
  output logic [2:0] window_word,
  output logic [3:0] window_shift,
  output logic       ctu_read,
  output logic       ctu_buffer,
  output logic [7:0] ctu_address,
  output logic       coarse_past16,
  output logic       coarse_last,
  output logic       ctu_release,
  output logic       ctu_release_buf,
  output logic [1:0] ctu_release_strip
);

  localparam int F = ime_pkg::FINE_ROWS;
  localparam int STRIP_ROWS = 63 + F;
  localparam int PERIODS = 16 + ime_pkg::COARSE_OFFSETS;
  localparam int DRAIN = 32;

  typedef enum logic [2:0] {
    IDLE, COARSE, COARSE_WAIT, FINE, FINE_DRAIN, STREAM
  } state_t;

  state_t      state;
  logic        accept;
  logic        fine_pending;
  logic        fine_buffer;
  logic        fine_pair;
  logic [3:0]  alignment;
  logic [6:0]  period;
  logic [3:0]  cycle;
  logic [7:0]  column_base;
  logic [2:0]  offset;
  logic [1:0]  strip;
  logic [6:0]  row;
  logic [7:0]  row_base;
  logic [5:0]  ctu_row;
  logic [5:0]  drain;
  logic [4:0]  aligned;
  logic        fine_row;
  logic        last_row;
  logic [2:0][4:0] fine_tags;

  assign accept = state == IDLE && slot_valid;
  assign slot_accept = accept;
  assign coarse_start = accept && slot_coarse;
  assign fine_start = (accept && slot_fine && !slot_coarse) || (state == COARSE_WAIT && coarse_done && fine_pending);
  assign last_row = row == 7'(STRIP_ROWS - 1);

  // Run the coarse search, the fine search and the stream in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      stream_start <= 1'b0;
    end else begin
      stream_start <= 1'b0;
      case (state)
        IDLE: begin
          if (accept && slot_coarse)
            state <= COARSE;
          else if (accept && slot_fine)
            state <= FINE;
        end
        COARSE: begin
          if (period == 7'(PERIODS - 1) && cycle == 4'd15)
            state <= COARSE_WAIT;
        end
        COARSE_WAIT: begin
          if (coarse_done)
            state <= fine_pending ? FINE : IDLE;
        end
        FINE: begin
          if (offset == 3'd6 && strip == 2'd3 && last_row)
            state <= FINE_DRAIN;
        end
        FINE_DRAIN: begin
          if (drain == 6'(DRAIN - 1)) begin
            state <= STREAM;
            stream_start <= 1'b1;
          end
        end
        default: begin
          if (stream_done)
            state <= IDLE;
        end
      endcase
    end
  end

  // Keep the slot's fine search settings
  always_ff @(posedge clk) begin
    if (accept) begin
      fine_pending <= slot_fine;
      fine_buffer <= slot_fine_buf;
      fine_pair <= slot_fine_win;
      alignment <= slot_alignment;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_idle <= 1'b1;
    else
      slot_idle <= (state == IDLE && !slot_valid) || (state == STREAM && stream_done)
                 || (state == COARSE_WAIT && coarse_done && !fine_pending);
  end

  assign coarse_active = state == COARSE || state == COARSE_WAIT;
  assign fine_active = state == FINE || state == FINE_DRAIN;
  assign fine_mode = fine_active;

  // Step the coarse search: 16 periods load the first columns, 65 score the offsets
  always_ff @(posedge clk) begin
    if (coarse_start) begin
      period <= '0;
      cycle <= '0;
      column_base <= slice_base;
    end else if (state == COARSE) begin
      cycle <= cycle + 4'd1;
      if (cycle == 4'd15) begin
        period <= period + 7'd1;
        column_base <= (column_base == 8'd237) ? 8'd0 : column_base + 8'd3;
      end
    end
  end

  // Read one slice column in cycles 0, 4 and 8 of every period
  assign slice_read = state == COARSE && period < 7'(ime_pkg::SLICE_COLUMNS) && cycle[1:0] == 2'd0 && cycle < 4'd12;
  assign slice_part = cycle[3:2];
  assign slice_address = column_base + 8'(cycle[3:2]);
  assign block_realign = state == COARSE && cycle == 4'd15;
  assign ctu_rotate = state == COARSE;

  // Step the fine search: offset, then strip, then window row
  always_ff @(posedge clk) begin
    if (fine_start) begin
      offset <= '0;
      strip <= '0;
      row <= '0;
      row_base <= '0;
      ctu_row <= '0;
    end else if (state == FINE) begin
      row <= last_row ? 7'd0 : row + 7'd1;
      row_base <= last_row ? 8'd0 : row_base + 8'd3;
      if (fine_row)
        ctu_row <= ctu_row + 6'd1;
      if (last_row) begin
        strip <= strip + 2'd1;
        if (strip == 2'd3)
          offset <= offset + 3'd1;
      end
    end
  end

  assign aligned = 5'(alignment) + 5'(offset);
  assign fine_row = row >= 7'(F - 1);
  assign window_read = state == FINE;
  assign window_pair = fine_pair;
  assign window_row_base = row_base;
  assign window_word = 3'(strip) + 3'(aligned[4]);
  assign window_shift = aligned[3:0];
  assign ctu_read = state == FINE && fine_row;
  assign ctu_buffer = fine_buffer;
  assign ctu_address = {strip, ctu_row};

  // Delay the fine row tags by the three cycles of the memory reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_tags <= '0;
    end else begin
      fine_tags[0] <= {state == FINE && fine_row, ctu_row[2:0] == 3'd0, ctu_row[2:0] == 3'd7,
                       ctu_row[3:0] == 4'd0, ctu_row[3:0] == 4'd15};
      fine_tags[1] <= fine_tags[0];
      fine_tags[2] <= fine_tags[1];
    end
  end

  always_comb begin
    if (state == COARSE) begin
      row_valid = period >= 7'd16;
      first8 = cycle[2:0] == 3'd0;
      last8 = cycle[2:0] == 3'd7;
      first16 = cycle == 4'd0;
      last16 = cycle == 4'd15;
    end else begin
      {row_valid, first8, last8, first16, last16} = fine_tags[2];
    end
  end

  // Pulse the events at the boundary
  // The CTU buffer is released only after the last read of the search, strip by strip, because
  // its single port cannot take a write while the fine search still reads another strip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
      coarse_past16 <= 1'b0;
      coarse_last <= 1'b0;
      ctu_release <= 1'b0;
      ctu_release_buf <= 1'b0;
      ctu_release_strip <= 2'd0;
    end else begin
      drain <= (state == FINE_DRAIN) ? drain + 6'd1 : 6'd0;
      coarse_past16 <= state == COARSE && period == 7'd16 && cycle == 4'd0;
      coarse_last <= state == COARSE && period == 7'(PERIODS - 1) && cycle == 4'd0;
      ctu_release <= state == FINE_DRAIN && drain < 6'd4;
      ctu_release_buf <= fine_buffer;
      ctu_release_strip <= drain[1:0];
    end
  end

endmodule
