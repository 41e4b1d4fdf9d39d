// Reference word dispatcher

module ime_word_dispatcher (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         fabric_reset_n,

  // CTU words from the decoder
  input  logic         word_valid,
  input  logic         word_buffer,
  input  logic [7:0]   word_index,
  input  logic [127:0] word_data,
  output logic         word_taken,

  // Reference FIFO, core side
  input  logic [4:0]   ref_write_pointer_gray,
  output logic [4:0]   ref_read_pointer_gray,
  output logic [3:0]   ref_read_address,
  input  logic [255:0] ref_read_data,

  // Head of the request order
  input  logic         route_valid,
  input  logic         route_window,
  input  logic [2:0]   route_target,
  input  logic         route_whole,
  input  logic [2:0]   route_seq,
  output logic         route_pop,

  // Completed requests
  output logic         slice_done_valid,
  output logic         window_done_valid,
  output logic [2:0]   done_seq,

  // Spine source: CTU words and reference words share the data bus
  output logic [255:0] bus_data,
  output logic         cmd_valid,
  output logic         cmd_buffer,
  output logic [7:0]   cmd_index,
  output logic [7:0]   refw_valid,
  output logic         refw_kind,
  output logic         refw_restart,
  output logic         refw_window
);

  // An engine takes a slice word every fourth cycle at most
  localparam logic [1:0] SLICE_GAP = 2'd3;

  logic       read_reset_n;
  logic       ref_empty;
  logic       ref_ready;
  logic       take_ctu;
  logic       take_ref;
  logic       ctu_turn;
  logic [1:0] slice_wait;
  logic [7:0] word_count;
  logic [7:0] word_last;
  logic       request_end;
  logic [7:0] target_mask;

  assign read_reset_n = reset_n & fabric_reset_n;

  ime_fifo_read #(
    .ADDRESS_BITS(4)
  ) u_ref_read (
    .clk(clk),
    .reset_n(read_reset_n),
    .read(take_ref),
    .write_pointer_gray(ref_write_pointer_gray),
    .read_address(ref_read_address),
    .read_pointer_gray(ref_read_pointer_gray),
    .empty(ref_empty)
  );

  // Alternate between the two sources when both have a word
  assign ref_ready = !ref_empty && route_valid && (route_window || slice_wait == 2'd0) && fabric_reset_n;
  assign take_ctu = word_valid && (!ref_ready || ctu_turn);
  assign take_ref = ref_ready && !take_ctu;
  assign word_taken = take_ctu;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctu_turn <= 1'b0;
    end else if (take_ctu) begin
      ctu_turn <= 1'b0;
    end else if (take_ref) begin
      ctu_turn <= 1'b1;
    end
  end

  // Count the words of the request at the head
  assign word_last = route_window ? 8'(ime_pkg::WINDOW_WORDS - 1) : (route_whole ? 8'(ime_pkg::SLICE_COLUMNS - 1) : 8'd15);
  assign request_end = take_ref && word_count == word_last;
  assign route_pop = request_end;
  assign slice_done_valid = request_end && !route_window;
  assign window_done_valid = request_end && route_window;
  assign done_seq = route_seq;

  always_ff @(posedge clk) begin
    if (!read_reset_n) begin
      word_count <= 8'd0;
      slice_wait <= 2'd0;
    end else begin
      if (request_end) begin
        word_count <= 8'd0;
      end else if (take_ref) begin
        word_count <= word_count + 8'd1;
      end
      if (take_ref && !route_window) begin
        slice_wait <= SLICE_GAP;
      end else if (slice_wait != 2'd0) begin
        slice_wait <= slice_wait - 2'd1;
      end
    end
  end

  // Send a slice word to both engines of its pair, a window word to its survivor's engine
  always_comb begin
    target_mask = 8'd0;
    if (route_window) begin
      target_mask[route_target] = 1'b1;
    end else begin
      target_mask[{route_target[1:0], 1'b0}] = 1'b1;
      target_mask[{route_target[1:0], 1'b1}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
      refw_valid <= 8'd0;
    end else begin
      cmd_valid <= take_ctu;
      refw_valid <= take_ref ? target_mask : 8'd0;
    end
  end

  // Load the data bus every cycle, since the valids say when it counts
  always_ff @(posedge clk) begin
    bus_data[127:0] <= take_ctu ? word_data : ref_read_data[127:0];
    bus_data[255:128] <= ref_read_data[255:128];
    cmd_buffer <= word_buffer;
    cmd_index <= word_index;
    refw_kind <= route_window;
    refw_restart <= word_count == 8'd0 && (route_window || route_whole);
    refw_window <= route_seq[0];
  end

endmodule
