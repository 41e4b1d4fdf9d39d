// Reference cache model

module ime_cache_model (
  input  logic         clk,
  input  int           latency,
  input  logic         refill_valid,
  input  logic [63:0]  refill_data,
  input  logic         ref_ready,
  output logic         ref_valid,
  output logic [255:0] ref_data,
  output int           requests,
  output int           errors
);

  import ime_pkg::*;

  localparam int PICTURE_WIDTH = 768;
  localparam int PICTURE_HEIGHT = 512;

  logic [63:0] queue [$];
  longint      due [$];
  longint      cycle = 0;
  int          word = 0;
  logic        request_seen = 1'b0;
  logic [63:0] request_word = '0;
  logic        ready_seen = 1'b0;

  // Reference pixel with its coordinates clamped into the picture
  function automatic int pixel(int x, int y, int reference);
    int clamped_x;
    int clamped_y;
    int hash;
    clamped_x = x < 0 ? 0 : (x >= PICTURE_WIDTH ? PICTURE_WIDTH - 1 : x);
    clamped_y = y < 0 ? 0 : (y >= PICTURE_HEIGHT ? PICTURE_HEIGHT - 1 : y);
    hash = (clamped_x * 40503 + clamped_y * 34283 + reference * 10196) & 'hFFFF;
    hash = (hash ^ (hash >> 7)) & 'hFFFF;
    hash = (hash * 11291) & 'hFFFF;
    return ((((clamped_x >> 3) * 37 + (clamped_y >> 3) * 23 + reference * 64) & 127) + (hash >> 9)) & 255;
  endfunction

  // Decimated pixel, the rounded mean of a 4x4 block
  function automatic int decimated(int x, int y, int reference);
    int sum;
    sum = 8;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        sum += pixel(4 * x + i, 4 * y + j, reference);
      end
    end
    return sum >> 4;
  endfunction

  function automatic int request_words(logic [63:0] request);
    return request[63:62] == REQUEST_WINDOW ? 3 * int'(request[55:48]) : int'(request[55:48]);
  endfunction

  // Word k of the answer to a request
  function automatic logic [255:0] answer(logic [63:0] request, int k);
    logic [255:0] data;
    int           x;
    int           y;
    int           reference;
    x = int'($signed(request[47:32]));
    y = int'($signed(request[31:16]));
    reference = int'(request[61]);
    for (int p = 0; p < 32; p++) begin
      if (request[63:62] == REQUEST_WINDOW)
        data[8*p +: 8] = 8'(pixel(x + 32 * (k % 3) + p, y + k / 3, reference));
      else
        data[8*p +: 8] = 8'(decimated(x + k, y + p, reference));
    end
    return data;
  endfunction

  // Sample the port in the middle of each cycle; refill_ready is held high
  always @(negedge clk) begin
    request_seen <= refill_valid;
    request_word <= refill_data;
    ready_seen <= ref_ready;
  end

  // Take requests, and answer them in order after the latency
  always @(posedge clk) begin
    logic taken;
    cycle <= cycle + 1;
    if (request_seen) begin
      if (request_word[63:62] != REQUEST_SLICE && request_word[63:62] != REQUEST_WINDOW) begin
        $display("cache: FAIL request %016h has no kind", request_word);
        errors <= errors + 1;
      end else begin
        queue.push_back(request_word);
        due.push_back(cycle + longint'(latency));
      end
      requests <= requests + 1;
    end

    taken = ref_valid && ready_seen;
    if (taken) begin
      word = word + 1;
      if (word == request_words(queue[0])) begin
        void'(queue.pop_front());
        void'(due.pop_front());
        word = 0;
      end
    end

    if (ref_valid && !taken) begin
      ref_valid <= 1'b1;
    end else if (queue.size() > 0 && due[0] <= cycle) begin
      ref_valid <= 1'b1;
      ref_data <= answer(queue[0], word);
    end else begin
      ref_valid <= 1'b0;
    end
  end

  initial begin
    ref_valid = 1'b0;
    ref_data = '0;
    requests = 0;
    errors = 0;
  end

endmodule
