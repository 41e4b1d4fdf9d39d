// Merge stage

module ime_merge_stage #(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        reset_n,

  // Take token from the stage before, passed on to the engine and the next stage
  input  logic        ready_in,
  output logic        best_ready,

  // Best so far of the engines before this one
  input  logic        partial_valid,
  input  logic [23:0] partial_cost,
  input  logic [9:0]  partial_x,
  input  logic [9:0]  partial_y,
  input  logic [2:0]  partial_engine,

  // This engine's best of the same shape
  input  logic        best_valid,
  input  logic [23:0] best_cost,
  input  logic [9:0]  best_mv_x,
  input  logic [9:0]  best_mv_y,

  output logic        merged_valid,
  output logic [23:0] merged_cost,
  output logic [9:0]  merged_x,
  output logic [9:0]  merged_y,
  output logic [2:0]  merged_engine
);

  logic        stage_reset_n;
  logic        take_pending;
  logic        taken_valid;
  logic [23:0] taken_cost;
  logic [9:0]  taken_x;
  logic [9:0]  taken_y;
  logic        take_own;

  // Copy the reset locally, since the stage sits far from the hub
  always_ff @(posedge clk) begin
    stage_reset_n <= reset_n;
  end

  // Delay the token by one stage, so that each engine streams one cycle after the one before
  // The engine registers best_ready, so its best is taken from its outputs a cycle later.
  always_ff @(posedge clk) begin
    if (!stage_reset_n) begin
      best_ready <= 1'b0;
      take_pending <= 1'b0;
      taken_valid <= 1'b0;
    end else begin
      best_ready <= ready_in;
      take_pending <= best_ready;
      taken_valid <= take_pending && best_valid;
    end
  end

  always_ff @(posedge clk) begin
    taken_cost <= best_cost;
    taken_x <= best_mv_x;
    taken_y <= best_mv_y;
  end

  // Keep the lower cost, and the lower engine on a tie
  assign take_own = taken_valid && (!partial_valid || taken_cost < partial_cost
                    || (taken_cost == partial_cost && 3'(ENGINE) < partial_engine));

  always_ff @(posedge clk) begin
    if (!stage_reset_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= taken_valid || partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_own) begin
      merged_cost <= taken_cost;
      merged_x <= taken_x;
      merged_y <= taken_y;
      merged_engine <= 3'(ENGINE);
    end else begin
      merged_cost <= partial_cost;
      merged_x <= partial_x;
      merged_y <= partial_y;
      merged_engine <= partial_engine;
    end
  end

endmodule
