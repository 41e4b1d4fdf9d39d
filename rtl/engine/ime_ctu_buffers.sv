// CTU buffers

module ime_ctu_buffers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic         word_buffer,
  input  logic [7:0]   word_index,
  input  logic [127:0] word_data,
  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [7:0]   read_address,
  output logic [127:0] row
);

  logic              read_pending;
  logic              pending_buffer;
  logic [7:0]        pending_address;
  logic              data_buffer;
  logic [1:0][127:0] read_data;

  // Register the read request
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    pending_buffer <= read_buffer;
    pending_address <= read_address;
    data_buffer <= pending_buffer;
  end

  // Two buffers, written by the CTU broadcast and read by the fine search
  // A write wins over a read of the same buffer. The fine search releases its buffer only
  // after its last read, so the two never meet.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write;
    logic read;

    assign write = word_valid && word_buffer == 1'(b);
    assign read = read_pending && pending_buffer == 1'(b);

    ime_sram_256x128 u_buffer (
      .clk        (clk),
      .enable     (write | read),
      .write      (write),
      .address    (write ? word_index : pending_address),
      .write_data (word_data),
      .read_data  (read_data[b])
    );
  end

  // Register the CTU row for the array
  always_ff @(posedge clk) begin
    row <= read_data[data_buffer];
  end

endmodule
