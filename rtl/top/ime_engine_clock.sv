// Engine clock gate

module ime_engine_clock (
  input  logic clk_core,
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
  assign gate_enable = enable | ~core_reset_n;

  ime_clock_gate u_gate (
    .clk(mux_clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

endmodule
