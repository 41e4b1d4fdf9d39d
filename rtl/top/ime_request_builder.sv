// Refill request builder

module ime_request_builder (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            fabric_reset_n,

  // Pass records
  input  logic [3:0]      record_live,
  input  logic [3:0][2:0] record_seq,
  input  logic [3:0][7:0] record_cx,
  input  logic [3:0][7:0] record_cy,
  input  logic [3:0]      record_reference,
  input  logic [3:0]      record_whole,
  input  logic [3:0]      record_error,
  input  logic [3:0]      record_past16,
  input  logic [3:0]      record_coarse_ended,

  // Coarse search and its selection
  input  logic [2:0]      coarse_seq,
  input  logic            coarse_last,
  input  logic            selected,
  input  logic [7:0][9:0] survivor_x,
  input  logic [7:0][9:0] survivor_y,

  // Refill FIFO, core side
  input  logic            refill_full,
  output logic            refill_write,
  output logic [63:0]     refill_request,

  // Request order, for routing the returning words
  output logic            route_valid,
  output logic            route_window,
  output logic [2:0]      route_target,
  output logic            route_whole,
  output logic [2:0]      route_seq,
  input  logic            route_pop
);

  localparam int ROUTE_BITS = 8;
  localparam int ROUTE_DEPTH = 8;

  logic [2:0]      slice_seq;
  logic [1:0]      slice_index;
  logic [1:0]      slice_pair;
  logic [1:0]      previous_index;
  logic            slice_record;
  logic            slice_skip;
  logic            previous_clear;
  logic            slice_go;
  logic            window_active;
  logic [2:0]      window_seq;
  logic [1:0]      window_index;
  logic [2:0]      window_survivor;
  logic            window_go;
  logic            window_settled;
  logic            window_hold;
  logic            can_write;
  logic [9:0]      chosen_x;
  logic [9:0]      chosen_y;
  logic [15:0]     window_x_sum;
  logic [15:0]     window_x;
  logic [15:0]     window_y;
  logic [15:0]     slice_x;
  logic [15:0]     slice_y;
  logic [ROUTE_BITS-1:0] route_entries [ROUTE_DEPTH];
  logic [3:0]      route_write;
  logic [3:0]      route_read;
  logic            route_full;
  logic [ROUTE_BITS-1:0] route_head;

  assign slice_index = slice_seq[1:0];
  assign previous_index = slice_index - 2'd1;
  assign window_index = window_seq[1:0];

  // Write only while the FIFO's core side is out of reset and the route queue has room
  assign can_write = !refill_full && !route_full && fabric_reset_n;

  // Send the eight window requests of a selection, in survivor order
  // Each request waits a cycle after the survivor pointer moves, while chosen_x and chosen_y
  // take the new survivor, so the request does not start at the survivor registers.
  assign window_go = window_active && window_settled && !record_error[window_index] && can_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_active <= 1'b0;
      window_survivor <= 3'd0;
      window_seq <= 3'd0;
    end else if (selected && !record_error[coarse_seq[1:0]]) begin
      window_active <= 1'b1;
      window_survivor <= 3'd0;
      window_seq <= coarse_seq;
    end else if (window_active && record_error[window_index]) begin
      window_active <= 1'b0;
    end else if (window_go) begin
      window_survivor <= window_survivor + 3'd1;
      if (window_survivor == 3'd7) begin
        window_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_settled <= 1'b0;
    end else begin
      window_settled <= !selected && !window_go;
    end
  end

  // Hold slice requests from the last coarse offset until the first window request is queued
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_hold <= 1'b0;
    end else if (coarse_last) begin
      window_hold <= 1'b1;
    end else if ((window_go && window_survivor == 3'd0) || (selected && record_error[coarse_seq[1:0]]) || (window_active && record_error[window_index])) begin
      window_hold <= 1'b0;
    end
  end

  // Send slice requests in pass order once the search before has left the replaced columns
  assign slice_record = record_live[slice_index] && record_seq[slice_index] == slice_seq;
  assign slice_skip = slice_record && record_error[slice_index];
  assign previous_clear = !(record_live[previous_index] && record_seq[previous_index] == slice_seq - 3'd1)
                          || (record_whole[slice_index] ? record_coarse_ended[previous_index] : record_past16[previous_index]);
  assign slice_go = slice_record && !record_error[slice_index] && previous_clear && !window_hold && !window_active && can_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_seq <= 3'd0;
      slice_pair <= 2'd0;
    end else if (slice_skip || (slice_go && slice_pair == 2'd3)) begin
      slice_seq <= slice_seq + 3'd1;
      slice_pair <= 2'd0;
    end else if (slice_go) begin
      slice_pair <= slice_pair + 2'd1;
    end
  end

  // Place the window 16-pixel aligned around its survivor
  always_ff @(posedge clk) begin
    chosen_x <= survivor_x[window_survivor];
    chosen_y <= survivor_y[window_survivor];
  end

  assign window_x_sum = {2'd0, record_cx[window_index], 6'd0} + {{6{chosen_x[9]}}, chosen_x} - 16'd3;
  assign window_x = {window_x_sum[15:4], 4'd0};
  assign window_y = {2'd0, record_cy[window_index], 6'd0} + {{6{chosen_y[9]}}, chosen_y} - 16'(ime_pkg::FINE_TOP);

  // Place the slice: whole from 32 columns left, or the 16 new columns on the right
  assign slice_x = record_whole[slice_index] ? {4'd0, record_cx[slice_index], 4'd0} - 16'd32 : {4'd0, record_cx[slice_index], 4'd0} + 16'd32;
  assign slice_y = {4'd0, record_cy[slice_index], 4'd0} - 16'(4 * ime_pkg::CAND_ROWS) + 16'(2 * ime_pkg::CAND_ROWS) * 16'(slice_pair);

  always_comb begin
    refill_request = '0;
    if (window_active) begin
      refill_request[63:62] = ime_pkg::REQUEST_WINDOW;
      refill_request[61] = record_reference[window_index];
      refill_request[55:48] = 8'(ime_pkg::WINDOW_ROWS);
      refill_request[47:32] = window_x;
      refill_request[31:16] = window_y;
    end else begin
      refill_request[63:62] = ime_pkg::REQUEST_SLICE;
      refill_request[61] = record_reference[slice_index];
      refill_request[55:48] = record_whole[slice_index] ? 8'(ime_pkg::SLICE_COLUMNS) : 8'd16;
      refill_request[47:32] = slice_x;
      refill_request[31:16] = slice_y;
    end
  end

  assign refill_write = window_go || slice_go;

  // Queue each request's destination in request order
  always_ff @(posedge clk) begin
    if (refill_write) begin
      if (window_active) begin
        route_entries[route_write[2:0]] <= {1'b1, window_survivor, 1'b0, window_seq};
      end else begin
        route_entries[route_write[2:0]] <= {1'b0, 1'b0, slice_pair, record_whole[slice_index], slice_seq};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !fabric_reset_n) begin
      route_write <= 4'd0;
      route_read <= 4'd0;
    end else begin
      if (refill_write) begin
        route_write <= route_write + 4'd1;
      end
      if (route_pop) begin
        route_read <= route_read + 4'd1;
      end
    end
  end

  assign route_full = (route_write - route_read) == 4'(ROUTE_DEPTH);
  assign route_valid = route_write != route_read;
  assign route_head = route_entries[route_read[2:0]];
  assign route_window = route_head[7];
  assign route_target = route_head[6:4];
  assign route_whole = route_head[3];
  assign route_seq = route_head[2:0];

endmodule
