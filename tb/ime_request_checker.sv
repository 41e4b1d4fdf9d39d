// Refill request checker

`timescale 1ns/1ps

module ime_request_checker (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         ctu_valid,
  input  logic         ctu_ready,
  input  logic [127:0] ctu_data,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         refill_valid,
  input  logic         refill_ready,
  input  logic [63:0]  refill_data,
  output int           passes_waiting,
  output int           requests_checked,
  output int           errors
);

  import ime_pkg::*;

  typedef struct {
    int         number;
    int         cx;
    int         cy;
    int         reference;
    logic       whole;
    logic [3:0] pairs;
    int         windows;
  } pass_t;

  pass_t  slice_queue [$];
  pass_t  window_queue [$];
  int     pixels_left = 0;
  int     passes = 0;
  logic   previous_valid = 1'b0;
  int     previous_cx = 0;
  int     previous_cy = 0;
  int     previous_reference = 0;
  logic   fabric_was_reset = 1'b0;
  logic   held = 1'b0;
  int     checked = 0;
  int     error_count = 0;

  assign passes_waiting = slice_queue.size() + window_queue.size();
  assign requests_checked = checked;
  assign errors = error_count;

  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("error: refill request check: %s", message);
  endtask

  // Follow the command stream and note what each pass must ask for
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pixels_left = 0;
      previous_valid = 1'b0;
      slice_queue.delete();
      window_queue.delete();
    end else if (ctu_valid && ctu_ready && !test_mode) begin
      if (pixels_left > 0) begin
        pixels_left = pixels_left - 1;
      end else if (ctu_data[127:124] == PACKET_PASS) begin
        pass_t next;
        next.number = passes;
        next.cx = int'(ctu_data[7:0]);
        next.cy = int'(ctu_data[15:8]);
        next.reference = int'(ctu_data[16]);
        next.whole = !previous_valid || fabric_was_reset || next.reference != previous_reference ||
                     next.cy != previous_cy || next.cx - 1 != previous_cx;
        next.pairs = '0;
        next.windows = 0;
        slice_queue.push_back(next);
        passes = passes + 1;
        previous_valid = 1'b1;
        previous_cx = next.cx;
        previous_cy = next.cy;
        previous_reference = next.reference;
        fabric_was_reset = 1'b0;
        pixels_left = 256;
      end else if (ctu_data[127:124] == PACKET_FLUSH) begin
        previous_valid = 1'b0;
      end
    end
  end

  // Check a slice request against the oldest pass still owed one
  task automatic check_slice(input logic [63:0] request);
    int columns;
    int x;
    int y;
    int first_x;
    int pair;
    columns = int'(request[55:48]);
    x = int'($signed(request[47:32]));
    y = int'($signed(request[31:16]));
    if (slice_queue.size() == 0) begin
      fail($sformatf("slice request %h with no pass waiting for one", request));
      return;
    end
    first_x = slice_queue[0].whole ? 16 * slice_queue[0].cx - 32 : 16 * slice_queue[0].cx + 32;
    pair = (y - (16 * slice_queue[0].cy - 4 * CAND_ROWS)) / (2 * CAND_ROWS);
    if (int'(request[61]) != slice_queue[0].reference)
      fail($sformatf("slice request %h of pass %0d has reference %0d, not %0d",
                     request, slice_queue[0].number, request[61], slice_queue[0].reference));
    if (columns != (slice_queue[0].whole ? SLICE_COLUMNS : 16) || x != first_x)
      fail($sformatf("slice request %h of pass %0d (%0d, %0d) asks for %0d columns from X %0d, %s",
                     request, slice_queue[0].number, slice_queue[0].cx, slice_queue[0].cy, columns, x,
                     $sformatf("not a %s refill from X %0d", slice_queue[0].whole ? "whole" : "step", first_x)));
    if (y != 16 * slice_queue[0].cy - 4 * CAND_ROWS + 2 * CAND_ROWS * pair || pair < 0 || pair > 3 ||
        slice_queue[0].pairs[pair & 3]) begin
      fail($sformatf("slice request %h of pass %0d (%0d, %0d) has Y %0d, which is no engine pair still owed",
                     request, slice_queue[0].number, slice_queue[0].cx, slice_queue[0].cy, y));
      return;
    end
    slice_queue[0].pairs[pair] = 1'b1;
    if (&slice_queue[0].pairs) begin
      window_queue.push_back(slice_queue[0]);
      void'(slice_queue.pop_front());
    end
  endtask

  // Check a window request against the oldest pass still owed one
  task automatic check_window(input logic [63:0] request);
    int x;
    int y;
    int x_low;
    int x_high;
    int y_low;
    int y_high;
    x = int'($signed(request[47:32]));
    y = int'($signed(request[31:16]));
    if (window_queue.size() == 0) begin
      fail($sformatf("window request %h with no pass that has its slice requests out", request));
      return;
    end
    x_low = 64 * window_queue[0].cx - 128 - 3;
    x_high = 64 * window_queue[0].cx + 128 - 3;
    x_low = x_low - (((x_low % 16) + 16) % 16);
    x_high = x_high - (((x_high % 16) + 16) % 16);
    y_low = 64 * window_queue[0].cy - 16 * CAND_ROWS - FINE_TOP;
    y_high = 64 * window_queue[0].cy + 16 * CAND_ROWS - 4 - FINE_TOP;
    if (int'(request[61]) != window_queue[0].reference)
      fail($sformatf("window request %h of pass %0d has reference %0d, not %0d",
                     request, window_queue[0].number, request[61], window_queue[0].reference));
    if (x % 16 != 0 || x < x_low || x > x_high)
      fail($sformatf("window request %h of pass %0d (%0d, %0d) has x %0d outside %0d to %0d in steps of 16",
                     request, window_queue[0].number, window_queue[0].cx, window_queue[0].cy, x, x_low, x_high));
    if (y < y_low || y > y_high || (y - y_low) % 4 != 0)
      fail($sformatf("window request %h of pass %0d (%0d, %0d) has y %0d outside %0d to %0d in steps of 4",
                     request, window_queue[0].number, window_queue[0].cx, window_queue[0].cy, y, y_low, y_high));
    window_queue[0].windows = window_queue[0].windows + 1;
    if (window_queue[0].windows == ENGINES)
      void'(window_queue.pop_front());
  endtask

  // Check each request once, when it is first offered, and never in test mode
  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      slice_queue.delete();
      window_queue.delete();
      fabric_was_reset = 1'b1;
      held = 1'b0;
    end else if (!test_mode) begin
      if (refill_valid && !held) begin
        checked = checked + 1;
        case (refill_data[63:62])
          REQUEST_SLICE: check_slice(refill_data);
          REQUEST_WINDOW: check_window(refill_data);
          default: fail($sformatf("request %h has kind %0d", refill_data, refill_data[63:62]));
        endcase
      end
      held = refill_valid && !refill_ready;
    end
  end

endmodule
