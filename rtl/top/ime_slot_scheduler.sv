// Slot scheduler

module ime_slot_scheduler (
  input  logic            clk,
  input  logic            reset_n,

  // Pass records
  input  logic [2:0]      oldest_seq,
  input  logic [3:0]      record_live,
  input  logic [3:0][2:0] record_seq,
  input  logic [3:0][7:0] record_cx,
  input  logic [3:0][7:0] record_cy,
  input  logic [3:0]      record_reference,
  input  logic [3:0][7:0] record_lambda,
  input  logic [3:0]      record_flushed,
  input  logic [3:0]      record_error,
  input  logic [3:0]      record_loaded,
  input  logic [3:0]      record_slice_complete,
  input  logic [3:0]      record_windows_complete,

  // Engine state, seen at the top
  input  logic [7:0]      engine_idle,
  input  logic            engine_past16,
  input  logic            engine_last,
  input  logic            engine_coarse_done,

  // Predictor lookup
  output logic            lookup_reference,
  output logic [7:0]      lookup_cx,
  output logic [7:0]      lookup_cy,
  input  logic            lookup_hit,
  input  logic [9:0]      lookup_x,
  input  logic [9:0]      lookup_y,

  // Slot towards the engines
  output logic            slot_valid,
  output logic            slot_coarse,
  output logic [7:0]      slot_coarse_lambda,
  output logic [9:0]      slot_coarse_pred_x,
  output logic [9:0]      slot_coarse_pred_y,
  output logic            slot_fine,
  output logic            slot_fine_buffer,
  output logic [7:0]      slot_fine_lambda,
  output logic [9:0]      slot_fine_pred_x,
  output logic [9:0]      slot_fine_pred_y,

  // Pass events
  output logic            fine_start_valid,
  output logic [2:0]      fine_start_seq,
  output logic [2:0]      coarse_seq,
  output logic            past16_valid,
  output logic            coarse_last_valid,
  output logic            coarse_end_valid,

  // Engine clock enable
  output logic            engine_enable
);

  // Cycles from a slot start until the engines' idle flags have come back through the spine
  localparam logic [3:0] IDLE_ROUND_TRIP = 4'd10;

  logic [2:0] next_seq;
  logic [1:0] next_index;
  logic       fine_pending;
  logic [2:0] fine_seq;
  logic [1:0] fine_index;
  logic [3:0] holdoff;
  logic [3:0] linger;
  logic       engines_idle;
  logic       fine_clear;
  logic       next_ready;
  logic       start_fine_only;
  logic       start_coarse;
  logic [2:0] passes_unsent;
  logic [9:0] pred_x;
  logic [9:0] pred_y;
  logic [9:0] fine_pred_x;
  logic [9:0] fine_pred_y;

  assign next_index = next_seq[1:0];
  assign fine_index = fine_seq[1:0];
  assign engines_idle = &engine_idle && holdoff == 4'd0;

  // Look up the predictor of the next coarse search
  assign lookup_reference = record_reference[next_index];
  assign lookup_cx = record_cx[next_index];
  assign lookup_cy = record_cy[next_index];

  // Wait for the windows of the pending fine search, unless its pass has failed
  assign fine_clear = !fine_pending || record_windows_complete[fine_index] || record_error[fine_index];

  // Start a coarse search only when every pass before the previous one has sent its result
  assign passes_unsent = next_seq - oldest_seq;
  assign next_ready = record_live[next_index] && record_seq[next_index] == next_seq && record_loaded[next_index] && (record_slice_complete[next_index] || record_error[next_index]) && passes_unsent <= 3'd1;

  assign start_fine_only = engines_idle && fine_pending && record_flushed[fine_index] && fine_clear;
  assign start_coarse = engines_idle && next_ready && fine_clear && !(fine_pending && record_flushed[fine_index]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_seq <= 3'd0;
      fine_pending <= 1'b0;
      fine_seq <= 3'd0;
      holdoff <= 4'd0;
      slot_valid <= 1'b0;
      fine_start_valid <= 1'b0;
    end else begin
      slot_valid <= start_fine_only || start_coarse;
      fine_start_valid <= start_fine_only || (start_coarse && fine_pending);
      if (start_fine_only || start_coarse) begin
        holdoff <= IDLE_ROUND_TRIP;
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end
      if (start_fine_only) begin
        fine_pending <= 1'b0;
      end else if (start_coarse) begin
        fine_pending <= 1'b1;
        fine_seq <= next_seq;
        next_seq <= next_seq + 3'd1;
      end
    end
  end

  // Fill in the slot, and keep the predictor of the coarse search for its fine search
  assign pred_x = lookup_hit ? lookup_x : 10'd0;
  assign pred_y = lookup_hit ? lookup_y : 10'd0;

  always_ff @(posedge clk) begin
    if (start_fine_only || start_coarse) begin
      slot_coarse <= start_coarse;
      slot_coarse_lambda <= record_lambda[next_index];
      slot_coarse_pred_x <= pred_x;
      slot_coarse_pred_y <= pred_y;
      slot_fine <= fine_pending;
      slot_fine_buffer <= fine_seq[0];
      slot_fine_lambda <= record_lambda[fine_index];
      slot_fine_pred_x <= fine_pred_x;
      slot_fine_pred_y <= fine_pred_y;
      fine_start_seq <= fine_seq;
    end
    if (start_coarse) begin
      fine_pred_x <= pred_x;
      fine_pred_y <= pred_y;
    end
  end

  // Tag the engines' coarse progress with its pass
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coarse_seq <= 3'd0;
    end else if (start_coarse) begin
      coarse_seq <= next_seq;
    end
  end

  assign past16_valid = engine_past16;
  assign coarse_last_valid = engine_last;
  assign coarse_end_valid = engine_coarse_done;

  // Run the engine clocks while a pass is in flight, and a little longer to drain the spine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      linger <= 4'd0;
      engine_enable <= 1'b0;
    end else begin
      if (|record_live) begin
        linger <= 4'hf;
      end else if (linger != 4'd0) begin
        linger <= linger - 4'd1;
      end
      engine_enable <= |record_live || linger != 4'd0;
    end
  end

endmodule
