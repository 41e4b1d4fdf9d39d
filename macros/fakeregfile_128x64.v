// fakeregfile_128x64 behavioural model

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // Read on the rising edge of rclk
  // The Liberty times rdata_out from the rising edge of rclk, one cycle after the address is
  // sampled. It gives no rule for a write to the address being read on the same edge, so the
  // read returns the old word. The output holds while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Write the masked bits on the rising edge of wclk
  // A mask bit of 1 writes its data bit.
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
