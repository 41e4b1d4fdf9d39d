// Command decoder and pass records

module ime_command_decoder (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             fabric_reset_n,

  // Command port
  input  logic             ctu_valid,
  output logic             ctu_ready,
  input  logic [127:0]     ctu_data,

  // CTU words towards the engines
  output logic             word_valid,
  output logic             word_buffer,
  output logic [7:0]       word_index,
  output logic [127:0]     word_data,
  input  logic             word_taken,

  // Engine progress
  input  logic             release_valid,
  input  logic             release_buffer,
  input  logic [1:0]       release_strip,

  // Pass events
  input  logic             fine_start_valid,
  input  logic [2:0]       fine_start_seq,
  input  logic             past16_valid,
  input  logic [2:0]       past16_seq,
  input  logic             coarse_end_valid,
  input  logic [2:0]       coarse_end_seq,
  input  logic             slice_done_valid,
  input  logic [2:0]       slice_done_seq,
  input  logic             window_done_valid,
  input  logic [2:0]       window_done_seq,
  input  logic             result_done,

  // Pass records
  output logic [2:0]       oldest_seq,
  output logic [3:0]       record_live,
  output logic [3:0][2:0]  record_seq,
  output logic [3:0][7:0]  record_cx,
  output logic [3:0][7:0]  record_cy,
  output logic [3:0]       record_reference,
  output logic [3:0][7:0]  record_lambda,
  output logic [3:0]       record_whole,
  output logic [3:0]       record_flushed,
  output logic [3:0]       record_error,
  output logic [3:0]       record_loaded,
  output logic [3:0]       record_past16,
  output logic [3:0]       record_coarse_ended,
  output logic [3:0]       record_fine_started,
  output logic [3:0]       record_slice_complete,
  output logic [3:0]       record_windows_complete
);

  logic           held;
  logic [127:0]   held_data;
  logic           held_clk;
  logic           accept;
  logic           pop;
  logic           in_pixels;
  logic [2:0]     alloc_seq;
  logic [1:0]     alloc_index;
  logic [1:0]     newest_index;
  logic           any_decoded;
  logic [3:0]     header_type;
  logic           pass_header;
  logic           config_header;
  logic           flush_header;
  logic           allocate;
  logic           record_free;
  logic [7:0]     lambda;
  logic           whole_next;
  logic [7:0]     last_cx;
  logic [7:0]     last_cy;
  logic           last_reference;
  logic [7:0]     new_cx;
  logic [7:0]     new_cy;
  logic           new_reference;
  logic           new_whole;
  logic [7:0]     strip_free;
  logic           ctu_pending;
  logic           strip_open;
  logic           word_open;
  logic           word_gate;
  logic           ready_reg;
  logic [3:0][2:0] slice_done_count;
  logic [3:0][3:0] window_done_count;

  // Take a word every other cycle at most, so that ready comes from a register
  // The port's ready is also gated by the reset, which is asserted with the pin, so that no word
  // moves at the edge at which this logic is cleared. The logic itself uses the register alone.
  assign ctu_ready = ready_reg && reset_n;
  assign accept = ctu_valid && ready_reg;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      held <= accept || (held && !pop);
      ready_reg <= !(accept || (held && !pop));
    end
  end

  ime_clock_gate u_held_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= ctu_data;
  end

  // Split headers by type
  assign header_type = held_data[127:124];
  assign config_header = header_type == ime_pkg::PACKET_CONFIG;
  assign pass_header = header_type == ime_pkg::PACKET_PASS;
  assign flush_header = header_type == ime_pkg::PACKET_FLUSH;

  assign alloc_index = alloc_seq[1:0];
  assign newest_index = alloc_index - 2'd1;
  assign record_free = !record_live[alloc_index];
  assign allocate = held && !in_pixels && pass_header && record_free;

  // Decide the slice refill of a new pass
  assign new_cx = held_data[7:0];
  assign new_cy = held_data[15:8];
  assign new_reference = held_data[16];
  assign new_whole = whole_next || new_reference != last_reference || new_cy != last_cy || {1'b0, new_cx} != {1'b0, last_cx} + 9'd1;

  // Load a strip only once the engines have released it and the decimated CTU is free
  assign strip_open = strip_free[{word_buffer, word_index[7:6]}] && (word_index != 8'd0 || !ctu_pending);
  assign word_open = word_index[5:0] != 6'd0 || strip_open;

  // Register the gate, so that word_valid reaches the dispatcher straight from registers
  // The gate is one cycle old, which is exact for every word: whatever closes it changes only
  // when a word is taken, and the held register is empty in the cycle after a take. An opening
  // (a release or the end of a coarse search) is seen one cycle late.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_gate <= 1'b0;
    end else begin
      word_gate <= word_open;
    end
  end

  assign word_valid = held && in_pixels && word_gate;
  assign word_buffer = alloc_seq[0] ^ 1'b1;
  assign word_data = held_data;

  assign pop = held && (in_pixels ? word_taken : (!pass_header || record_free));

  // Track the packet state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_pixels <= 1'b0;
      word_index <= 8'd0;
      lambda <= 8'd0;
      whole_next <= 1'b1;
      alloc_seq <= 3'd0;
      any_decoded <= 1'b0;
      last_cx <= 8'd0;
      last_cy <= 8'd0;
      last_reference <= 1'b0;
    end else begin
      if (allocate) begin
        in_pixels <= 1'b1;
        alloc_seq <= alloc_seq + 3'd1;
        any_decoded <= 1'b1;
        last_cx <= new_cx;
        last_cy <= new_cy;
        last_reference <= new_reference;
      end
      if (in_pixels && word_taken) begin
        word_index <= word_index + 8'd1;
        if (word_index == 8'd255) begin
          in_pixels <= 1'b0;
        end
      end
      if (held && !in_pixels && config_header) begin
        lambda <= held_data[7:0];
      end
      if (!fabric_reset_n || (held && !in_pixels && flush_header)) begin
        whole_next <= 1'b1;
      end else if (allocate) begin
        whole_next <= 1'b0;
      end
    end
  end

  // Track which strips may be written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strip_free <= '1;
      ctu_pending <= 1'b0;
    end else begin
      for (int strip = 0; strip < 8; strip++) begin
        if (release_valid && {release_buffer, release_strip} == 3'(strip)) begin
          strip_free[strip] <= 1'b1;
        end else if (word_valid && word_taken && word_index[5:0] == 6'd0 && {word_buffer, word_index[7:6]} == 3'(strip)) begin
          strip_free[strip] <= 1'b0;
        end
      end
      if (word_valid && word_taken && word_index == 8'd255) begin
        ctu_pending <= 1'b1;
      end else if (coarse_end_valid) begin
        ctu_pending <= 1'b0;
      end
    end
  end

  // Free records in pass order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oldest_seq <= 3'd0;
    end else if (result_done) begin
      oldest_seq <= oldest_seq + 3'd1;
    end
  end

  // Keep one record a pass
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_live <= '0;
      record_flushed <= '0;
      record_error <= '0;
      record_loaded <= '0;
      record_past16 <= '0;
      record_coarse_ended <= '0;
      record_fine_started <= '0;
      slice_done_count <= '0;
      window_done_count <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (allocate && alloc_index == 2'(index)) begin
          record_live[index] <= 1'b1;
          record_flushed[index] <= 1'b0;
          record_error[index] <= !fabric_reset_n;
          record_loaded[index] <= 1'b0;
          record_past16[index] <= 1'b0;
          record_coarse_ended[index] <= 1'b0;
          record_fine_started[index] <= 1'b0;
          slice_done_count[index] <= 3'd0;
          window_done_count[index] <= 4'd0;
        end else begin
          if (result_done && oldest_seq[1:0] == 2'(index)) begin
            record_live[index] <= 1'b0;
          end
          if (held && !in_pixels && flush_header && any_decoded && newest_index == 2'(index) && record_live[index] && !record_fine_started[index]) begin
            record_flushed[index] <= 1'b1;
          end
          if (!fabric_reset_n && !record_windows_complete[index]) begin
            record_error[index] <= 1'b1;
          end
          if (in_pixels && word_taken && word_index == 8'd255 && newest_index == 2'(index)) begin
            record_loaded[index] <= 1'b1;
          end
          if (past16_valid && past16_seq[1:0] == 2'(index)) begin
            record_past16[index] <= 1'b1;
          end
          if (coarse_end_valid && coarse_end_seq[1:0] == 2'(index)) begin
            record_coarse_ended[index] <= 1'b1;
          end
          if (fine_start_valid && fine_start_seq[1:0] == 2'(index)) begin
            record_fine_started[index] <= 1'b1;
          end
          if (slice_done_valid && slice_done_seq[1:0] == 2'(index)) begin
            slice_done_count[index] <= slice_done_count[index] + 3'd1;
          end
          if (window_done_valid && window_done_seq[1:0] == 2'(index)) begin
            window_done_count[index] <= window_done_count[index] + 4'd1;
          end
        end
      end
    end
  end

  // Capture what each pass carries through both searches
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (allocate && alloc_index == 2'(index)) begin
        record_seq[index] <= alloc_seq;
        record_cx[index] <= new_cx;
        record_cy[index] <= new_cy;
        record_reference[index] <= new_reference;
        record_lambda[index] <= held_data[17] ? held_data[31:24] : lambda;
        record_whole[index] <= new_whole;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      record_slice_complete[index] = slice_done_count[index] == 3'd4;
      record_windows_complete[index] = window_done_count[index] == 4'd8;
    end
  end

endmodule
