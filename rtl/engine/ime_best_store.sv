// Fine search cost, best per shape and stream

module ime_best_store (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                start,
  input  logic [7:0]                          lambda,
  input  logic signed [9:0]                   mv_x,
  input  logic signed [9:0]                   mv_y,
  input  logic signed [9:0]                   pred_x,
  input  logic signed [9:0]                   pred_y,
  input  logic                                emit_valid,
  input  logic [6:0]                          emit_shape,
  input  logic [2:0]                          emit_offset,
  input  logic [ime_pkg::FINE_ROWS-1:0][19:0] emit_sad,
  input  logic                                stream_start,
  output logic                                stream_done,
  output logic                                best_valid,
  input  logic                                best_ready,
  output logic [6:0]                          best_shape,
  output logic [23:0]                         best_cost,
  output logic [9:0]                          best_mv_x,
  output logic [9:0]                          best_mv_y
);

  localparam int F = ime_pkg::FINE_ROWS;
  localparam int T = ime_pkg::FINE_TOP;
  localparam int RATES = 7 + F;

  typedef struct packed {
    logic [23:0] cost;
    logic [2:0]  row;
  } candidate_t;

  logic                 rate_active;
  logic [3:0]           rate_index;
  logic signed [11:0]   component;
  logic [12:0]          rate;
  logic [1:0]           rate_valid;
  logic [1:0][3:0]      rate_tag;
  logic [6:0][12:0]     column_rate;
  logic [F-1:0][12:0]   row_rate;

  logic                 cost_valid;
  logic [6:0]           cost_shape;
  logic [2:0]           cost_offset;
  candidate_t [7:0]     cost_row;
  candidate_t [3:0]     pair_best;
  logic                 pair_valid;
  logic [6:0]           pair_shape;
  logic [2:0]           pair_offset;
  candidate_t [1:0]     quad_best;
  candidate_t           final_best;
  logic                 update_valid;
  logic [6:0]           update_shape;
  logic [2:0]           update_offset;
  candidate_t           update_best;
  logic                 check_valid;
  logic [6:0]           check_shape;
  logic [2:0]           check_offset;
  candidate_t           check_best;
  logic                 written_valid;
  logic [6:0]           written_shape;
  logic [29:0]          written_data;
  logic [29:0]          stored;
  logic                 replace;
  logic [29:0]          write_data;

  logic                 stream_active;
  logic [6:0]           stream_index;
  logic                 stream_read;
  logic                 stream_return;
  logic [6:0]           return_shape;
  logic [1:0]           held;
  logic                 pop;
  logic                 push;
  logic [6:0]           spare_shape;
  logic [23:0]          spare_cost;
  logic [9:0]           spare_mv_x;
  logic [9:0]           spare_mv_y;
  logic [9:0]           return_mv_x;
  logic [9:0]           return_mv_y;
  logic                 read_enable;
  logic [6:0]           read_address;
  logic [63:0]          read_data;

  // Rate of each column offset and each candidate row, once a search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_active <= 1'b0;
      rate_index <= '0;
    end else if (start) begin
      rate_active <= 1'b1;
      rate_index <= '0;
    end else if (rate_active) begin
      rate_active <= rate_index != 4'(RATES - 1);
      rate_index <= rate_index + 4'd1;
    end
  end

  assign component = (rate_index < 4'd7)
                   ? 12'(mv_x) + 12'(rate_index) - 12'sd3 - 12'(pred_x)
                   : 12'(mv_y) + 12'(rate_index) - 12'(7 + T) - 12'(pred_y);

  ime_rate u_rate (
    .clk       (clk),
    .lambda    (lambda),
    .component (component),
    .cost      (rate)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      rate_valid <= 2'b00;
    else
      rate_valid <= {rate_valid[0], rate_active};
  end

  always_ff @(posedge clk) begin
    rate_tag <= {rate_tag[0], rate_index};
    if (rate_valid[1]) begin
      if (rate_tag[1] < 4'd7)
        column_rate[rate_tag[1][2:0]] <= rate;
      else
        row_rate[rate_tag[1] - 4'd7] <= rate;
    end
  end

  // Add the rate to each candidate row's SAD
  always_ff @(posedge clk) begin
    if (!rst_n)
      cost_valid <= 1'b0;
    else
      cost_valid <= emit_valid;
  end

  always_ff @(posedge clk) begin
    cost_shape <= emit_shape;
    cost_offset <= emit_offset;
    for (int v = 0; v < 8; v++) begin
      cost_row[v].row <= 3'(v);
      if (v < F)
        cost_row[v].cost <= 24'(emit_sad[v]) + 24'(row_rate[v]) + 24'(column_rate[emit_offset]);
      else
        cost_row[v].cost <= '1;
    end
  end

  // Take the best row under (cost, row)
  // The lower row sits on the left of every comparison and wins a tie.
  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= cost_valid;
  end

  always_ff @(posedge clk) begin
    pair_shape <= cost_shape;
    pair_offset <= cost_offset;
    for (int k = 0; k < 4; k++) begin
      pair_best[k] <= (cost_row[2*k+1].cost < cost_row[2*k].cost) ? cost_row[2*k+1] : cost_row[2*k];
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      quad_best[k] = (pair_best[2*k+1].cost < pair_best[2*k].cost) ? pair_best[2*k+1] : pair_best[2*k];
    end
    final_best = (quad_best[1].cost < quad_best[0].cost) ? quad_best[1] : quad_best[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= pair_valid;
  end

  always_ff @(posedge clk) begin
    update_shape <= pair_shape;
    update_offset <= pair_offset;
    update_best <= final_best;
  end

  // Read the shape's entry, then write it back if the new cost is strictly smaller
  // The first offset of a search writes without comparing. A write lands on the edge that
  // samples the next read, whose data would then be the old entry, so the last write is
  // forwarded to the read that follows it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= update_valid;
  end

  always_ff @(posedge clk) begin
    check_shape <= update_shape;
    check_offset <= update_offset;
    check_best <= update_best;
  end

  assign stored = (written_valid && written_shape == check_shape) ? written_data : read_data[29:0];
  assign replace = check_offset == 3'd0 || check_best.cost < stored[23:0];
  assign write_data = {check_best.row, check_offset, check_best.cost};

  always_ff @(posedge clk) begin
    if (!rst_n)
      written_valid <= 1'b0;
    else
      written_valid <= check_valid && replace;
  end

  always_ff @(posedge clk) begin
    written_shape <= check_shape;
    written_data <= write_data;
  end

  assign read_enable = update_valid | stream_read;
  assign read_address = update_valid ? update_shape : stream_index;

  ime_regfile_128x64 u_best (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (check_valid && replace),
    .write_address (check_shape),
    .write_data    (64'(write_data))
  );

  // Stream the bests in shape order through a two-entry queue
  // The queue's head is the output register. A read is issued only when its word will find
  // room, counting the word still in flight and the one leaving this cycle.
  assign pop = best_valid && best_ready;
  assign stream_read = stream_active && stream_index != 7'(ime_pkg::SHAPES)
                     && (2'(held) + 2'(stream_return) <= 2'(pop) + 2'd1);
  assign push = stream_return;
  assign return_mv_x = 10'(mv_x) + 10'(read_data[26:24]) - 10'd3;
  assign return_mv_y = 10'(mv_y) + 10'(read_data[29:27]) - 10'(T);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_index <= '0;
      stream_return <= 1'b0;
    end else begin
      if (stream_start) begin
        stream_active <= 1'b1;
        stream_index <= '0;
      end else if (stream_read) begin
        stream_index <= stream_index + 7'd1;
      end else if (stream_done) begin
        stream_active <= 1'b0;
      end
      stream_return <= stream_read;
    end
  end

  always_ff @(posedge clk) begin
    return_shape <= stream_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      best_valid <= 1'b0;
      best_shape <= '0;
      best_cost <= '0;
      best_mv_x <= '0;
      best_mv_y <= '0;
    end else begin
      held <= held + 2'(push) - 2'(pop);
      best_valid <= (held + 2'(push) - 2'(pop)) != 2'd0;
      if (push && (held == 2'd0 || (held == 2'd1 && pop))) begin
        best_shape <= return_shape;
        best_cost <= read_data[23:0];
        best_mv_x <= return_mv_x;
        best_mv_y <= return_mv_y;
      end else if (pop) begin
        best_shape <= spare_shape;
        best_cost <= spare_cost;
        best_mv_x <= spare_mv_x;
        best_mv_y <= spare_mv_y;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      spare_shape <= return_shape;
      spare_cost <= read_data[23:0];
      spare_mv_x <= return_mv_x;
      spare_mv_y <= return_mv_y;
    end
  end

  assign stream_done = pop && best_shape == 7'(ime_pkg::SHAPES - 1);

endmodule
