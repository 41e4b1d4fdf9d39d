// Search engine

module ime_engine (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [2:0]                          engine_id,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [ime_pkg::ENGINE_CHAINS-1:0]   scan_in,
  output logic [ime_pkg::ENGINE_CHAINS-1:0]   scan_out,
  input  logic                                cmd_valid,
  input  logic                                cmd_buf,
  input  logic [7:0]                          cmd_index,
  input  logic [127:0]                        cmd_data,
  input  logic                                slot_valid,
  input  logic                                slot_coarse,
  input  logic [7:0]                          slot_coarse_lambda,
  input  logic [9:0]                          slot_coarse_pred_x,
  input  logic [9:0]                          slot_coarse_pred_y,
  input  logic                                slot_fine,
  input  logic                                slot_fine_buf,
  input  logic                                slot_fine_win,
  input  logic [9:0]                          slot_fine_mv_x,
  input  logic [9:0]                          slot_fine_mv_y,
  input  logic [7:0]                          slot_fine_lambda,
  input  logic [9:0]                          slot_fine_pred_x,
  input  logic [9:0]                          slot_fine_pred_y,
  input  logic                                refw_valid,
  input  logic                                refw_kind,
  input  logic                                refw_restart,
  input  logic                                refw_win,
  input  logic [255:0]                        refw_data,
  output logic                                slot_idle,
  output logic                                coarse_past16,
  output logic                                coarse_last,
  output logic                                coarse_valid,
  output logic [17:0]                         coarse_cost0,
  output logic [6:0]                          coarse_dx0,
  output logic [6:0]                          coarse_dy0,
  output logic [17:0]                         coarse_cost1,
  output logic [6:0]                          coarse_dx1,
  output logic [6:0]                          coarse_dy1,
  output logic                                ctu_release,
  output logic                                ctu_release_buf,
  output logic [1:0]                          ctu_release_strip,
  output logic                                best_valid,
  input  logic                                best_ready,
  output logic [6:0]                          best_shape,
  output logic [23:0]                         best_cost,
  output logic [9:0]                          best_mv_x,
  output logic [9:0]                          best_mv_y
);

  localparam int C = ime_pkg::CAND_ROWS;
  localparam int N = ime_pkg::SLICE_ROWS;
  localparam int F = ime_pkg::FINE_ROWS;

  logic                   reset_n;
  logic                   word_valid;
  logic                   word_buffer;
  logic [7:0]             word_index;
  logic [127:0]           word_data;
  logic                   reference_valid;
  logic                   reference_kind;
  logic                   reference_restart;
  logic                   reference_pair;
  logic [255:0]           reference_data;

  logic [7:0]             coarse_lambda;
  logic [9:0]             coarse_pred_x;
  logic [9:0]             coarse_pred_y;
  logic [9:0]             fine_mv_x;
  logic [9:0]             fine_mv_y;
  logic [7:0]             fine_lambda;
  logic [9:0]             fine_pred_x;
  logic [9:0]             fine_pred_y;
  logic                   slot_start;
  logic                   slot_run_coarse;
  logic                   slot_run_fine;
  logic                   slot_fine_buffer;
  logic                   slot_fine_pair;
  logic                   best_take;
  logic                   slot_accept;

  logic                   coarse_start;
  logic                   coarse_active;
  logic                   coarse_done;
  logic                   fine_start;
  logic                   fine_active;
  logic                   fine_mode;
  logic                   stream_start;
  logic                   stream_done;
  logic                   slice_read;
  logic [7:0]             slice_address;
  logic [1:0]             slice_part;
  logic [7:0]             slice_base;
  logic                   block_realign;
  logic                   ctu_rotate;
  logic                   row_valid;
  logic                   first8;
  logic                   last8;
  logic                   first16;
  logic                   last16;
  logic                   window_read;
  logic                   window_pair;
  logic [7:0]             window_row_base;
  logic [2:0]             window_word;
  logic [3:0]             window_shift;
  logic                   ctu_read;
  logic                   ctu_buffer;
  logic [7:0]             ctu_address;

  logic [N-1:0][7:0]      slice_column;
  logic [127:0]           window_row;
  logic [127:0]           ctu_row;
  logic [127:0]           decimated_row;
  logic [C-1:0][127:0]    candidate_rows;
  logic [C-1:0][1:0][13:0] sum8;
  logic [C-1:0][15:0]     sum16;
  logic                   done8;
  logic                   done16;
  logic                   emit_valid;
  logic [6:0]             emit_shape;
  logic [2:0]             emit_offset;
  logic [F-1:0][19:0]     emit_sad;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register the reset before it fans out
  // The top registers it beside the engine as well, so the engine leaves reset two cycles after
  // the top's logic, and the top keeps the engine clock running until it has.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the CTU and reference words
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      word_valid <= cmd_valid;
      reference_valid <= refw_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_buffer <= cmd_buf;
    word_index <= cmd_index;
    word_data <= cmd_data;
    reference_kind <= refw_kind;
    reference_restart <= refw_restart;
    reference_pair <= refw_win;
    reference_data <= refw_data;
  end

  // Register the slot and keep its settings
  // Every input is registered here, the slot as well as the words, so a word given in the
  // cycle before slot_valid still reaches the engine's logic a cycle ahead of the slot. The
  // settings are loaded on slot_valid itself, since the top gives it only while slot_idle is high.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      slot_run_coarse <= slot_coarse;
      slot_run_fine <= slot_fine;
      slot_fine_buffer <= slot_fine_buf;
      slot_fine_pair <= slot_fine_win;
      coarse_lambda <= slot_coarse_lambda;
      coarse_pred_x <= slot_coarse_pred_x;
      coarse_pred_y <= slot_coarse_pred_y;
      fine_mv_x <= slot_fine_mv_x;
      fine_mv_y <= slot_fine_mv_y;
      fine_lambda <= slot_fine_lambda;
      fine_pred_x <= slot_fine_pred_x;
      fine_pred_y <= slot_fine_pred_y;
    end
  end

  ime_search_control u_control (
    .clk               (clk),
    .rst_n             (reset_n),
    .slot_valid        (slot_start),
    .slot_coarse       (slot_run_coarse),
    .slot_fine         (slot_run_fine),
    .slot_fine_buf     (slot_fine_buffer),
    .slot_fine_win     (slot_fine_pair),
    .slot_alignment    (fine_mv_x[3:0] - 4'd3),
    .slice_base        (slice_base),
    .coarse_done       (coarse_done),
    .stream_done       (stream_done),
    .slot_idle         (slot_idle),
    .slot_accept       (slot_accept),
    .coarse_start      (coarse_start),
    .coarse_active     (coarse_active),
    .fine_start        (fine_start),
    .fine_active       (fine_active),
    .fine_mode         (fine_mode),
    .stream_start      (stream_start),
    .slice_read        (slice_read),
    .slice_address     (slice_address),
    .slice_part        (slice_part),
    .block_realign     (block_realign),
    .ctu_rotate        (ctu_rotate),
    .row_valid         (row_valid),
    .first8            (first8),
    .last8             (last8),
    .first16           (first16),
    .last16            (last16),
    .window_read       (window_read),
    .window_pair       (window_pair),
    .window_row_base   (window_row_base),
    .window_word       (window_word),
    .window_shift      (window_shift),
    .ctu_read          (ctu_read),
    .ctu_buffer        (ctu_buffer),
    .ctu_address       (ctu_address),
    .coarse_past16     (coarse_past16),
    .coarse_last       (coarse_last),
    .ctu_release       (ctu_release),
    .ctu_release_buf   (ctu_release_buf),
    .ctu_release_strip (ctu_release_strip)
  );

  // Memories and reference block
  ime_ctu_buffers u_ctu_buffers (
    .clk          (clk),
    .rst_n        (reset_n),
    .word_valid   (word_valid),
    .word_buffer  (word_buffer),
    .word_index   (word_index),
    .word_data    (word_data),
    .read_enable  (ctu_read),
    .read_buffer  (ctu_buffer),
    .read_address (ctu_address),
    .row          (ctu_row)
  );

  ime_ctu_decimator u_decimator (
    .clk        (clk),
    .rst_n      (reset_n),
    .word_valid (word_valid),
    .word_index (word_index),
    .word_data  (word_data),
    .rotate     (ctu_rotate),
    .head_row   (decimated_row)
  );

  ime_slice_ring u_slice (
    .clk          (clk),
    .rst_n        (reset_n),
    .engine_odd   (engine_id[0]),
    .word_valid   (reference_valid && !reference_kind),
    .word_restart (reference_restart),
    .word_data    (reference_data),
    .read_request (slice_read),
    .read_address (slice_address),
    .read_part    (slice_part),
    .write_base   (slice_base),
    .column       (slice_column)
  );

  ime_window_banks u_windows (
    .clk           (clk),
    .rst_n         (reset_n),
    .word_valid    (reference_valid && reference_kind),
    .word_restart  (reference_restart),
    .word_pair     (reference_pair),
    .word_data     (reference_data),
    .read_enable   (window_read),
    .read_pair     (window_pair),
    .read_row_base (window_row_base),
    .read_word     (window_word),
    .read_shift    (window_shift),
    .row           (window_row)
  );

  ime_reference_block u_block (
    .clk            (clk),
    .fine           (fine_mode),
    .realign        (block_realign),
    .column         (slice_column),
    .window_row     (window_row),
    .candidate_rows (candidate_rows)
  );

  // SAD array and cost paths
  ime_sad_array u_array (
    .clk            (clk),
    .rst_n          (reset_n),
    .ctu_row        (fine_mode ? ctu_row : decimated_row),
    .reference_rows (candidate_rows),
    .row_valid      (row_valid),
    .first8         (first8),
    .last8          (last8),
    .first16        (first16),
    .last16         (last16),
    .sum8           (sum8),
    .sum16          (sum16),
    .done8          (done8),
    .done16         (done16)
  );

  ime_coarse_select u_coarse (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (coarse_start),
    .active     (coarse_active),
    .engine_id  (engine_id),
    .lambda     (coarse_lambda),
    .pred_x     (coarse_pred_x),
    .pred_y     (coarse_pred_y),
    .sums       (sum16),
    .sums_valid (done16),
    .done       (coarse_done),
    .cost0      (coarse_cost0),
    .dx0        (coarse_dx0),
    .dy0        (coarse_dy0),
    .cost1      (coarse_cost1),
    .dx1        (coarse_dx1),
    .dy1        (coarse_dy1)
  );

  assign coarse_valid = coarse_done;

  ime_shape_adder u_shapes (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (fine_start),
    .active      (fine_active),
    .sum8        (sum8),
    .sum16       (sum16),
    .sums_valid  (done8),
    .emit_valid  (emit_valid),
    .emit_shape  (emit_shape),
    .emit_offset (emit_offset),
    .emit_sad    (emit_sad)
  );

  // Register the take token, so a best leaves in the cycle after best_ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      best_take <= 1'b0;
    end else begin
      best_take <= best_ready;
    end
  end

  ime_best_store u_best (
    .clk          (clk),
    .rst_n        (reset_n),
    .start        (slot_accept && slot_run_fine),
    .lambda       (fine_lambda),
    .mv_x         (fine_mv_x),
    .mv_y         (fine_mv_y),
    .pred_x       (fine_pred_x),
    .pred_y       (fine_pred_y),
    .emit_valid   (emit_valid),
    .emit_shape   (emit_shape),
    .emit_offset  (emit_offset),
    .emit_sad     (emit_sad),
    .stream_start (stream_start),
    .stream_done  (stream_done),
    .best_valid   (best_valid),
    .best_ready   (best_take),
    .best_shape   (best_shape),
    .best_cost    (best_cost),
    .best_mv_x    (best_mv_x),
    .best_mv_y    (best_mv_y)
  );

endmodule
