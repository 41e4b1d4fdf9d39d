// Kit cells for Verilator

// Write the clock gate's latch out, since the kit's latch primitive does not run in Verilator
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
