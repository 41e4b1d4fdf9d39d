// Coarse search cost and best two

module ime_coarse_select (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 start,
  input  logic                                 active,
  input  logic [2:0]                           engine_id,
  input  logic [7:0]                           lambda,
  input  logic signed [9:0]                    pred_x,
  input  logic signed [9:0]                    pred_y,
  input  logic [ime_pkg::CAND_ROWS-1:0][15:0]  sums,
  input  logic                                 sums_valid,
  output logic                                 done,
  output logic [17:0]                          cost0,
  output logic signed [6:0]                    dx0,
  output logic signed [6:0]                    dy0,
  output logic [17:0]                          cost1,
  output logic signed [6:0]                    dx1,
  output logic signed [6:0]                    dy1
);

  localparam int C = ime_pkg::CAND_ROWS;
  localparam int STEP_BITS = $clog2(C + 1);

  logic                      first_active;
  logic [STEP_BITS-1:0]      first_row;
  logic signed [6:0]         row_base;
  logic signed [6:0]         first_dy;
  logic signed [6:0]         offset_dx;
  logic [6:0]                offset;
  logic                      offset_last;
  logic signed [11:0]        component;
  logic [12:0]               rate;
  logic [1:0]                rate_valid;
  logic [1:0]                rate_row_kind;
  logic [1:0][STEP_BITS-1:0] rate_row;
  logic [C-1:0][12:0]        row_rate;
  logic [12:0]               column_rate;
  logic [C-1:0][15:0]        sad;
  logic                      step_active;
  logic [STEP_BITS-1:0]      step;
  logic                      candidate_valid;
  logic                      candidate_last;
  logic [17:0]               candidate_cost;
  logic signed [6:0]         candidate_dx;
  logic signed [6:0]         candidate_dy;

  // Absolute dy of the engine's first candidate row
  assign row_base = 7'(engine_id) * 7'(C) - 7'(4 * C);
  assign first_dy = row_base + 7'(first_row);

  // Rate of each candidate row once a search, of each column once an offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_active <= 1'b0;
      first_row <= '0;
    end else if (start) begin
      first_active <= 1'b1;
      first_row <= '0;
    end else if (first_active) begin
      first_active <= first_row != STEP_BITS'(C - 1);
      first_row <= first_row + 1'b1;
    end
  end

  assign component = first_active ? (12'(first_dy) <<< 2) - 12'(pred_y)
                                  : (12'(offset) <<< 2) - 12'sd128 - 12'(pred_x);

  ime_rate u_rate (
    .clk       (clk),
    .lambda    (lambda),
    .component (component),
    .cost      (rate)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= 2'b00;
    end else begin
      rate_valid <= {rate_valid[0], first_active | (active & sums_valid)};
    end
  end

  always_ff @(posedge clk) begin
    rate_row_kind <= {rate_row_kind[0], first_active};
    rate_row <= {rate_row[0], first_row};
    if (rate_valid[1] && rate_row_kind[1])
      row_rate[rate_row[1]] <= rate;
    if (rate_valid[1] && !rate_row_kind[1])
      column_rate <= rate;
  end

  // Take the sums of one offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (start) begin
      offset <= '0;
    end else if (active && sums_valid) begin
      offset <= offset + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (active && sums_valid) begin
      sad <= sums;
      offset_dx <= 7'(offset) - 7'sd32;
      offset_last <= offset == 7'(ime_pkg::COARSE_OFFSETS - 1);
    end
  end

  // Cost each candidate row in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step <= '0;
      candidate_valid <= 1'b0;
    end else begin
      if (rate_valid[1] && !rate_row_kind[1]) begin
        step_active <= 1'b1;
        step <= '0;
      end else if (step_active) begin
        step_active <= step != STEP_BITS'(C - 1);
        step <= step + 1'b1;
      end
      candidate_valid <= step_active;
    end
  end

  always_ff @(posedge clk) begin
    candidate_cost <= 18'(sad[step]) + 18'(row_rate[step]) + 18'(column_rate);
    candidate_dx <= offset_dx;
    candidate_dy <= row_base + 7'(step);
    candidate_last <= offset_last && step == STEP_BITS'(C - 1);
  end

  // Keep the best two under (cost, dx, dy)
  // Candidates arrive in ascending (dx, dy), so a strict comparison keeps the earlier on a tie.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      cost0 <= '1;
      dx0 <= '0;
      dy0 <= '0;
      cost1 <= '1;
      dx1 <= '0;
      dy1 <= '0;
    end else if (candidate_valid) begin
      if (candidate_cost < cost0) begin
        cost0 <= candidate_cost;
        dx0 <= candidate_dx;
        dy0 <= candidate_dy;
        cost1 <= cost0;
        dx1 <= dx0;
        dy1 <= dy0;
      end else if (candidate_cost < cost1) begin
        cost1 <= candidate_cost;
        dx1 <= candidate_dx;
        dy1 <= candidate_dy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= candidate_valid && candidate_last;
  end

endmodule
