// Reset synchronizer

module ime_reset_sync #(
  parameter bit REGISTER_ASSERTION = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stages;
  logic       registered;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Register the assertion as well for a copy in another domain
  // The asynchronous clear still catches a short pulse, but the other domain's logic then sees
  // the assertion at one edge of its own clock, and its release one edge later.
  always_ff @(posedge clk) begin
    registered <= stages[1];
  end

  // Let the pin drive the reset in test mode, so capture and shift see it directly
  assign reset_out_n = test_mode ? reset_in_n : (REGISTER_ASSERTION ? registered : stages[1]);

endmodule
