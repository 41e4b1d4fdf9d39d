// Decimated slice ring

module ime_slice_ring (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 engine_odd,
  input  logic                                 word_valid,
  input  logic                                 word_restart,
  input  logic [255:0]                         word_data,
  input  logic                                 read_request,
  input  logic [7:0]                           read_address,
  input  logic [1:0]                           read_part,
  output logic [7:0]                           write_base,
  output logic [ime_pkg::SLICE_ROWS-1:0][7:0]  column
);

  localparam int C = ime_pkg::CAND_ROWS;
  localparam int N = ime_pkg::SLICE_ROWS;

  logic               read_pending;
  logic [7:0]         read_address_q;
  logic [1:0]         read_part_q;
  logic               load_pending;
  logic [1:0]         load_part;
  logic               hold_valid;
  logic [7:0]         hold_base;
  logic [1:0]         hold_part;
  logic [2:0][63:0]   hold_data;
  logic [191:0]       kept;
  logic [7:0]         ring_base;
  logic [7:0]         word_base;
  logic               writing;
  logic [7:0]         sram_address;
  logic [63:0]        read_data;
  logic [191:0]       staging;

  // Keep this engine's C + 15 rows of a slice word
  assign kept = engine_odd ? word_data[8*C +: 192] : word_data[191:0];
  assign word_base = word_restart ? 8'd0 : ring_base;

  // Advance the ring by one column a word
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_base <= 8'd0;
    else if (word_valid)
      ring_base <= (word_base == 8'd237) ? 8'd0 : word_base + 8'd3;
  end

  assign write_base = ring_base;

  // Hold one word while its three parts are written
  // Reads take one cycle in every four at most (cycles 0, 4 and 8 of a 16-cycle offset) and a
  // word comes at most every fourth cycle, so each word finds three free cycles before the next
  // one arrives, and a single holding entry never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_part <= 2'd0;
    end else if (word_valid) begin
      hold_valid <= 1'b1;
      hold_part <= 2'd0;
    end else if (writing) begin
      hold_valid <= hold_part != 2'd2;
      hold_part <= hold_part + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      hold_base <= word_base;
      hold_data <= kept;
    end
  end

  // Register the read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
      load_pending <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    read_part_q <= read_part;
    load_part <= read_part_q;
  end

  // Give the port to the read in its fixed cycle
  assign writing = hold_valid && !read_pending;
  assign sram_address = read_pending ? read_address_q : hold_base + 8'(hold_part);

  ime_sram_256x64 u_slice (
    .clk        (clk),
    .enable     (read_pending | writing),
    .write      (writing),
    .address    (sram_address),
    .write_data (hold_data[hold_part]),
    .read_data  (read_data)
  );

  // Collect the three words of the next column
  // Select the part with a constant index, because Yosys turns a variable part-select write
  // into a shift that its written Verilog gives as a part-select from a negative bit.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      if (load_pending && load_part == 2'(part))
        staging[64*part +: 64] <= read_data;
    end
  end

  assign column = staging[8*N-1:0];

endmodule
