// Result formatter

module ime_result_formatter (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            test_enable,

  // Pass records
  input  logic [2:0]      oldest_seq,
  input  logic [3:0]      record_live,
  input  logic [3:0]      record_fine_started,
  input  logic [3:0]      record_error,
  input  logic [3:0][7:0] record_cx,
  input  logic [3:0][7:0] record_cy,
  input  logic [3:0]      record_reference,

  // Merge chain
  input  logic            engine_best_valid,
  output logic            token,
  input  logic            merged_valid,
  input  logic [23:0]     merged_cost,
  input  logic [9:0]      merged_x,
  input  logic [9:0]      merged_y,

  // Predictor history
  output logic            store_valid,
  output logic            store_reference,
  output logic [7:0]      store_cx,
  output logic [7:0]      store_cy,
  output logic [9:0]      store_x,
  output logic [9:0]      store_y,

  output logic            result_done,

  // Result port
  output logic            res_valid,
  input  logic            res_ready,
  output logic [127:0]    res_data
);

  localparam int BUFFER_DEPTH = 8;
  localparam logic [6:0] LAST_SHAPE = 7'(ime_pkg::SHAPES - 1);

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_SHAPES,
    PACKET_CLOSE
  } packet_state_t;

  logic [1:0]   oldest_index;
  logic [6:0]   tokens_sent;
  logic         stream_closed;
  logic [3:0]   reserved;
  logic         issue;
  logic [BUFFER_DEPTH-1:0][43:0] buffer;
  logic [BUFFER_DEPTH-1:0]       buffer_clk;
  logic [3:0]   buffer_write;
  logic [3:0]   buffer_read;
  logic         buffer_empty;
  logic [43:0]  buffer_head;
  logic         output_free;
  logic         output_open;
  logic         load_header;
  logic         load_shape;
  logic         push;
  logic [127:0] push_data;
  logic         push_last;
  logic         skid_valid;
  logic         valid_reg;
  logic [127:0] skid_data;
  logic         skid_last;
  logic [127:0] next_data;
  logic [6:0]   shape_index;
  logic         res_last;
  packet_state_t packet_state;

  assign oldest_index = oldest_seq[1:0];

  // Send one take token a shape while the buffer has room for its merged word
  assign issue = engine_best_valid && !stream_closed && reserved != 4'(BUFFER_DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token <= 1'b0;
      tokens_sent <= 7'd0;
      stream_closed <= 1'b0;
    end else begin
      token <= issue;
      if (issue) begin
        tokens_sent <= tokens_sent == LAST_SHAPE ? 7'd0 : tokens_sent + 7'd1;
      end
      if (issue && tokens_sent == LAST_SHAPE) begin
        stream_closed <= 1'b1;
      end else if (!engine_best_valid) begin
        stream_closed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + 4'(issue) - 4'(load_shape);
    end
  end

  // Buffer the merged words, clocking only the entry written
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    ime_clock_gate u_gate (
      .clk(clk),
      .enable(merged_valid && buffer_write[2:0] == 3'(entry)),
      .test_enable(test_enable),
      .gated_clk(buffer_clk[entry])
    );

    logic [43:0] word;

    always_ff @(posedge buffer_clk[entry]) begin
      word <= {merged_cost, merged_x, merged_y};
    end

    assign buffer[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_write <= 4'd0;
      buffer_read <= 4'd0;
    end else begin
      if (merged_valid) begin
        buffer_write <= buffer_write + 4'd1;
      end
      if (load_shape) begin
        buffer_read <= buffer_read + 4'd1;
      end
    end
  end

  assign buffer_empty = buffer_write == buffer_read;
  always_comb begin
    buffer_head = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      buffer_head = buffer_head | (buffer[entry] & {44{buffer_read[2:0] == 3'(entry)}});
    end
  end

  // Send a header once the pass's fine search has started, then its shapes in order
  // Words are offered only while the skid entry is empty, so nothing here waits on res_ready.
  assign output_free = !skid_valid;
  assign load_header = packet_state == PACKET_IDLE && output_free && record_live[oldest_index] && record_fine_started[oldest_index];
  assign load_shape = packet_state == PACKET_SHAPES && output_free && !buffer_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_state <= PACKET_IDLE;
      shape_index <= 7'd0;
    end else begin
      case (packet_state)
        PACKET_IDLE: begin
          if (load_header) begin
            packet_state <= PACKET_SHAPES;
            shape_index <= 7'd0;
          end
        end
        PACKET_SHAPES: begin
          if (load_shape) begin
            shape_index <= shape_index + 7'd1;
            if (shape_index == LAST_SHAPE) begin
              packet_state <= PACKET_CLOSE;
            end
          end
        end
        default: begin
          if (result_done) begin
            packet_state <= PACKET_IDLE;
          end
        end
      endcase
    end
  end

  // Build the word to send
  assign push = load_header || load_shape;
  assign push_last = load_shape && shape_index == LAST_SHAPE;

  always_comb begin
    push_data = '0;
    if (load_header) begin
      push_data[127:124] = ime_pkg::RESULT_HEADER;
      push_data[7:0] = record_cx[oldest_index];
      push_data[15:8] = record_cy[oldest_index];
      push_data[16] = record_reference[oldest_index];
      push_data[17] = record_error[oldest_index];
    end else begin
      push_data[127:124] = ime_pkg::RESULT_SHAPE;
      push_data[6:0] = shape_index;
      push_data[25:16] = buffer_head[19:10];
      push_data[41:32] = buffer_head[9:0];
      push_data[71:48] = buffer_head[43:20];
    end
  end

  // Drive the port from its own register, with one skid entry behind it
  // res_ready reaches only these registers, and only as the select between holding and loading.
  // A word pushed while the port is stalled waits in the skid entry, which also closes
  // output_free until the port has taken it. Valid is also gated by the reset, which is asserted
  // with the pin, so that no word moves at the edge at which this logic is cleared.
  assign res_valid = valid_reg && reset_n;
  assign output_open = !valid_reg || res_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_reg <= 1'b0;
      res_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_open) begin
      valid_reg <= skid_valid || push;
      res_last <= skid_valid ? skid_last : push_last;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  assign next_data = skid_valid ? skid_data : push_data;

  always_ff @(posedge clk) begin
    if (output_open) begin
      res_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

  // Close the packet in the cycle after its last word has left
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_done <= 1'b0;
    end else begin
      result_done <= valid_reg && res_ready && res_last;
    end
  end

  // Keep the 64x64 result of a pass without error for later predictors
  assign store_valid = load_shape && shape_index == 7'(ime_pkg::SHAPE_64X64) && !record_error[oldest_index];
  assign store_reference = record_reference[oldest_index];
  assign store_cx = record_cx[oldest_index];
  assign store_cy = record_cy[oldest_index];
  assign store_x = buffer_head[19:10];
  assign store_y = buffer_head[9:0];

endmodule
