// Fabric side of the reference and refill FIFOs

module ime_fabric_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_n,

  // Reference port
  input  logic        ref_valid,
  output logic        ref_ready,
  output logic        ref_write,
  output logic [3:0]  ref_write_address,
  output logic [4:0]  ref_write_pointer_gray,
  input  logic [4:0]  ref_read_pointer_gray,

  // Refill port
  output logic        refill_valid,
  input  logic        refill_ready,
  output logic [63:0] refill_data,
  output logic [2:0]  refill_read_address,
  input  logic [63:0] refill_read_data,
  output logic [3:0]  refill_read_pointer_gray,
  input  logic [3:0]  refill_write_pointer_gray,

  // Words of requests sent before a core reset are being dropped
  output logic        discarding
);

  localparam int OWED_BITS = 12;

  logic                 pointer_reset_n;
  logic                 ref_accept;
  logic [4:0]           ref_used;
  logic                 refill_empty;
  logic                 refill_accept;
  logic                 refill_load;
  logic [OWED_BITS-1:0] request_words;
  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] owed_next;
  logic                 discard;
  logic                 discard_next;
  logic [5:0]           ref_space_used;
  logic                 ready_reg;
  logic                 valid_reg;

  // Reset both FIFOs when either domain is in reset
  assign pointer_reset_n = reset_n & core_reset_n;

  ime_fifo_write #(
    .ADDRESS_BITS(4)
  ) u_ref_write (
    .clk(clk),
    .reset_n(pointer_reset_n),
    .write(ref_write),
    .read_pointer_gray(ref_read_pointer_gray),
    .write_address(ref_write_address),
    .write_pointer_gray(ref_write_pointer_gray),
    .used(ref_used),
    .full()
  );

  ime_fifo_read #(
    .ADDRESS_BITS(3)
  ) u_refill_read (
    .clk(clk),
    .reset_n(pointer_reset_n),
    .read(refill_load),
    .write_pointer_gray(refill_write_pointer_gray),
    .read_address(refill_read_address),
    .read_pointer_gray(refill_read_pointer_gray),
    .empty(refill_empty)
  );

  // Count the words owed for requests already sent
  assign refill_accept = valid_reg & refill_ready;
  assign ref_accept = ref_valid & ready_reg;

  always_comb begin
    owed_next = owed;
    if (refill_accept) begin
      owed_next = owed_next + request_words;
    end
    if (ref_accept) begin
      owed_next = owed_next - OWED_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= '0;
    end else begin
      owed <= owed_next;
    end
  end

  // Discard the owed words after a core reset, then release new requests
  assign discard_next = !core_reset_n || (discard && (owed_next != '0 || (valid_reg && !refill_accept)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discard <= 1'b0;
    end else begin
      discard <= discard_next;
    end
  end

  assign discarding = discard;

  // Write an accepted word straight into the FIFO unless it is discarded
  assign ref_write = ref_accept && !discard && core_reset_n;

  // Offer ready only for owed words, with room for one more
  assign ref_space_used = {1'b0, ref_used} + 6'(ref_write);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= (owed_next != '0) && (discard_next || ref_space_used < 6'd16);
    end
  end

  // Present the next request when nothing is being discarded
  assign refill_load = (!valid_reg || refill_ready) && !refill_empty && !discard && core_reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_reg <= 1'b0;
    end else if (refill_load) begin
      valid_reg <= 1'b1;
    end else if (refill_accept) begin
      valid_reg <= 1'b0;
    end
  end

  // Gate the port's ready and valid by the reset, which is asserted with the pin, so that no
  // word moves at the edge at which this logic is cleared
  assign ref_ready = ready_reg && reset_n;
  assign refill_valid = valid_reg && reset_n;

  always_ff @(posedge clk) begin
    if (refill_load) begin
      refill_data <= refill_read_data;
    end
  end

  // Size the answer of the presented request
  always_ff @(posedge clk) begin
    if (refill_load) begin
      if (refill_read_data[63:62] == ime_pkg::REQUEST_WINDOW) begin
        request_words <= OWED_BITS'(refill_read_data[55:48]) * OWED_BITS'(3);
      end else begin
        request_words <= OWED_BITS'(refill_read_data[55:48]);
      end
    end
  end

endmodule
