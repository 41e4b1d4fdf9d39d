// Bit synchronizer

module ime_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first <= 1'b0;
      data_out <= 1'b0;
    end else begin
      first <= data_in;
      data_out <= first;
    end
  end

endmodule
