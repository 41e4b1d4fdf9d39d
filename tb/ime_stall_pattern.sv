// Random stall pattern

`timescale 1ns/1ps

module ime_stall_pattern (
  input  logic        clk,
  input  logic [31:0] seed,
  input  int          stall_percent,
  input  logic        force_stall,
  output logic        go
);

  logic [31:0] state;
  logic        seeded = 1'b0;
  logic        stalling;
  int          run_left;

  // Draw runs of 1 to 8 cycles, stalled with the given chance
  always @(posedge clk) begin
    logic [31:0] next;
    next = seeded ? state : (seed * 32'd2654435761) | 32'd1;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    state <= next;
    if (!seeded || run_left <= 1) begin
      stalling = (next % 100) < stall_percent;
      run_left = 1 + int'((next >> 16) % 8);
    end else begin
      run_left = run_left - 1;
    end
    seeded <= 1'b1;
    go <= !force_stall && !stalling;
  end

endmodule
