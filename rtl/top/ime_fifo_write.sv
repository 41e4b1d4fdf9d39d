// FIFO write pointer

module ime_fifo_write #(
  parameter int ADDRESS_BITS = 4
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    write,
  input  logic [ADDRESS_BITS:0]   read_pointer_gray,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [ADDRESS_BITS:0]   write_pointer_gray,
  output logic [ADDRESS_BITS:0]   used,
  output logic                    full
);

  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] write_pointer_next;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic [ADDRESS_BITS:0] read_pointer;

  // Bring the read pointer across
  for (genvar bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin : g_sync
    ime_sync u_sync (
      .clk(clk),
      .reset_n(reset_n),
      .data_in(read_pointer_gray[bit_index]),
      .data_out(read_gray_synced[bit_index])
    );
  end

  // Convert it to binary
  always_comb begin
    read_pointer[ADDRESS_BITS] = read_gray_synced[ADDRESS_BITS];
    for (int bit_index = ADDRESS_BITS - 1; bit_index >= 0; bit_index--) begin
      read_pointer[bit_index] = read_pointer[bit_index + 1] ^ read_gray_synced[bit_index];
    end
  end

  assign write_pointer_next = write_pointer + (ADDRESS_BITS + 1)'(1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  assign write_address = write_pointer[ADDRESS_BITS-1:0];
  assign used = write_pointer - read_pointer;
  assign full = used[ADDRESS_BITS];

endmodule
