// Output port protocol monitor

`timescale 1ns/1ps

module ime_port_monitor (
  input  logic         clk,
  input  string        name,
  input  logic         active,
  input  logic         in_reset,
  input  logic         valid,
  input  logic         ready,
  input  logic [255:0] data,
  output int           transfers,
  output int           errors
);

  logic         stalled = 1'b0;
  logic [255:0] stalled_data;
  int           transfer_count = 0;
  int           error_count = 0;

  assign transfers = transfer_count;
  assign errors = error_count;

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 4)
      $display("error: %s port: %s", name, message);
  endtask

  always @(posedge clk) begin
    if (!active || in_reset) begin
      stalled = 1'b0;
    end else begin

      // Check for unknown values
      if ($isunknown(valid) || $isunknown(ready))
        fail("valid or ready is unknown");
      else if (valid && $isunknown(data))
        fail($sformatf("data %h is unknown while valid", data));

      // Check that a stalled word stays as it was
      if (stalled && !valid)
        fail("valid fell while the word was stalled");
      else if (stalled && data != stalled_data)
        fail($sformatf("data changed from %h to %h while stalled", stalled_data, data));

      if (valid && ready)
        transfer_count = transfer_count + 1;
      stalled = valid && !ready;
      stalled_data = data;
    end
  end

endmodule
