// FIFO read pointer

module ime_fifo_read #(
  parameter int ADDRESS_BITS = 4
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    read,
  input  logic [ADDRESS_BITS:0]   write_pointer_gray,
  output logic [ADDRESS_BITS-1:0] read_address,
  output logic [ADDRESS_BITS:0]   read_pointer_gray,
  output logic                    empty
);

  logic [ADDRESS_BITS:0] read_pointer;
  logic [ADDRESS_BITS:0] read_pointer_next;
  logic [ADDRESS_BITS:0] write_gray_synced;

  // Bring the write pointer across
  for (genvar bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin : g_sync
    ime_sync u_sync (
      .clk(clk),
      .reset_n(reset_n),
      .data_in(write_pointer_gray[bit_index]),
      .data_out(write_gray_synced[bit_index])
    );
  end

  assign read_pointer_next = read_pointer + (ADDRESS_BITS + 1)'(1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign read_address = read_pointer[ADDRESS_BITS-1:0];
  assign empty = (read_pointer_gray == write_gray_synced);

endmodule
