// Engine clock gate

module ime_engine_clock (
  input  logic clk_core,
  input  logic group_clk,
  input  logic shift_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic core_reset_n,
  input  logic enable,
  output logic engine_clk
);

  logic mux_clk;
  logic gate_enable;

  ime_clock_mux u_mux (
    .clk0(clk_core),
    .clk1(shift_clk),
    .select(test_mode & scan_en),
    .clk_out(mux_clk)
  );

  // Keep the clock running through a core reset so that the engine's synchronous reset acts
  // The gate stands at its engine, a millimetre from the scheduler and the reset logic, and is
  // clocked ahead of the top's registers by the engine's own tree, so its enable is registered
  // beside it on the engine's group clock. The gate therefore follows the enable a cycle late.
  // Every engine's register has the same input, and those of engines on one group clock were
  // merged by synthesis into one that drove the far engine's gate, so each copy is kept.
  (* keep *)
  always_ff @(posedge group_clk) begin
    gate_enable <= enable | ~core_reset_n;
  end

  ime_clock_gate u_gate (
    .clk(mux_clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

endmodule
