// Shift clock divider

module ime_shift_clocks (
  input  logic       clk_core,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] shift_clk,
  output logic [1:0] scan_phase
);

  logic       shifting;
  logic [1:0] count;
  logic [3:0] phase_enable;

  assign shifting = test_mode & scan_en;

  // Count phases, cleared while not shifting so that a burst starts with phase 0.
  // The clear is asynchronous because the clocks are parked whenever it changes.
  always_ff @(posedge clk_core or negedge shifting) begin
    if (!shifting) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  assign scan_phase = count;

  // Enable the phase that the counter holds, for the pulse at the next rising edge
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      phase_enable[phase] = shifting && (count == 2'(phase));
    end
  end

  ime_clock_gate u_phase0 (
    .clk(clk_core),
    .enable(phase_enable[0]),
    .test_enable(1'b0),
    .gated_clk(shift_clk[0])
  );

  ime_clock_gate u_phase1 (
    .clk(clk_core),
    .enable(phase_enable[1]),
    .test_enable(1'b0),
    .gated_clk(shift_clk[1])
  );

  ime_clock_gate u_phase2 (
    .clk(clk_core),
    .enable(phase_enable[2]),
    .test_enable(1'b0),
    .gated_clk(shift_clk[2])
  );

  ime_clock_gate u_phase3 (
    .clk(clk_core),
    .enable(phase_enable[3]),
    .test_enable(1'b0),
    .gated_clk(shift_clk[3])
  );

endmodule
