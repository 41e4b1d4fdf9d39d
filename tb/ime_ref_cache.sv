// Reference cache model

`timescale 1ns/1ps

module ime_ref_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  int           latency,
  input  logic         go_refill,
  input  logic         go_ref,
  input  logic         hold_refill,
  input  logic         predict_valid,
  input  logic [63:0]  predict_request,
  input  logic         refill_valid,
  input  logic [63:0]  refill_data,
  output logic         refill_ready,
  output logic         ref_valid,
  output logic [255:0] ref_data,
  input  logic         ref_ready,
  output int           owed_words,
  output int           owed_requests,
  output int           requests_taken,
  output int           words_taken,
  output logic         drained,
  output int           errors
);

  import ime_pkg::*;

  localparam int WIDTH = 768;
  localparam int HEIGHT = 512;

  typedef struct {
    logic [63:0] request;
    longint      due;
  } pending_t;

  pending_t    queue [$];
  int          presented = 0;
  int          owed = 0;
  int          error_count = 0;
  longint      cycle = 0;
  logic        held = 1'b0;
  logic        draining = 1'b0;
  logic        predicted_on_bus = 1'b0;
  logic        predict_used = 1'b0;
  int          requests = 0;
  int          words = 0;
  logic        verbose = 1'b0;

  initial verbose = $test$plusargs("verbose");

  assign owed_words = owed;
  assign owed_requests = queue.size();
  assign requests_taken = requests;
  assign words_taken = words;
  assign errors = error_count;
  assign drained = !draining;

  // Synthetic reference picture
  function automatic int pixel(input int x, input int y, input int reference);
    int h;
    x = x < 0 ? 0 : (x > WIDTH - 1 ? WIDTH - 1 : x);
    y = y < 0 ? 0 : (y > HEIGHT - 1 ? HEIGHT - 1 : y);
    h = (x * 40503 + y * 34283 + reference * 10196) & 'hFFFF;
    h = (h ^ (h >> 7)) & 'hFFFF;
    h = (h * 11291) & 'hFFFF;
    return ((((x >> 3) * 37 + (y >> 3) * 23 + reference * 64) & 127) + (h >> 9)) & 255;
  endfunction

  function automatic int decimated(input int x, input int y, input int reference);
    int sum;
    sum = 8;
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 4; i++)
        sum = sum + pixel(4 * x + i, 4 * y + j, reference);
    return sum >> 4;
  endfunction

  function automatic int request_words(input logic [63:0] request);
    case (request[63:62])
      REQUEST_SLICE: return int'(request[55:48]);
      REQUEST_WINDOW: return 3 * int'(request[55:48]);
      default: return 0;
    endcase
  endfunction

  // Build word k of the answer to a request
  function automatic logic [255:0] answer(input logic [63:0] request, input int k);
    logic [255:0] word;
    int reference;
    int a;
    int b;
    reference = int'(request[61]);
    a = int'($signed(request[47:32]));
    b = int'($signed(request[31:16]));
    word = '0;
    if (request[63:62] == REQUEST_SLICE) begin
      for (int j = 0; j < 32; j++)
        word[8*j +: 8] = 8'(decimated(a + k, b + j, reference));
    end else begin
      for (int p = 0; p < 32; p++)
        word[8*p +: 8] = 8'(pixel(a + 32 * (k % 3) + p, b + k / 3, reference));
    end
    return word;
  endfunction

  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("error: reference cache at fabric cycle %0d: %s", cycle, message);
  endtask

  // Check the format of a request
  task automatic check_format(input logic [63:0] request);
    int count;
    count = int'(request[55:48]);
    if (request[60:56] != 0 || request[15:0] != 0)
      fail($sformatf("request %h has reserved bits set", request));
    case (request[63:62])
      REQUEST_SLICE: begin
        if (count != 16 && count != SLICE_COLUMNS)
          fail($sformatf("slice request %h asks for %0d columns", request, count));
      end
      REQUEST_WINDOW: begin
        if (count != WINDOW_ROWS)
          fail($sformatf("window request %h asks for %0d rows, not %0d", request, count, WINDOW_ROWS));
        if (request[35:32] != 0)
          fail($sformatf("window request %h starts at x %0d, not a multiple of 16", request, $signed(request[47:32])));
      end
      default: fail($sformatf("request %h has kind %0d", request, request[63:62]));
    endcase
  endtask

  always @(posedge clk) begin
    logic ready;
    logic requesting;
    logic fresh;
    cycle = cycle + 1;

    // Read the ports only in functional mode
    // The outputs carry scan data while test_mode is high.
    ready = ref_ready && !test_mode;
    requesting = refill_valid && !test_mode;
    fresh = requesting && !held;
    if (!rst_n) begin
      queue.delete();
      presented = 0;
      owed = 0;
      held = 1'b0;
      draining = 1'b0;
      predicted_on_bus = 1'b0;
      predict_used = 1'b0;
      refill_ready <= 1'b0;
      ref_valid <= 1'b0;
    end else begin

      // Check the ready rule of the reference port
      if (ready && owed == 0)
        fail("ref_ready is high while no word is owed");

      // Check that no request leaves before the words owed at a core reset are taken
      if (!rst_core_n)
        draining = 1'b1;
      if (fresh && draining && owed > 0)
        fail($sformatf("request %h issued while %0d words owed from before the core reset are not taken",
                       refill_data, owed));

      // Take a word
      if (ref_valid && ready) begin
        if (owed == 0) begin
          fail("a word was accepted while none was owed");
        end else begin
          owed = owed - 1;
          words = words + 1;
        end
      end

      // Take a request
      if (requesting && refill_ready) begin
        check_format(refill_data);
        if (verbose)
          $display("reference cache: request %h taken at fabric cycle %0d, %0d words owed before it",
                   refill_data, cycle, owed);
        owed = owed + request_words(refill_data);
        requests = requests + 1;
        queue.push_back('{request: refill_data, due: cycle + longint'(latency)});
        if (predicted_on_bus) begin
          if (refill_data != predict_request)
            fail($sformatf("the first request after the reset is %h, not the predicted %h",
                           refill_data, predict_request));
          presented = 1;
          predicted_on_bus = 1'b0;
        end else if (predict_valid && !draining) begin
          predict_used = 1'b1;
        end
      end
      if (draining && owed == 0 && !test_mode && !refill_valid)
        draining = 1'b0;
      if (!test_mode)
        held = refill_valid && !refill_ready;

      // Offer the next word
      if (!ref_valid || ready) begin
        ref_valid <= 1'b0;
        if (queue.size() > 0 && go_ref && (presented > 0 || cycle >= queue[0].due)) begin
          ref_valid <= 1'b1;
          ref_data <= answer(queue[0].request, presented);
          presented = presented + 1;
          if (presented == request_words(queue[0].request)) begin
            void'(queue.pop_front());
            presented = 0;
          end
        end else if (queue.size() == 0 && owed == 0 && predict_valid && !predict_used && !predicted_on_bus) begin
          ref_valid <= 1'b1;
          ref_data <= answer(predict_request, 0);
          predicted_on_bus = 1'b1;
          predict_used = 1'b1;
          $display("reference cache: offering the first word of %h before it is asked for", predict_request);
        end
      end

      refill_ready <= go_refill && !hold_refill;
    end
  end

endmodule
