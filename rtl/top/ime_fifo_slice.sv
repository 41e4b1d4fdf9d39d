// FIFO storage slice

module ime_fifo_slice #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 4
) (
  input  logic                    clk,
  input  logic                    test_enable,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  localparam int ENTRIES = 2 ** ADDRESS_BITS;

  logic [ENTRIES-1:0][WIDTH-1:0] stored;
  logic [ENTRIES-1:0]            entry_clk;

  // Clock each entry only when it is written, which saves a hold mux on every bit
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    ime_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable && write_address == ADDRESS_BITS'(entry)),
      .test_enable(test_enable),
      .gated_clk(entry_clk[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= write_data;
    end

    assign stored[entry] = word;
  end

  // Read through a one-hot select, which maps to and-or cells
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_data = read_data | (stored[entry] & {WIDTH{read_address == ADDRESS_BITS'(entry)}});
    end
  end

endmodule
